// Root clock select, divider phase counter and core-domain resets.
module smu_clkgen (
  input  logic clk_core,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_media_n,
  input  logic rst_host_n,
  output logic clk_root,          // root of the core tree and of both divided clocks
  output logic media_enable,      // re-registered at every clk_media gate
  output logic host_enable,       // re-registered at every clk_host gate
  output logic core_rst_async_n,
  output logic core_rst_sync_n
);

  logic       media_rst_sync_n;
  logic       host_rst_sync_n;
  logic       media_rst_async_unused;
  logic       host_rst_async_unused;
  logic       block_reset;
  logic       block_reset_q;
  logic       block_release;
  logic [1:0] phase;

  // ROOT MUX
  smu_clock_mux u_root_mux (
    .clk_func    (clk_core),
    .clk_test    (clk_scan),
    .select_test (scan_mode),
    .clk_out     (clk_root)
  );

  // RESETS SEEN ON CLK_CORE
  smu_reset_sync u_core_reset (
    .clk         (clk_root),
    .rst_n       (rst_core_n),
    .test_mode   (scan_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  smu_reset_sync u_media_reset (
    .clk         (clk_root),
    .rst_n       (rst_media_n),
    .test_mode   (scan_mode),
    .rst_async_n (media_rst_async_unused),
    .rst_sync_n  (media_rst_sync_n)
  );

  smu_reset_sync u_host_reset (
    .clk         (clk_root),
    .rst_n       (rst_host_n),
    .test_mode   (scan_mode),
    .rst_async_n (host_rst_async_unused),
    .rst_sync_n  (host_rst_sync_n)
  );

  // BLOCK RESET RELEASE
  assign block_reset = ~core_rst_sync_n & ~media_rst_sync_n & ~host_rst_sync_n;

  always_ff @(posedge clk_root) begin
    block_reset_q <= block_reset;
  end

  assign block_release = block_reset_q & ~block_reset;

  // PHASE COUNTER
  // The counter has no reset so that the divided clocks keep running while
  // every domain is held in reset. Loading 2 makes the first clk_media and
  // clk_host rises after a block reset fall on the same core edge.
  always_ff @(posedge clk_root) begin
    if (block_release) phase <= 2'd2;
    else phase <= phase + 2'd1;
  end

  always_ff @(posedge clk_root) begin
    media_enable <= phase[0];
    host_enable  <= phase == 2'd3;
  end

endmodule
