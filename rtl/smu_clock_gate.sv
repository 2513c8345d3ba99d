// Integrated clock gate of the kit, enabled by a register on the ungated clock.
module smu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,     // scan_mode: forces the gate open
  output logic clk_gated
);

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK (clk_gated),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
