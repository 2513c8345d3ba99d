// Mask and pointer table: eight two-clock banks with the clearing sweep after a core reset.
module smu_mask_table
  import smu_pkg::*;
(
  input  logic                   clk,                // clk_root, read port
  input  logic [LANES-1:0]       clk_host_bank,      // gated clk_host at each bank
  input  logic                   host_enable,        // phase counter copy
  input  logic                   rst_n,              // core reset, synchronous view

  input  logic [LANES-1:0]       write_enable,
  input  logic [LANES-1:0][6:0]  write_address,
  input  logic [LANES-1:0][63:0] write_data,
  input  logic [LANES-1:0][63:0] write_mask,

  input  logic [LANES-1:0]       read_enable,
  input  logic [LANES-1:0][6:0]  read_address,
  output logic [LANES-1:0][63:0] read_data,

  output logic                   sweep_running,
  output logic                   core_accepting
);

  localparam logic [63:0] SWEEP_MASK = (64'(1) << ENTRY_HOME_LSB) - 64'd1;   // mask and slot fields

  logic       host_edge_next;              // the next clk_core edge is a clk_host edge
  logic       sweep_written;
  logic [6:0] sweep_index;

  always_ff @(posedge clk) begin
    host_edge_next <= host_enable;
  end

  // SWEEP
  // Every bank writes entry sweep_index at each clk_host edge. The index moves one core
  // cycle after that edge, so the port stays stable for the whole host cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_running <= 1'b1;
      sweep_written <= 1'b0;
      sweep_index   <= '0;
    end else begin
      sweep_written <= host_edge_next & sweep_running;
      if (sweep_written) begin
        if (sweep_index == 7'd127) sweep_running <= 1'b0;
        sweep_index <= sweep_index + 7'd1;
      end
    end
  end

  assign core_accepting = ~sweep_running;

  // BANKS
  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    logic        bank_write_enable;
    logic [6:0]  bank_write_address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_write_mask;

    assign bank_write_enable  = sweep_running | write_enable[bank];
    assign bank_write_address = sweep_running ? sweep_index : write_address[bank];
    assign bank_write_data    = sweep_running ? 64'd0 : write_data[bank];
    assign bank_write_mask    = sweep_running ? SWEEP_MASK : write_mask[bank];

    smu_sram_mask u_bank (
      .write_clk     (clk_host_bank[bank]),
      .write_enable  (bank_write_enable),
      .write_address (bank_write_address),
      .write_data    (bank_write_data),
      .write_mask    (bank_write_mask),
      .read_clk      (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank])
    );
  end

endmodule
