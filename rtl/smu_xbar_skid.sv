// Two-entry pipeline buffer whose ready output comes straight from a register.
module smu_xbar_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_full;
  logic             tail_full;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;

  assign in_ready   = ~tail_full;
  assign push       = in_valid & ~tail_full;
  assign pop        = head_full & out_ready;
  assign out_valid  = head_full;
  assign out_data   = head_data;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else if (push && !pop) begin
      if (head_full) tail_full <= 1'b1;
      else head_full <= 1'b1;
    end else if (pop && !push) begin
      if (tail_full) tail_full <= 1'b0;
      else head_full <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (pop) begin
      if (tail_full) head_data <= tail_data;
      else if (push) head_data <= in_data;
    end else if (push) begin
      if (head_full) tail_data <= in_data;
      else head_data <= in_data;
    end
  end

endmodule
