// Static root clock select between the core clock and the scan clock.
module smu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,     // scan_mode, static in every mode
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_func;

endmodule
