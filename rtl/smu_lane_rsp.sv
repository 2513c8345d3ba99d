// Response port of the lane for READ headers and data beats, and its retire port.
module smu_lane_rsp (
  input  logic         clk,
  input  logic         run,
  input  logic         stop,                // core reset at its first clocked stage

  // RESPONSE PORT
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_kind,
  output logic [7:0]   rsp_tag,
  output logic [9:0]   rsp_line,
  output logic         rsp_error,
  output logic [5:0]   rsp_error_count,
  output logic         rsp_tag_error,
  output logic [5:0]   rsp_slot,
  output logic         rsp_pin,
  output logic [143:0] rsp_data,
  output logic         rsp_last,

  // RETIRE PORT
  output logic         retire_valid,
  input  logic         retire_ready,
  output logic [9:0]   retire_line,
  output logic [5:0]   retire_slot,
  output logic         retire_flip,
  output logic [12:0]  retire_home,
  output logic [12:0]  retire_shadow,
  output logic [5:0]   retire_error_count,
  output logic         retire_tag_error,

  // READ LINES
  input  logic         ready_valid,
  input  logic [4:0]   ready_slot,
  output logic         ready_taken,
  input  logic [143:0] line_head,
  output logic         line_pop,
  output logic         release_valid,
  output logic [4:0]   release_slot,

  // RETIRE EVENTS
  input  logic         event_valid,
  output logic         event_taken,
  input  logic [9:0]   event_line,
  input  logic [5:0]   event_plb,
  input  logic         event_flip,
  input  logic [12:0]  event_home,
  input  logic [12:0]  event_shadow,
  input  logic [5:0]   event_error_count,
  input  logic         event_tag_error,

  // READ HEADER FIELDS
  output logic [4:0]   header_slot,
  input  logic [9:0]   header_line,
  input  logic [7:0]   header_tag,
  input  logic [5:0]   header_echo,
  input  logic         header_pin,
  input  logic [5:0]   header_error_count,
  input  logic         header_tag_error
);

  localparam logic KIND_HEADER = 1'b0;
  localparam logic KIND_DATA   = 1'b1;

  logic        valid_q;
  logic        load;
  logic        sending;                  // between a READ header and its last beat
  logic [3:0]  beat;
  logic [4:0]  read_slot;
  logic        send_header;
  logic        send_data;
  logic        header_error;
  logic        retire_q;
  logic        retire_load;

  // READ RESPONSES
  // A READ's beats follow its header with nothing between them.
  assign load        = !valid_q || rsp_ready;
  assign header_slot = ready_slot;

  assign send_data   = run && !stop && load && sending;
  assign send_header = run && !stop && load && !sending && ready_valid;

  assign ready_taken   = send_header;
  assign line_pop      = send_data;
  assign release_valid = send_data && beat == 4'd15;
  assign release_slot  = read_slot;

  assign header_error = header_error_count != 6'd0 || header_tag_error;

  always_ff @(posedge clk) begin
    if (!run) begin
      valid_q <= 1'b0;
      sending <= 1'b0;
      beat    <= '0;
    end else if (stop) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= send_data || send_header;
      if (send_header) begin
        sending <= 1'b1;
        beat    <= '0;
      end else if (send_data) begin
        beat <= beat + 4'd1;
        if (beat == 4'd15) sending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) read_slot <= ready_slot;
  end

  // RESPONSE REGISTER
  // The one-bit fields are reset so that no control output is unknown.
  always_ff @(posedge clk) begin
    if (!run) begin
      rsp_kind      <= KIND_HEADER;
      rsp_error     <= 1'b0;
      rsp_tag_error <= 1'b0;
      rsp_pin       <= 1'b0;
      rsp_last      <= 1'b0;
    end else if (send_data) begin
      rsp_kind      <= KIND_DATA;
      rsp_error     <= 1'b0;
      rsp_tag_error <= 1'b0;
      rsp_pin       <= 1'b0;
      rsp_last      <= beat == 4'd15;
    end else if (send_header) begin
      rsp_kind      <= KIND_HEADER;
      rsp_error     <= header_error;
      rsp_tag_error <= header_tag_error;
      rsp_pin       <= header_pin;
      rsp_last      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_data) begin
      rsp_tag         <= '0;
      rsp_line        <= '0;
      rsp_error_count <= '0;
      rsp_slot        <= '0;
      rsp_data        <= line_head;
    end else if (send_header) begin
      rsp_tag         <= header_tag;
      rsp_line        <= header_line;
      rsp_error_count <= header_error_count;
      rsp_slot        <= header_echo;
      rsp_data        <= '0;
    end
  end

  assign rsp_valid = valid_q;

  // RETIRE REGISTER
  // Retires leave on a port of their own, so that a READ response held by
  // host egress never holds an acknowledged line's table write.
  assign retire_load = !retire_q || retire_ready;
  assign event_taken = run && !stop && retire_load && event_valid;

  always_ff @(posedge clk) begin
    if (!run || stop) retire_q <= 1'b0;
    else if (retire_load) retire_q <= event_valid;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      retire_flip      <= 1'b0;
      retire_tag_error <= 1'b0;
    end else if (event_taken) begin
      retire_flip      <= event_flip;
      retire_tag_error <= event_tag_error;
    end
  end

  always_ff @(posedge clk) begin
    if (event_taken) begin
      retire_line        <= event_line;
      retire_slot        <= event_plb;
      retire_home        <= event_home;
      retire_shadow      <= event_shadow;
      retire_error_count <= event_error_count;
    end
  end

  assign retire_valid = retire_q;

  // ASSERTIONS
  no_interleave : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    sending |-> !send_header);
  data_follows_header : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    rsp_valid && rsp_ready && rsp_kind == KIND_HEADER |=> sending);

endmodule
