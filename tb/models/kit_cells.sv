// Behavioural models of the kit cells that the RTL instantiates, for the project's own simulations.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK,
  input  logic SETN,
  input  logic RESETN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  end

  assign QN = ~state;

endmodule
