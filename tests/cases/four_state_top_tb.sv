`timescale 1ns/1ps

module four_state_top_tb;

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
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_media_n = 1'b0;
  logic         rst_host_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;
  logic         host_in_valid = 1'b0;
  logic         host_in_ready;
  logic [575:0] host_in_data = '0;
  logic         host_out_valid;
  logic         host_out_ready = 1'b1;
  logic [575:0] host_out_data;
  logic         host_phase;

`define MEDIA_LINK(n) \
  logic         media``n``_tx_valid; \
  logic         media``n``_tx_last; \
  logic [287:0] media``n``_tx_data; \
  logic         media``n``_tx_credit = 1'b0; \
  logic         media``n``_rx_valid = 1'b0; \
  logic         media``n``_rx_last = 1'b0; \
  logic [287:0] media``n``_rx_data = '0; \
  logic         media``n``_rx_credit; \
  logic         media``n``_phase;

  `MEDIA_LINK(0)
  `MEDIA_LINK(1)
  `MEDIA_LINK(2)
  `MEDIA_LINK(3)
  `MEDIA_LINK(4)
  `MEDIA_LINK(5)
  `MEDIA_LINK(6)
  `MEDIA_LINK(7)

  smu_top dut (.*);

  // CLOCKS
  always #0.5 clk_core = ~clk_core;
  always #5.0 clk_scan = ~clk_scan;

  // CONTROL OUTPUTS
  // host_in_ready, host_out_valid and host_phase, then four per media link,
  // then the scan outputs.
  localparam int CONTROLS = 3 + 8 * 4 + 40;
  wire [CONTROLS-1:0] control = {
    host_in_ready, host_out_valid, host_phase,
    media0_tx_valid, media0_tx_last, media0_rx_credit, media0_phase,
    media1_tx_valid, media1_tx_last, media1_rx_credit, media1_phase,
    media2_tx_valid, media2_tx_last, media2_rx_credit, media2_phase,
    media3_tx_valid, media3_tx_last, media3_rx_credit, media3_phase,
    media4_tx_valid, media4_tx_last, media4_rx_credit, media4_phase,
    media5_tx_valid, media5_tx_last, media5_rx_credit, media5_phase,
    media6_tx_valid, media6_tx_last, media6_rx_credit, media6_phase,
    media7_tx_valid, media7_tx_last, media7_rx_credit, media7_phase,
    scan_out};
  string names [CONTROLS];

  initial begin
    names[0] = "host_in_ready";
    names[1] = "host_out_valid";
    names[2] = "host_phase";
    for (int lane = 0; lane < 8; lane++) begin
      names[3 + 4 * lane] = $sformatf("media%0d_tx_valid", lane);
      names[4 + 4 * lane] = $sformatf("media%0d_tx_last", lane);
      names[5 + 4 * lane] = $sformatf("media%0d_rx_credit", lane);
      names[6 + 4 * lane] = $sformatf("media%0d_phase", lane);
    end
    for (int chain = 0; chain < 40; chain++) begin
      names[CONTROLS - 1 - chain] = $sformatf("scan_out[%0d]", chain);
    end
  end

  task automatic set_resets(logic value);
    rst_core_n = value;
    rst_media_n = value;
    rst_host_n = value;
  endtask

  `include "four_state_check.svh"

endmodule
