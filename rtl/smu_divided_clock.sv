// One gate of a divided clock, with its own copy of the enable register.
module smu_divided_clock (
  input  logic clk_root,
  input  logic enable,          // from the phase counter, one register upstream
  input  logic scan_mode,
  output logic clk_divided
);

  logic enable_local;

  // Every gate sits the same number of registers from the phase counter,
  // so all copies of a divided clock rise on the same core edge.
  always_ff @(posedge clk_root) begin
    enable_local <= enable;
  end

  smu_clock_gate u_gate (
    .clk         (clk_root),
    .enable      (enable_local),
    .test_enable (scan_mode),
    .clk_gated   (clk_divided)
  );

endmodule
