// Partial-line buffer check and tag bank: 256 entries of 16 check bits and an 18-bit tag.
module smu_sram_plb_check (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data     // registered at the macro
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
