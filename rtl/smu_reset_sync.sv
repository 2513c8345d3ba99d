// Reset synchronizer with asynchronous assertion and a clocked copy for synchronous registers.
module smu_reset_sync (
  input  logic clk,
  input  logic rst_n,           // raw, asynchronous
  input  logic test_mode,       // holds both outputs inactive in shift
  output logic rst_async_n,     // asserted at once, released on a clock edge
  output logic rst_edge_n,      // asserted on the first clock edge, released one edge after rst_async_n
  output logic rst_sync_n       // asserted and released on clock edges
);

  logic stage1_qn;
  logic stage2_qn;
  logic clocked1;
  logic clocked2;

  // SYNCHRONIZER
  // The kit's only flop with an asynchronous clear, kept out of the scan chains.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .QN     (stage1_qn),
    .D      (1'b1),
    .CLK    (clk),
    .SETN   (1'b1),
    .RESETN (rst_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .QN     (stage2_qn),
    .D      (~stage1_qn),
    .CLK    (clk),
    .SETN   (1'b1),
    .RESETN (rst_n)
  );

  assign rst_async_n = ~stage2_qn | test_mode;

  // CLOCKED ASSERTION
  // Synchronous registers see the reset two edges after the ports do, so a
  // transfer that is under way at assertion is either finished or never started.
  always_ff @(posedge clk) begin
    clocked1 <= rst_async_n;
    clocked2 <= clocked1;
  end

  // The first stage can go metastable when rst_n falls just at a clock edge.
  // Loads of rst_edge_n are timed to the next edge, which leaves ample time
  // for it to settle.
  assign rst_edge_n = clocked1 | test_mode;
  assign rst_sync_n = clocked2 | test_mode;

endmodule
