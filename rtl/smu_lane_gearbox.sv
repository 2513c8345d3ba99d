// Gearbox between 144-bit core beats and 288-bit media flits, with the transmit queues.
module smu_lane_gearbox (
  input  logic         clk_core,
  input  logic         clk_media,
  input  logic         core_run,
  input  logic         media_run,
  input  logic [2:0]   generation,

  // RECEIVE BUFFER
  input  logic [3:0]   rx_write_pointer,
  output logic [3:0]   rx_read_pointer,
  input  logic [287:0] rx_read_flit,
  input  logic         rx_read_header,

  // RECEIVED BEATS
  output logic         beat_valid,
  output logic         beat_header,      // a frame header flit, taken as one item
  output logic [143:0] beat_data,
  input  logic         beat_take,

  // READ REQUESTS
  input  logic         issue_taken,
  input  logic [4:0]   issue_slot,
  input  logic [12:0]  issue_home,
  output logic         issue_ready,
  output logic         request_valid,
  output logic [12:0]  request_home,
  output logic [4:0]   request_slot,
  output logic [2:0]   request_generation,
  input  logic         request_pop,

  // WRITE FRAMES
  output logic         write_space,
  input  logic         write_reserve,
  input  logic         tx_header,
  input  logic         tx_beat,
  input  logic         tx_odd,
  input  logic         tx_last,
  input  logic [143:0] tx_data,
  output logic         write_valid,
  output logic [287:0] write_flit,
  output logic         write_last,
  input  logic         write_pop
);

  localparam int REQUEST_DEPTH = 4;
  localparam int WRITE_DEPTH   = 4;

  logic         link_run;
  logic         rx_occupied;
  logic         rx_half;
  logic         beat_load;

  logic [12:0]  request_home_entry [REQUEST_DEPTH];
  logic [4:0]   request_slot_entry [REQUEST_DEPTH];
  logic [2:0]   request_generation_entry [REQUEST_DEPTH];
  logic [2:0]   request_write_pointer;
  logic [2:0]   request_read_pointer;

  logic [287:0] write_entry [WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0] write_entry_last;
  logic [2:0]   write_write_pointer;
  logic [2:0]   write_reserve_pointer;
  logic [2:0]   write_reserve_next;
  logic [2:0]   write_read_pointer;
  logic [143:0] even_beat;
  logic         write_push;
  logic [287:0] write_push_flit;

  // Queues shared by both clocks restart when either reset is seen on
  // either side, so both ends of each pointer pair reset together.
  assign link_run = core_run && media_run;

  // RECEIVE SPLIT
  // The read pointer counts freed buffers, so it follows the media reset
  // only. During a core reset it keeps draining the buffer.
  assign rx_occupied = rx_write_pointer != rx_read_pointer;
  assign beat_load   = !beat_valid || beat_take;

  always_ff @(posedge clk_core) begin
    if (!media_run) begin
      rx_read_pointer <= '0;
      rx_half         <= 1'b0;
      beat_valid      <= 1'b0;
    end else if (!core_run) begin
      rx_half    <= 1'b0;
      beat_valid <= 1'b0;
      if (rx_occupied) rx_read_pointer <= rx_read_pointer + 4'd1;
    end else if (beat_load) begin
      beat_valid <= rx_occupied;
      if (rx_occupied) begin
        if (rx_read_header || rx_half) begin
          rx_read_pointer <= rx_read_pointer + 4'd1;
          rx_half         <= 1'b0;
        end else begin
          rx_half <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_load && rx_occupied) begin
      beat_header <= rx_read_header;
      beat_data   <= rx_half ? rx_read_flit[287:144] : rx_read_flit[143:0];
    end
  end

  // READ REQUEST QUEUE
  assign issue_ready = (request_write_pointer - request_read_pointer) != 3'(REQUEST_DEPTH);

  always_ff @(posedge clk_core) begin
    if (!link_run) request_write_pointer <= '0;
    else if (issue_taken) request_write_pointer <= request_write_pointer + 3'd1;
  end

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < REQUEST_DEPTH; index++) begin
      if (issue_taken && request_write_pointer[1:0] == 2'(index)) begin
        request_home_entry[index]       <= issue_home;
        request_slot_entry[index]       <= issue_slot;
        request_generation_entry[index] <= generation;
      end
    end
  end

  always_ff @(posedge clk_media) begin
    if (!link_run) request_read_pointer <= '0;
    else if (request_pop) request_read_pointer <= request_read_pointer + 3'd1;
  end

  assign request_valid      = link_run && request_write_pointer != request_read_pointer;
  assign request_home       = request_home_entry[request_read_pointer[1:0]];
  assign request_slot       = request_slot_entry[request_read_pointer[1:0]];
  assign request_generation = request_generation_entry[request_read_pointer[1:0]];

  // WRITE FRAME QUEUE
  // The merge reserves a flit when it starts a frame header or an even
  // beat, three cycles before the flit is complete. Space is registered
  // against the read pointer before this edge, which can only
  // underestimate it.
  assign write_reserve_next = write_reserve_pointer + 3'(write_reserve);
  assign write_push      = tx_header || (tx_beat && tx_odd);
  assign write_push_flit = tx_header ? {144'b0, tx_data} : {tx_data, even_beat};

  always_ff @(posedge clk_core) begin
    if (!link_run) begin
      write_write_pointer   <= '0;
      write_reserve_pointer <= '0;
      write_space           <= 1'b0;
    end else begin
      if (write_push) write_write_pointer <= write_write_pointer + 3'd1;
      write_reserve_pointer <= write_reserve_next;
      write_space           <= (write_reserve_next - write_read_pointer) != 3'(WRITE_DEPTH);
    end
  end

  always_ff @(posedge clk_core) begin
    if (tx_beat && !tx_odd) even_beat <= tx_data;
  end

  always_ff @(posedge clk_core) begin
    for (int index = 0; index < WRITE_DEPTH; index++) begin
      if (write_push && write_write_pointer[1:0] == 2'(index)) begin
        write_entry[index]      <= write_push_flit;
        write_entry_last[index] <= tx_beat && tx_last;
      end
    end
  end

  always_ff @(posedge clk_media) begin
    if (!link_run) write_read_pointer <= '0;
    else if (write_pop) write_read_pointer <= write_read_pointer + 3'd1;
  end

  assign write_valid = link_run && write_write_pointer != write_read_pointer;
  assign write_flit  = write_entry[write_read_pointer[1:0]];
  assign write_last  = write_entry_last[write_read_pointer[1:0]];

  // ASSERTIONS
  write_no_overflow : assert property (@(posedge clk_core) disable iff ($time < smu_pkg::POWER_UP_NS || link_run !== 1'b1)
    write_push |-> (write_write_pointer - write_read_pointer) != 3'(WRITE_DEPTH));
  request_no_overflow : assert property (@(posedge clk_core) disable iff ($time < smu_pkg::POWER_UP_NS || link_run !== 1'b1)
    issue_taken |-> issue_ready);

endmodule
