// Small first-in first-out queue with a registered occupancy count.
module smu_xbar_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4                  // power of two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign empty     = count == '0;
  assign full      = count == (POINTER_BITS + 1)'(DEPTH);
  assign head_data = storage[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      if (push && !pop) count <= count + 1'b1;
      else if (pop && !push) count <= count - 1'b1;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) storage[write_pointer] <= push_data;
  end

endmodule
