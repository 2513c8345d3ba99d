// Home read order, PLB requests, shadow beat staging and the READ line buffer.
module smu_lane_staging #(
  parameter int MERGE_SLOTS = 16
) (
  input  logic         clk,
  input  logic         run,
  input  logic         stop,             // core reset at its first clocked stage
  input  logic         media_run,

  // HOME READ ORDER
  input  logic         issue_taken,
  input  logic [4:0]   issue_slot,
  output logic         order_present,
  output logic [4:0]   order_slot,       // slot of the next home read frame
  output logic         order_passed,     // its PLB requests are all sent
  input  logic         order_pop,

  // PLB REQUESTS
  output logic [4:0]   request_slot,     // registered
  input  logic [31:0]  request_mask,
  input  logic [5:0]   request_plb,
  output logic         shd_req_valid,
  output logic [5:0]   shd_req_slot,
  output logic [3:0]   shd_req_beat,
  input  logic         shd_rsp_valid,
  input  logic [143:0] shd_rsp_data,
  input  logic [17:0]  shd_rsp_tag,

  // SHADOW BEATS
  output logic         shadow_valid,
  output logic [143:0] shadow_data,
  output logic [17:0]  shadow_tag,
  input  logic [1:0]   shadow_halves,    // dirty codewords of the beat being merged
  input  logic         shadow_pop,

  // LINE BUFFER WRITE SIDE
  output logic         line_space,
  output logic [3:0]   line_index,
  input  logic         line_reserve,
  input  logic         line_write,
  input  logic [3:0]   line_write_index,
  input  logic [143:0] line_write_data,
  input  logic         line_done,
  input  logic [4:0]   line_done_slot,

  // LINE BUFFER READ SIDE
  output logic         ready_valid,
  output logic [4:0]   ready_slot,
  input  logic         ready_taken,
  output logic [143:0] line_head,
  input  logic         line_pop
);

  import smu_pkg::SHD_CREDITS, smu_pkg::BEATS;

  localparam int ORDER_BITS    = $clog2(MERGE_SLOTS);
  localparam int ORDER_DEPTH   = 1 << ORDER_BITS;
  localparam int WORD_DEPTH    = 2 * SHD_CREDITS;
  localparam int ROWS          = SHD_CREDITS;
  localparam int LINE_DEPTH    = BEATS;

  logic [4:0]            order_entry [ORDER_DEPTH];
  logic [ORDER_BITS:0]   order_write_pointer;
  logic [ORDER_BITS:0]   order_request_pointer;
  logic [ORDER_BITS:0]   order_merge_pointer;

  logic                  flushing;
  logic [1:0]            generator_state;
  logic [31:0]           dirty_halves;
  logic [15:0]           dirty_beats;
  logic [15:0]           lowest_beat;
  logic [3:0]            lowest_index;
  logic [1:0]            lowest_halves;
  logic [5:0]            request_plb_q;
  logic                  request_allowed;
  logic                  request_issue;
  logic [4:0]            reserved;         // codewords requested and not yet merged

  logic [1:0]            owed_halves [SHD_CREDITS];
  logic [3:0]            owed_write_pointer;
  logic [3:0]            owed_read_pointer;
  logic [3:0]            owed;             // PLB beats requested and not yet arrived

  logic                  shd_in_valid;
  logic [143:0]          shd_in_data;
  logic [17:0]           shd_in_tag;
  logic [1:0]            arrival_halves;
  logic [71:0]           even_word [ROWS];
  logic [71:0]           odd_word [ROWS];
  logic [17:0]           even_tag [ROWS];
  logic [17:0]           odd_tag [ROWS];
  logic [4:0]            word_write_pointer;
  logic [4:0]            word_read_pointer;
  logic [2:0]            even_write_row;
  logic [2:0]            even_read_row;
  logic                  even_write;
  logic                  odd_write;
  logic [71:0]           even_write_data;
  logic [71:0]           odd_write_data;
  logic [71:0]           even_head;
  logic [71:0]           odd_head;
  logic                  shadow_present;
  logic [4:0]            words_released;

  logic [143:0]          line_entry [LINE_DEPTH];
  logic [4:0]            line_reserve_pointer;
  logic [4:0]            line_start_pointer;
  logic [4:0]            line_read_pointer;
  logic [4:0]            line_reserve_next;

  localparam logic [1:0] GENERATOR_IDLE   = 2'd0;
  localparam logic [1:0] GENERATOR_SELECT = 2'd1;
  localparam logic [1:0] GENERATOR_LOAD   = 2'd2;
  localparam logic [1:0] GENERATOR_SEND   = 2'd3;

  // HOME READ ORDER
  // The back end answers in request order, so this queue names the slot of
  // every home read frame before it arrives. Each slot is in it at most once.
  always_ff @(posedge clk) begin
    if (!run || !media_run) order_write_pointer <= '0;
    else if (issue_taken) order_write_pointer <= order_write_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ORDER_DEPTH; index++) begin
      if (issue_taken && order_write_pointer[ORDER_BITS-1:0] == ORDER_BITS'(index)) begin
        order_entry[index] <= issue_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!run || !media_run) order_merge_pointer <= '0;
    else if (order_pop) order_merge_pointer <= order_merge_pointer + 1'b1;
  end

  assign order_present = order_write_pointer != order_merge_pointer;
  assign order_slot    = order_entry[order_merge_pointer[ORDER_BITS-1:0]];
  assign order_passed = order_request_pointer != order_merge_pointer;

  // PLB REQUEST GENERATOR
  // Requests run ahead of the home data, as far as the staging queue has
  // room for their dirty codewords and the PLB for eight outstanding reads.
  // The slot number and its mask are read in two steps to keep the table's
  // read mux in a cycle of its own.
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_dirty_beat
    assign dirty_beats[beat] = |dirty_halves[2*beat +: 2];
  end

  assign request_allowed = owed != 4'(SHD_CREDITS)
                           && (lowest_halves == 2'b11 ? reserved <= 5'(WORD_DEPTH - 2) : reserved != 5'(WORD_DEPTH));
  assign lowest_beat     = dirty_beats & (~dirty_beats + 16'd1);
  assign request_issue   = run && !stop && media_run && generator_state == GENERATOR_SEND && dirty_beats != '0 && request_allowed;

  always_comb begin
    lowest_index  = '0;
    lowest_halves = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (lowest_beat[beat]) begin
        lowest_index  = lowest_index | 4'(beat);
        lowest_halves = lowest_halves | dirty_halves[2*beat +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!run || !media_run) begin
      generator_state       <= GENERATOR_IDLE;
      order_request_pointer <= '0;
    end else begin
      case (generator_state)
        GENERATOR_IDLE: begin
          if (!flushing && order_request_pointer != order_write_pointer) generator_state <= GENERATOR_SELECT;
        end
        GENERATOR_SELECT: begin
          generator_state <= GENERATOR_LOAD;
        end
        GENERATOR_LOAD: begin
          generator_state <= GENERATOR_SEND;
        end
        default: begin
          if (dirty_beats == '0) begin
            generator_state       <= GENERATOR_IDLE;
            order_request_pointer <= order_request_pointer + 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (generator_state == GENERATOR_SELECT) request_slot <= order_entry[order_request_pointer[ORDER_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (generator_state == GENERATOR_LOAD) begin
      dirty_halves  <= request_mask;
      request_plb_q <= request_plb;
    end else if (request_issue) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        if (lowest_beat[beat]) dirty_halves[2*beat +: 2] <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!run || !media_run) shd_req_valid <= 1'b0;
    else shd_req_valid <= request_issue;
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      shd_req_slot <= request_plb_q;
      shd_req_beat <= lowest_index;
    end
  end

  // SHADOW INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!run) shd_in_valid <= 1'b0;
    else shd_in_valid <= shd_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (shd_rsp_valid) begin
      shd_in_data <= shd_rsp_data;
      shd_in_tag  <= shd_rsp_tag;
    end
  end

  // HALVES OF THE BEATS OWED
  // The PLB answers in request order, so this queue gives the dirty
  // codewords of each beat as it arrives.
  always_ff @(posedge clk) begin
    for (int index = 0; index < SHD_CREDITS; index++) begin
      if (request_issue && owed_write_pointer[2:0] == 3'(index)) owed_halves[index] <= lowest_halves;
    end
  end

  assign owed           = owed_write_pointer - owed_read_pointer;
  assign arrival_halves = owed_halves[owed_read_pointer[2:0]];

  // SHADOW STAGING QUEUE
  // Only the dirty codewords of a beat are staged, so a line of eight dirty
  // words takes eight entries whether they fill four beats or eight, and its
  // reads can run a whole line ahead of the merge. Entry n is row n / 2 of
  // the even or the odd bank. A beat takes one entry or two neighbours, so
  // its codewords are at the head of the two banks.
  // After a media reset the beats already requested still arrive. They are
  // dropped as they come until none is owed, and only then may the
  // generator start again.
  assign even_write_row  = 3'((word_write_pointer[3:0] + 4'd1) >> 1);
  assign even_write      = shd_in_valid && (!word_write_pointer[0] || arrival_halves == 2'b11);
  assign odd_write       = shd_in_valid && (word_write_pointer[0] || arrival_halves == 2'b11);
  assign even_write_data = (!word_write_pointer[0] && arrival_halves[0]) ? shd_in_data[71:0] : shd_in_data[143:72];
  assign odd_write_data  = (word_write_pointer[0] && arrival_halves[0]) ? shd_in_data[71:0] : shd_in_data[143:72];

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (even_write && even_write_row == 3'(row)) begin
        even_word[row] <= even_write_data;
        even_tag[row]  <= shd_in_tag;
      end
      if (odd_write && word_write_pointer[3:1] == 3'(row)) begin
        odd_word[row] <= odd_write_data;
        odd_tag[row]  <= shd_in_tag;
      end
    end
  end

  assign even_read_row  = 3'((word_read_pointer[3:0] + 4'd1) >> 1);
  assign even_head      = even_word[even_read_row];
  assign odd_head       = odd_word[word_read_pointer[3:1]];
  assign shadow_present = word_write_pointer != word_read_pointer;
  assign shadow_valid   = shadow_present && !flushing;
  assign shadow_data    = {(word_read_pointer[0] == shadow_halves[0]) ? even_head : odd_head,
                           word_read_pointer[0] ? odd_head : even_head};
  assign shadow_tag     = word_read_pointer[0] ? odd_tag[word_read_pointer[3:1]] : even_tag[even_read_row];
  assign words_released = flushing ? word_write_pointer - word_read_pointer
                        : shadow_pop ? 5'(shadow_halves[0]) + 5'(shadow_halves[1]) : 5'd0;

  always_ff @(posedge clk) begin
    if (!run) begin
      word_write_pointer <= '0;
      word_read_pointer  <= '0;
      owed_write_pointer <= '0;
      owed_read_pointer  <= '0;
      reserved           <= '0;
      flushing           <= 1'b0;
    end else begin
      if (shd_in_valid) begin
        word_write_pointer <= word_write_pointer + 5'(arrival_halves[0]) + 5'(arrival_halves[1]);
        owed_read_pointer  <= owed_read_pointer + 4'd1;
      end
      if (request_issue) owed_write_pointer <= owed_write_pointer + 4'd1;
      word_read_pointer <= word_read_pointer + words_released;
      reserved <= reserved + (request_issue ? 5'(lowest_halves[0]) + 5'(lowest_halves[1]) : 5'd0) - words_released;
      if (!media_run) flushing <= 1'b1;
      else if (reserved == 5'd0) flushing <= 1'b0;
    end
  end

  // READ LINE BUFFER
  // A READ's beats are reserved as they are merged and the line is handed
  // to the response side only when all 16 are in. A media reset takes the
  // unfinished line back to its start.
  assign line_index = line_reserve_pointer[3:0];
  assign line_head  = line_entry[line_read_pointer[3:0]];

  // Space is registered against the read pointer before this edge, which
  // can only underestimate it, so that the merge's fire decision does not
  // wait for a pointer subtraction.
  always_comb begin
    if (!media_run) line_reserve_next = line_start_pointer;
    else line_reserve_next = line_reserve_pointer + 5'(line_reserve);
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      line_reserve_pointer <= '0;
      line_start_pointer   <= '0;
      line_read_pointer    <= '0;
      line_space           <= 1'b0;
    end else begin
      line_reserve_pointer <= line_reserve_next;
      line_space           <= (line_reserve_next - line_read_pointer) != 5'(LINE_DEPTH);
      if (line_done) line_start_pointer <= line_start_pointer + 5'(LINE_DEPTH);
      if (line_pop) line_read_pointer <= line_read_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < LINE_DEPTH; index++) begin
      if (line_write && line_write_index == 4'(index)) line_entry[index] <= line_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) ready_valid <= 1'b0;
    else if (line_done) ready_valid <= 1'b1;
    else if (ready_taken) ready_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (line_done) ready_slot <= line_done_slot;
  end

  // ASSERTIONS
  shadow_bound : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    reserved <= 5'(WORD_DEPTH) && owed <= 4'(SHD_CREDITS));
  shadow_no_overflow : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    shd_in_valid |-> 5'(word_write_pointer - word_read_pointer) + 5'(arrival_halves[0]) + 5'(arrival_halves[1]) <= 5'(WORD_DEPTH));
  arrival_owed : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    shd_in_valid |-> owed != 4'd0 && arrival_halves != 2'b00);
  one_line_ready : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    line_done |-> !ready_valid);

endmodule
