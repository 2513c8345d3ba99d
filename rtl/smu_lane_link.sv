// Media side of the lane: receiver with its flit buffers, credits, framing, owed answers and the generation count.
module smu_lane_link (
  input  logic         clk_media,
  input  logic         media_run,          // both views of the media reset released
  input  logic         core_run,           // both views of the core reset released
  input  logic         media_sync_n,
  input  logic         core_media_sync_n,  // core reset seen on clk_media
  input  logic         port_enable,        // media_async_n

  // MEDIA PORTS
  output logic         media_tx_valid,
  output logic         media_tx_last,
  output logic [287:0] media_tx_data,
  input  logic         media_tx_credit,
  input  logic         media_rx_valid,
  input  logic         media_rx_last,
  input  logic [287:0] media_rx_data,
  output logic         media_rx_credit,

  // RECEIVE BUFFER
  output logic [3:0]   rx_write_pointer,
  input  logic [3:0]   rx_read_pointer,    // clk_core side, counts freed buffers
  output logic [287:0] rx_read_flit,
  output logic         rx_read_header,

  // TRANSMIT QUEUES
  input  logic         request_valid,
  input  logic [12:0]  request_home,
  input  logic [4:0]   request_slot,
  input  logic [2:0]   request_generation,
  output logic         request_pop,
  input  logic         write_valid,
  input  logic [287:0] write_flit,
  input  logic         write_last,
  output logic         write_pop,

  output logic [2:0]   generation
);

  import smu_pkg::MEDIA_ID_LSB, smu_pkg::MEDIA_READ;

  localparam int RX_BUFFERS = 8;

  logic         core_seen_n;
  logic [7:0]   answers_owed;       // answers the back end still owes
  logic [7:0]   answers_stale;      // of those, owed from before a core reset
  logic [7:0]   answers_owed_next;
  logic         answer_sent;
  logic         answer_arrives;

  logic [287:0] rx_buffer [RX_BUFFERS];
  logic [RX_BUFFERS-1:0] rx_header_flag;
  logic         rx_in_frame;
  logic         rx_drop_frame;
  logic         rx_header;
  logic         rx_stale;
  logic         rx_drop;
  logic         rx_keep;
  logic [3:0]   rx_freed;
  logic [3:0]   rx_credited;
  logic [3:0]   rx_owed;
  logic         rx_owing;
  logic         rx_credit_q;

  logic [7:0]   tx_credits;
  logic         tx_can_send;
  logic         tx_in_write;
  logic         send_request;
  logic         send_write;
  logic         tx_valid_q;
  logic         tx_last_q;
  logic [287:0] tx_data_q;
  logic [287:0] request_flit;

  // GENERATION
  // Counted here so that it survives a core reset. It steps once for every
  // assertion of rst_core_n and goes out in every request identifier.
  always_ff @(posedge clk_media) begin
    if (!media_sync_n) begin
      core_seen_n <= 1'b0;
      generation  <= '0;
    end else begin
      core_seen_n <= core_media_sync_n;
      if (core_seen_n && !core_media_sync_n) generation <= generation + 3'd1;
    end
  end

  // OWED ANSWERS
  // The back end answers every read request and every complete write frame
  // once, in order. While the core reset is seen on clk_media, every answer
  // then owed is marked stale, and that many headers are dropped next. Only
  // a media reset clears the counts, so the generation wrapping after eight
  // core resets cannot bring a stale answer back.
  assign answer_sent       = send_request || (send_write && write_last);
  assign answer_arrives    = media_rx_valid && rx_header;
  assign answers_owed_next = answers_owed + 8'(answer_sent) - 8'(answer_arrives);

  always_ff @(posedge clk_media) begin
    if (!media_run) begin
      answers_owed  <= '0;
      answers_stale <= '0;
    end else begin
      answers_owed <= answers_owed_next;
      if (!core_media_sync_n) answers_stale <= answers_owed_next;
      else if (answer_arrives && answers_stale != 8'd0) answers_stale <= answers_stale - 8'd1;
    end
  end

  // RECEIVE FRAMING
  assign rx_header = !rx_in_frame;
  assign rx_stale  = answers_stale != 8'd0 || media_rx_data[MEDIA_ID_LSB+7:MEDIA_ID_LSB+5] != generation;
  assign rx_drop   = !core_run || (rx_header ? rx_stale : rx_drop_frame);
  assign rx_keep   = media_rx_valid && !rx_drop;

  always_ff @(posedge clk_media) begin
    if (!media_run) begin
      rx_in_frame      <= 1'b0;
      rx_drop_frame    <= 1'b0;
      rx_write_pointer <= '0;
    end else begin
      if (media_rx_valid) begin
        rx_in_frame   <= !media_rx_last;
        rx_drop_frame <= rx_drop;
      end
      if (rx_keep) rx_write_pointer <= rx_write_pointer + 4'd1;
    end
  end

  // RECEIVE BUFFER
  // Every arriving flit is written to the buffer under the write pointer,
  // and only a kept one moves the pointer. A credit was spent on it, so
  // that buffer is free.
  always_ff @(posedge clk_media) begin
    for (int index = 0; index < RX_BUFFERS; index++) begin
      if (media_rx_valid && rx_write_pointer[2:0] == 3'(index)) begin
        rx_buffer[index]      <= media_rx_data;
        rx_header_flag[index] <= rx_header;
      end
    end
  end

  assign rx_read_flit   = rx_buffer[rx_read_pointer[2:0]];
  assign rx_read_header = rx_header_flag[rx_read_pointer[2:0]];

  // RECEIVE CREDITS
  // After a media reset every buffer is owed once. Afterwards a credit is
  // owed for every buffer the core side frees and for every dropped flit.
  assign rx_freed  = rx_read_pointer - rx_credited;
  assign rx_owing  = rx_owed != 4'd0;

  always_ff @(posedge clk_media) begin
    if (!media_run) begin
      rx_credited <= '0;
      rx_owed     <= 4'(RX_BUFFERS);
      rx_credit_q <= 1'b0;
    end else begin
      rx_credited <= rx_read_pointer;
      rx_owed     <= rx_owed + rx_freed + 4'(media_rx_valid && rx_drop) - 4'(rx_owing);
      rx_credit_q <= rx_owing;
    end
  end

  assign media_rx_credit = rx_credit_q && port_enable;

  // TRANSMIT ARBITER
  // Read requests go first between frames, and a write frame, once started,
  // owns the link until its last flit. Nothing is sent while the owed count
  // is full, so that it never wraps.
  assign tx_can_send  = core_run && tx_credits != 8'd0 && answers_owed != 8'hff;
  assign send_request = tx_can_send && !tx_in_write && request_valid;
  assign send_write   = tx_can_send && write_valid && (tx_in_write || !request_valid);
  assign request_pop  = media_run && send_request;
  assign write_pop    = media_run && send_write;

  assign request_flit = {255'b0, 8'b0, request_generation, request_slot, request_home, MEDIA_READ};

  always_ff @(posedge clk_media) begin
    if (!media_run) begin
      tx_credits  <= '0;
      tx_in_write <= 1'b0;
      tx_valid_q  <= 1'b0;
      tx_last_q   <= 1'b0;
    end else begin
      tx_credits <= tx_credits + 8'(media_tx_credit) - 8'(send_request || send_write);
      if (!core_run) begin
        // A core reset cuts the open write frame, which last without valid aborts
        tx_valid_q  <= 1'b0;
        tx_last_q   <= tx_in_write;
        tx_in_write <= 1'b0;
      end else begin
        tx_valid_q <= send_request || send_write;
        tx_last_q  <= send_request || (send_write && write_last);
        if (send_write) tx_in_write <= !write_last;
      end
    end
  end

  always_ff @(posedge clk_media) begin
    if (send_write) tx_data_q <= write_flit;
    else if (send_request) tx_data_q <= request_flit;
  end

  assign media_tx_valid = tx_valid_q && port_enable;
  assign media_tx_last  = tx_last_q && port_enable;
  assign media_tx_data  = tx_data_q;

  // ASSERTIONS
  rx_owed_bound : assert property (@(posedge clk_media) disable iff ($time < smu_pkg::POWER_UP_NS || media_run !== 1'b1)
    rx_owed <= 4'(RX_BUFFERS));
  rx_buffer_bound : assert property (@(posedge clk_media) disable iff ($time < smu_pkg::POWER_UP_NS || media_run !== 1'b1)
    media_rx_valid |-> (rx_write_pointer - rx_read_pointer) < 4'(RX_BUFFERS));
  tx_credit_bound : assert property (@(posedge clk_media) disable iff ($time < smu_pkg::POWER_UP_NS || media_run !== 1'b1)
    !(media_tx_credit && tx_credits == 8'hff));

endmodule
