// Row bounds of host ingress, bound into smu_host_rx, and the harness that drives it.
module smu_host_rows_check (
  input logic       clk_core,
  input logic       clk_host,
  input logic       host_rst_async_n,
  input logic       host_rst_sync_n,
  input logic       core_rst_async_n,
  input logic       core_rst_sync_n,
  input logic       core_rst_host_edge_n,
  input logic       core_rst_host_sync_n,
  input logic [3:0] fill_row,
  input logic [3:0] write_row,
  input logic [6:0] commit_position,
  input logic [3:0] read_row,
  input logic [3:0] next_row,
  input logic       restart_pending,
  input logic       load
);

  localparam logic [2:0] LAST_ROW = 3'd4;

  // RESET
  // restart_pending has no reset value, so a single reset cycle leaves the
  // positions unknown. They are loaded when a clk_host edge sees the host reset
  // after a clk_core edge has seen the core reset, and every reset input is
  // held until then. The read position takes the commit point at the next
  // clk_core edge, where the checks start.
  logic core_reset_seen = 1'b0;
  logic flushed         = 1'b0;
  logic settled         = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) core_reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_host) begin
    if (core_reset_seen && !host_rst_sync_n) flushed <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (flushed) settled <= 1'b1;
  end

  always_comb begin
    if (!flushed) begin
      assume (!host_rst_async_n && !host_rst_sync_n && !core_rst_async_n && !core_rst_sync_n
              && !core_rst_host_edge_n && !core_rst_host_sync_n);
    end
  end

  // ROW BOUNDS
  // The flush places the host side, and the read side follows a core edge later.
  always_comb begin
    reset_order:  assert ((core_reset_seen || !flushed) && (flushed || !settled));
    if (core_reset_seen && !settled) restart_held: assert (restart_pending);

    if (flushed) begin
      fill_row_bound:   assert (fill_row[2:0] <= LAST_ROW);
      write_row_bound:  assert (write_row[2:0] <= LAST_ROW);
      commit_row_bound: assert (commit_position[5:3] <= LAST_ROW);
    end

    if (settled) begin
      read_row_bound:   assert (read_row[2:0] <= LAST_ROW);
      next_row_bound:   assert (next_row[2:0] <= LAST_ROW);
    end
  end

  // REACH
  // The item must come from row 4 without a reset after the flush.
  logic reset_inputs_high;
  logic later_reset_core = 1'b0;
  logic later_reset_host = 1'b0;

  assign reset_inputs_high = host_rst_async_n && host_rst_sync_n && core_rst_async_n && core_rst_sync_n
                             && core_rst_host_edge_n && core_rst_host_sync_n;

  always_ff @(posedge clk_core) begin
    if (settled && !reset_inputs_high) later_reset_core <= 1'b1;
  end

  always_ff @(posedge clk_host) begin
    if (settled && !reset_inputs_high) later_reset_host <= 1'b1;
  end

  always_comb begin
    read_last_row: cover (settled && !later_reset_core && !later_reset_host && load && read_row[2:0] == LAST_ROW);
  end

endmodule

bind smu_host_rx smu_host_rows_check u_rows_check (.*);

// Every input is free. The outputs are left open, so the row data and the item
// register drop out of the model.
module smu_host_rows_formal
  import smu_pkg::*;
(
  input logic                 clk_core,
  input logic                 clk_host,
  input logic                 host_rst_async_n,
  input logic                 host_rst_sync_n,
  input logic                 core_rst_async_n,
  input logic                 core_rst_sync_n,
  input logic                 core_rst_host_edge_n,
  input logic                 core_rst_host_sync_n,
  input logic                 core_accepting,
  input logic                 host_in_valid,
  input logic [HOST_BITS-1:0] host_in_data,
  input logic                 hrx_ready
);

  smu_host_rx u_host_rx (
    .clk_core              (clk_core),
    .clk_host              (clk_host),
    .host_rst_async_n      (host_rst_async_n),
    .host_rst_sync_n       (host_rst_sync_n),
    .core_rst_async_n      (core_rst_async_n),
    .core_rst_sync_n       (core_rst_sync_n),
    .core_rst_host_edge_n  (core_rst_host_edge_n),
    .core_rst_host_sync_n  (core_rst_host_sync_n),
    .core_accepting        (core_accepting),
    .host_in_valid         (host_in_valid),
    .host_in_ready         (),
    .host_in_data          (host_in_data),
    .hrx_valid             (),
    .hrx_ready             (hrx_ready),
    .hrx_header            (),
    .hrx_op                (),
    .hrx_tag               (),
    .hrx_line              (),
    .hrx_mask              (),
    .hrx_address           (),
    .hrx_word_valid        (),
    .hrx_word_index        (),
    .hrx_word              (),
    .hrx_last              (),
    .hrx_silent            ()
  );

endmodule
