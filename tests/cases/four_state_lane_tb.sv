`timescale 1ns/1ps

module four_state_lane_tb;

  // TIMES
  // The reset is held for its minimum length and released off the clock
  // edges. Outputs are checked on every clock edge of the window.
  localparam realtime RESET_NS = 40.0;
  localparam realtime RELEASE_OFFSET_NS = 0.3;
  realtime settle_ns = 200.0;
  realtime window_ns = 2000.0;
  realtime release_ns = -1.0;

  // DUT
  logic         clk_core = 1'b0;
  logic         clk_media = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_media_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         cmd_read = 1'b0;
  logic [9:0]   cmd_line = '0;
  logic [31:0]  cmd_mask = '0;
  logic [5:0]   cmd_slot = '0;
  logic [3:0]   cmd_epoch = '0;
  logic [12:0]  cmd_home = '0;
  logic [12:0]  cmd_shadow = '0;
  logic [7:0]   cmd_tag = '0;
  logic         cmd_pin = 1'b0;
  logic         shd_req_valid;
  logic [5:0]   shd_req_slot;
  logic [3:0]   shd_req_beat;
  logic         shd_rsp_valid = 1'b0;
  logic [143:0] shd_rsp_data = '0;
  logic [17:0]  shd_rsp_tag = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic         rsp_kind;
  logic [7:0]   rsp_tag;
  logic [9:0]   rsp_line;
  logic         rsp_error;
  logic [5:0]   rsp_error_count;
  logic         rsp_tag_error;
  logic [5:0]   rsp_slot;
  logic         rsp_pin;
  logic [143:0] rsp_data;
  logic         rsp_last;
  logic         retire_valid;
  logic         retire_ready = 1'b1;
  logic [9:0]   retire_line;
  logic [5:0]   retire_slot;
  logic         retire_flip;
  logic [12:0]  retire_home;
  logic [12:0]  retire_shadow;
  logic [5:0]   retire_error_count;
  logic         retire_tag_error;
  logic [5:0]   cfg_flip_threshold = 6'd24;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         media_tx_valid;
  logic         media_tx_last;
  logic [287:0] media_tx_data;
  logic         media_tx_credit = 1'b0;
  logic         media_rx_valid = 1'b0;
  logic         media_rx_last = 1'b0;
  logic [287:0] media_rx_data = '0;
  logic         media_rx_credit;
  logic         media_phase;

  smu_lane dut (.*);

  // CLOCKS
  // clk_media is the top's gated copy of clk_core: high for half a core
  // period from every second core edge.
  always #0.5 clk_core = ~clk_core;

  int core_edges = 0;
  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges % 2 == 0) begin
      clk_media = 1'b1;
      #0.5 clk_media = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 13;
  wire [CONTROLS-1:0] control = {cmd_ready, shd_req_valid, rsp_valid, rsp_last, retire_valid, media_tx_valid,
                                 media_tx_last, media_rx_credit, media_phase, scan_out};
  string names [CONTROLS] = '{"cmd_ready", "shd_req_valid", "rsp_valid", "rsp_last", "retire_valid",
                              "media_tx_valid", "media_tx_last", "media_rx_credit", "media_phase", "scan_out[3]",
                              "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  task automatic set_resets(logic value);
    rst_core_n = value;
    rst_media_n = value;
  endtask

  `include "four_state_check.svh"

endmodule
