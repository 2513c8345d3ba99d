// Response port of the lane: READ header and data beats, and retire events.
module smu_lane_rsp (
  input  logic         clk,
  input  logic         run,
  input  logic         stop,                // core reset at its first clocked stage

  // RESPONSE PORT
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_kind,
  output logic [7:0]   rsp_tag,
  output logic [9:0]   rsp_line,
  output logic         rsp_error,
  output logic [5:0]   rsp_error_count,
  output logic         rsp_tag_error,
  output logic [5:0]   rsp_slot,
  output logic         rsp_pin,
  output logic [3:0]   rsp_epoch,
  output logic         rsp_flip,
  output logic [12:0]  rsp_home,
  output logic [12:0]  rsp_shadow,
  output logic [143:0] rsp_data,
  output logic         rsp_last,

  // READ LINES
  input  logic         ready_valid,
  input  logic [4:0]   ready_slot,
  output logic         ready_taken,
  input  logic [143:0] line_head,
  output logic         line_pop,
  output logic         release_valid,
  output logic [4:0]   release_slot,

  // RETIRE EVENTS
  input  logic         retire_valid,
  output logic         retire_taken,
  input  logic [9:0]   retire_line,
  input  logic [5:0]   retire_plb,
  input  logic [3:0]   retire_epoch,
  input  logic         retire_flip,
  input  logic [12:0]  retire_home,
  input  logic [12:0]  retire_shadow,
  input  logic [5:0]   retire_error_count,
  input  logic         retire_tag_error,

  // READ HEADER FIELDS
  output logic [4:0]   header_slot,
  input  logic [9:0]   header_line,
  input  logic [7:0]   header_tag,
  input  logic [5:0]   header_echo,
  input  logic         header_pin,
  input  logic [5:0]   header_error_count,
  input  logic         header_tag_error
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA   = 2'd1;
  localparam logic [1:0] KIND_RETIRE = 2'd2;

  logic        valid_q;
  logic        load;
  logic        sending;                  // between a READ header and its last beat
  logic [3:0]  beat;
  logic [4:0]  read_slot;
  logic        prefer_retire;
  logic        choose_read;
  logic        send_header;
  logic        send_data;
  logic        send_retire;
  logic        header_error;
  logic        retire_error;

  // RESPONSE CHOICE
  // READ lines and retire events take turns, so neither waits on the other
  // for long. A READ's beats follow its header with nothing between them.
  assign load        = !valid_q || rsp_ready;
  assign choose_read = ready_valid && (!retire_valid || !prefer_retire);
  assign header_slot = ready_slot;

  assign send_data   = run && !stop && load && sending;
  assign send_header = run && !stop && load && !sending && choose_read;
  assign send_retire = run && !stop && load && !sending && !choose_read && retire_valid;

  assign ready_taken   = send_header;
  assign retire_taken  = send_retire;
  assign line_pop      = send_data;
  assign release_valid = send_data && beat == 4'd15;
  assign release_slot  = read_slot;

  assign header_error = header_error_count != 6'd0 || header_tag_error;
  assign retire_error = retire_error_count != 6'd0 || retire_tag_error;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!run) begin
      valid_q       <= 1'b0;
      sending       <= 1'b0;
      prefer_retire <= 1'b0;
      beat          <= '0;
    end else if (stop) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= send_data || send_header || send_retire;
      if (send_header) begin
        sending       <= 1'b1;
        beat          <= '0;
        prefer_retire <= 1'b1;
      end else if (send_data) begin
        beat <= beat + 4'd1;
        if (beat == 4'd15) sending <= 1'b0;
      end else if (send_retire) begin
        prefer_retire <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) read_slot <= ready_slot;
  end

  // OUTPUT REGISTER
  // The one-bit fields are reset so that no control output is unknown.
  always_ff @(posedge clk) begin
    if (!run) begin
      rsp_kind      <= KIND_HEADER;
      rsp_error     <= 1'b0;
      rsp_tag_error <= 1'b0;
      rsp_pin       <= 1'b0;
      rsp_flip      <= 1'b0;
      rsp_last      <= 1'b0;
    end else if (send_data) begin
      rsp_kind      <= KIND_DATA;
      rsp_error     <= 1'b0;
      rsp_tag_error <= 1'b0;
      rsp_pin       <= 1'b0;
      rsp_flip      <= 1'b0;
      rsp_last      <= beat == 4'd15;
    end else if (send_header) begin
      rsp_kind      <= KIND_HEADER;
      rsp_error     <= header_error;
      rsp_tag_error <= header_tag_error;
      rsp_pin       <= header_pin;
      rsp_flip      <= 1'b0;
      rsp_last      <= 1'b0;
    end else if (send_retire) begin
      rsp_kind      <= KIND_RETIRE;
      rsp_error     <= retire_error;
      rsp_tag_error <= retire_tag_error;
      rsp_pin       <= 1'b0;
      rsp_flip      <= retire_flip;
      rsp_last      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_data) begin
      rsp_tag         <= '0;
      rsp_line        <= '0;
      rsp_error_count <= '0;
      rsp_slot        <= '0;
      rsp_epoch       <= '0;
      rsp_home        <= '0;
      rsp_shadow      <= '0;
      rsp_data        <= line_head;
    end else if (send_header) begin
      rsp_tag         <= header_tag;
      rsp_line        <= header_line;
      rsp_error_count <= header_error_count;
      rsp_slot        <= header_echo;
      rsp_epoch       <= '0;
      rsp_home        <= '0;
      rsp_shadow      <= '0;
      rsp_data        <= '0;
    end else if (send_retire) begin
      rsp_tag         <= '0;
      rsp_line        <= retire_line;
      rsp_error_count <= retire_error_count;
      rsp_slot        <= retire_plb;
      rsp_epoch       <= retire_epoch;
      rsp_home        <= retire_home;
      rsp_shadow      <= retire_shadow;
      rsp_data        <= '0;
    end
  end

  assign rsp_valid = valid_q;

  // ASSERTIONS
  no_interleave : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    sending |-> !send_header && !send_retire);
  data_follows_header : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    rsp_valid && rsp_ready && rsp_kind == KIND_HEADER |=> sending);

endmodule
