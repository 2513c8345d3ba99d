// Top of the shadow merge unit: clocks and resets, host interface, crossbar, PLB, mask table, configuration and the eight lanes.
module smu_top
  import smu_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_scan,
  input  logic                  rst_core_n,
  input  logic                  rst_media_n,
  input  logic                  rst_host_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                  host_in_valid,
  output logic                  host_in_ready,
  input  logic [HOST_BITS-1:0]  host_in_data,
  output logic                  host_out_valid,
  input  logic                  host_out_ready,
  output logic [HOST_BITS-1:0]  host_out_data,
  output logic                  host_phase,

  output logic                  media0_tx_valid,
  output logic                  media0_tx_last,
  output logic [FLIT_BITS-1:0]  media0_tx_data,
  input  logic                  media0_tx_credit,
  input  logic                  media0_rx_valid,
  input  logic                  media0_rx_last,
  input  logic [FLIT_BITS-1:0]  media0_rx_data,
  output logic                  media0_rx_credit,
  output logic                  media0_phase,

  output logic                  media1_tx_valid,
  output logic                  media1_tx_last,
  output logic [FLIT_BITS-1:0]  media1_tx_data,
  input  logic                  media1_tx_credit,
  input  logic                  media1_rx_valid,
  input  logic                  media1_rx_last,
  input  logic [FLIT_BITS-1:0]  media1_rx_data,
  output logic                  media1_rx_credit,
  output logic                  media1_phase,

  output logic                  media2_tx_valid,
  output logic                  media2_tx_last,
  output logic [FLIT_BITS-1:0]  media2_tx_data,
  input  logic                  media2_tx_credit,
  input  logic                  media2_rx_valid,
  input  logic                  media2_rx_last,
  input  logic [FLIT_BITS-1:0]  media2_rx_data,
  output logic                  media2_rx_credit,
  output logic                  media2_phase,

  output logic                  media3_tx_valid,
  output logic                  media3_tx_last,
  output logic [FLIT_BITS-1:0]  media3_tx_data,
  input  logic                  media3_tx_credit,
  input  logic                  media3_rx_valid,
  input  logic                  media3_rx_last,
  input  logic [FLIT_BITS-1:0]  media3_rx_data,
  output logic                  media3_rx_credit,
  output logic                  media3_phase,

  output logic                  media4_tx_valid,
  output logic                  media4_tx_last,
  output logic [FLIT_BITS-1:0]  media4_tx_data,
  input  logic                  media4_tx_credit,
  input  logic                  media4_rx_valid,
  input  logic                  media4_rx_last,
  input  logic [FLIT_BITS-1:0]  media4_rx_data,
  output logic                  media4_rx_credit,
  output logic                  media4_phase,

  output logic                  media5_tx_valid,
  output logic                  media5_tx_last,
  output logic [FLIT_BITS-1:0]  media5_tx_data,
  input  logic                  media5_tx_credit,
  input  logic                  media5_rx_valid,
  input  logic                  media5_rx_last,
  input  logic [FLIT_BITS-1:0]  media5_rx_data,
  output logic                  media5_rx_credit,
  output logic                  media5_phase,

  output logic                  media6_tx_valid,
  output logic                  media6_tx_last,
  output logic [FLIT_BITS-1:0]  media6_tx_data,
  input  logic                  media6_tx_credit,
  input  logic                  media6_rx_valid,
  input  logic                  media6_rx_last,
  input  logic [FLIT_BITS-1:0]  media6_rx_data,
  output logic                  media6_rx_credit,
  output logic                  media6_phase,

  output logic                  media7_tx_valid,
  output logic                  media7_tx_last,
  output logic [FLIT_BITS-1:0]  media7_tx_data,
  input  logic                  media7_tx_credit,
  input  logic                  media7_rx_valid,
  input  logic                  media7_rx_last,
  input  logic [FLIT_BITS-1:0]  media7_rx_data,
  output logic                  media7_rx_credit,
  output logic                  media7_phase
);

  // CLOCKS AND CORE RESET
  logic             clk_root;
  logic             clk_host;
  logic [LANES-1:0] clk_host_bank;
  logic [LANES-1:0] clk_media;
  logic             media_enable;
  logic             host_enable;
  logic             core_rst_async_n;
  logic             core_rst_sync_n;

  smu_clkgen u_clkgen (
    .clk_core         (clk_core),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .rst_core_n       (rst_core_n),
    .rst_media_n      (rst_media_n),
    .rst_host_n       (rst_host_n),
    .clk_root         (clk_root),
    .media_enable     (media_enable),
    .host_enable      (host_enable),
    .core_rst_async_n (core_rst_async_n),
    .core_rst_sync_n  (core_rst_sync_n)
  );

  smu_divided_clock u_host_clock (
    .clk_root    (clk_root),
    .enable      (host_enable),
    .scan_mode   (scan_mode),
    .clk_divided (clk_host)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    smu_divided_clock u_media_clock (
      .clk_root    (clk_root),
      .enable      (media_enable),
      .scan_mode   (scan_mode),
      .clk_divided (clk_media[lane])
    );

    smu_divided_clock u_table_clock (
      .clk_root    (clk_root),
      .enable      (host_enable),
      .scan_mode   (scan_mode),
      .clk_divided (clk_host_bank[lane])
    );
  end

  // HOST DOMAIN RESET AND PHASE
  logic host_rst_async_n;
  logic host_rst_sync_n;
  logic core_rst_host_async_n;
  logic core_rst_host_edge_n;
  logic core_rst_host_sync_n;
  logic host_phase_q;
  logic host_phase_enable;              // high in the core cycle that ends on a clk_host edge

  smu_reset_sync u_host_reset (
    .clk         (clk_host),
    .rst_n       (rst_host_n),
    .test_mode   (scan_mode),
    .rst_async_n (host_rst_async_n),
    .rst_sync_n  (host_rst_sync_n)
  );

  smu_reset_sync u_core_reset_host (
    .clk         (clk_host),
    .rst_n       (rst_core_n),
    .test_mode   (scan_mode),
    .rst_async_n (core_rst_host_async_n),
    .rst_edge_n  (core_rst_host_edge_n),
    .rst_sync_n  (core_rst_host_sync_n)
  );

  always_ff @(posedge clk_host) begin
    if (!host_rst_sync_n) host_phase_q <= 1'b0;
    else host_phase_q <= ~host_phase_q;
  end

  assign host_phase = host_phase_q & host_rst_async_n;

  always_ff @(posedge clk_root) begin
    host_phase_enable <= host_enable;
  end

  // HOST INGRESS AND EGRESS
  logic                 core_accepting;
  logic                 sweep_running;
  logic                 hrx_valid;
  logic                 hrx_ready;
  logic                 hrx_header;
  logic [3:0]           hrx_op;
  logic [7:0]           hrx_tag;
  logic [9:0]           hrx_line;
  logic [31:0]          hrx_mask;
  logic [7:0]           hrx_address;
  logic [1:0]           hrx_word_valid;
  logic [9:0]           hrx_word_index;
  logic [BEAT_BITS-1:0] hrx_word;
  logic                 hrx_last;
  logic                 hrx_silent;
  logic                 htx_valid;
  logic                 htx_ready;
  logic [1:0]           htx_word_valid;
  logic [BEAT_BITS-1:0] htx_word;
  logic                 htx_last;

  smu_host_rx u_host_rx (
    .clk_core          (clk_root),
    .clk_host          (clk_host),
    .host_rst_async_n  (host_rst_async_n),
    .host_rst_sync_n   (host_rst_sync_n),
    .core_rst_async_n  (core_rst_async_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .core_rst_host_edge_n  (core_rst_host_edge_n),
    .core_rst_host_sync_n  (core_rst_host_sync_n),
    .core_accepting    (core_accepting),
    .host_in_valid     (host_in_valid),
    .host_in_ready     (host_in_ready),
    .host_in_data      (host_in_data),
    .hrx_valid         (hrx_valid),
    .hrx_ready         (hrx_ready),
    .hrx_header        (hrx_header),
    .hrx_op            (hrx_op),
    .hrx_tag           (hrx_tag),
    .hrx_line          (hrx_line),
    .hrx_mask          (hrx_mask),
    .hrx_address       (hrx_address),
    .hrx_word_valid    (hrx_word_valid),
    .hrx_word_index    (hrx_word_index),
    .hrx_word          (hrx_word),
    .hrx_last          (hrx_last),
    .hrx_silent        (hrx_silent)
  );

  smu_host_tx u_host_tx (
    .clk_core          (clk_root),
    .clk_host          (clk_host),
    .host_phase_enable (host_phase_enable),
    .host_rst_async_n  (host_rst_async_n),
    .host_rst_sync_n   (host_rst_sync_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .htx_valid         (htx_valid),
    .htx_ready         (htx_ready),
    .htx_word_valid    (htx_word_valid),
    .htx_word          (htx_word),
    .htx_last          (htx_last),
    .host_out_valid    (host_out_valid),
    .host_out_ready    (host_out_ready),
    .host_out_data     (host_out_data)
  );

  // CONFIGURATION
  logic        cfg_write_valid;
  logic [7:0]  cfg_write_address;
  logic [5:0]  cfg_write_data;
  logic [7:0]  cfg_read_address;
  logic [63:0] cfg_read_data;
  logic        cfg_read_known;
  logic        cfg_error_valid;
  logic [5:0]  cfg_error_count;
  logic        cfg_error_tag;
  logic        cfg_refused;
  logic [3:0]  open_epoch;
  logic        commit_active;
  logic [6:0]  slots_in_use;
  logic [5:0]  flip_threshold;
  logic        inject_armed;
  logic        inject_used;

  smu_cfg u_cfg (
    .clk            (clk_root),
    .rst_n          (core_rst_sync_n),
    .write_valid    (cfg_write_valid),
    .write_address  (cfg_write_address),
    .write_value    (cfg_write_data[5:0]),
    .read_address   (cfg_read_address),
    .read_data      (cfg_read_data),
    .read_known     (cfg_read_known),
    .error_valid    (cfg_error_valid),
    .error_count    (cfg_error_count),
    .error_tag      (cfg_error_tag),
    .refused        (cfg_refused),
    .inject_used    (inject_used),
    .slots_in_use   (slots_in_use),
    .open_epoch     (open_epoch),
    .commit_active  (commit_active),
    .sweep_running  (sweep_running),
    .flip_threshold (flip_threshold),
    .inject_armed   (inject_armed)
  );

  // The threshold is static for the lanes, and a copy is registered at each lane.
  logic [LANES-1:0][5:0] lane_flip_threshold;

  always_ff @(posedge clk_root) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_flip_threshold[lane] <= flip_threshold;
    end
  end

  // LANE INTERFACE NETS
  logic [LANES-1:0]                 cmd_valid;
  logic [LANES-1:0]                 cmd_ready;
  logic [LANES-1:0]                 cmd_read;
  logic [LANES-1:0][9:0]            cmd_line;
  logic [LANES-1:0][31:0]           cmd_mask;
  logic [LANES-1:0][SLOT_BITS-1:0]  cmd_slot;
  logic [LANES-1:0][3:0]            cmd_epoch;
  logic [LANES-1:0][PTR_BITS-1:0]   cmd_home;
  logic [LANES-1:0][PTR_BITS-1:0]   cmd_shadow;
  logic [LANES-1:0][7:0]            cmd_tag;
  logic [LANES-1:0]                 cmd_pin;
  logic [LANES-1:0]                 shd_req_valid;
  logic [LANES-1:0][SLOT_BITS-1:0]  shd_req_slot;
  logic [LANES-1:0][3:0]            shd_req_beat;
  logic [LANES-1:0]                 shd_rsp_valid;
  logic [LANES-1:0][BEAT_BITS-1:0]  shd_rsp_data;
  logic [LANES-1:0][PLB_TAG_BITS-1:0] shd_rsp_tag;
  logic [LANES-1:0]                 rsp_valid;
  logic [LANES-1:0]                 rsp_ready;
  logic [LANES-1:0]                 rsp_kind;
  logic [LANES-1:0][7:0]            rsp_tag;
  logic [LANES-1:0][9:0]            rsp_line;
  logic [LANES-1:0]                 rsp_error;
  logic [LANES-1:0][5:0]            rsp_error_count;
  logic [LANES-1:0]                 rsp_tag_error;
  logic [LANES-1:0][SLOT_BITS-1:0]  rsp_slot;
  logic [LANES-1:0]                 rsp_pin;
  logic [LANES-1:0][BEAT_BITS-1:0]  rsp_data;
  logic [LANES-1:0]                 rsp_last;
  logic [LANES-1:0]                 retire_valid;
  logic [LANES-1:0]                 retire_ready;
  logic [LANES-1:0][9:0]            retire_line;
  logic [LANES-1:0][SLOT_BITS-1:0]  retire_slot;
  logic [LANES-1:0]                 retire_flip;
  logic [LANES-1:0][PTR_BITS-1:0]   retire_home;
  logic [LANES-1:0][PTR_BITS-1:0]   retire_shadow;
  logic [LANES-1:0][5:0]            retire_error_count;
  logic [LANES-1:0]                 retire_tag_error;

  // MASK TABLE
  logic [LANES-1:0]       table_read_enable;
  logic [LANES-1:0][6:0]  table_read_address;
  logic [LANES-1:0][63:0] table_read_data;
  logic [LANES-1:0]       table_write_enable;
  logic [LANES-1:0][6:0]  table_write_address;
  logic [LANES-1:0][63:0] table_write_data;
  logic [LANES-1:0][63:0] table_write_mask;

  smu_mask_table u_mask_table (
    .clk            (clk_root),
    .clk_host_bank  (clk_host_bank),
    .host_enable    (host_enable),
    .rst_n          (core_rst_sync_n),
    .write_enable   (table_write_enable),
    .write_address  (table_write_address),
    .write_data     (table_write_data),
    .write_mask     (table_write_mask),
    .read_enable    (table_read_enable),
    .read_address   (table_read_address),
    .read_data      (table_read_data),
    .sweep_running  (sweep_running),
    .core_accepting (core_accepting)
  );

  // PARTIAL-LINE BUFFER
  logic                          plb_write_valid;
  logic                          plb_write_ready;
  logic [SLOT_BITS-1:0]          plb_write_slot;
  logic [3:0]                    plb_write_beat;
  logic [9:0]                    plb_write_line;
  logic [3:0]                    plb_write_epoch;
  logic [1:0]                    plb_write_halves;
  logic                          plb_write_pair;
  logic [3:0]                    plb_write_pair_beat;
  logic                          plb_write_fresh;
  logic [BEAT_BITS-1:0]          plb_write_data;
  logic                          plb_write_last;
  logic                          plb_write_done_last;
  logic [9:0]                    dir_query_line;
  logic [PLB_SLOTS-1:0]          dir_query_match;
  logic [PLB_SLOTS-1:0]          dir_valid;
  logic [PLB_SLOTS-1:0]          dir_pinned;
  logic [PLB_SLOTS-1:0]          dir_pin_full;
  logic [PLB_SLOTS-1:0]          dir_open;
  logic [PLB_SLOTS-1:0][2:0]     dir_owner_lane;
  logic                          dir_free_valid;
  logic [SLOT_BITS-1:0]          dir_free_slot;
  logic                          dir_alloc_valid;
  logic [SLOT_BITS-1:0]          dir_alloc_slot;
  logic [9:0]                    dir_alloc_line;
  logic                          dir_close;
  logic                          dir_pin_valid;
  logic [SLOT_BITS-1:0]          dir_pin_slot;
  logic                          dir_unpin_valid;
  logic [SLOT_BITS-1:0]          dir_unpin_slot;
  logic                          dir_release_valid;
  logic [SLOT_BITS-1:0]          dir_release_slot;
  logic [SLOT_BITS-1:0]          dir_owner_slot;
  logic [9:0]                    dir_owner_line;

  smu_plb u_plb (
    .clk             (clk_root),
    .rst_n           (core_rst_sync_n),
    .shd_req_valid   (shd_req_valid),
    .shd_req_slot    (shd_req_slot),
    .shd_req_beat    (shd_req_beat),
    .shd_rsp_valid   (shd_rsp_valid),
    .shd_rsp_data    (shd_rsp_data),
    .shd_rsp_tag     (shd_rsp_tag),
    .write_valid     (plb_write_valid),
    .write_ready     (plb_write_ready),
    .write_slot      (plb_write_slot),
    .write_beat      (plb_write_beat),
    .write_line      (plb_write_line),
    .write_epoch     (plb_write_epoch),
    .write_halves    (plb_write_halves),
    .write_pair      (plb_write_pair),
    .write_pair_beat (plb_write_pair_beat),
    .write_fresh     (plb_write_fresh),
    .write_data      (plb_write_data),
    .write_last      (plb_write_last),
    .write_done_last (plb_write_done_last),
    .inject_armed    (inject_armed),
    .inject_used     (inject_used),
    .query_line      (dir_query_line),
    .query_match     (dir_query_match),
    .slot_valid      (dir_valid),
    .slot_pinned     (dir_pinned),
    .slot_pin_full   (dir_pin_full),
    .slot_open       (dir_open),
    .slot_owner_lane (dir_owner_lane),
    .free_valid      (dir_free_valid),
    .free_slot       (dir_free_slot),
    .slots_in_use    (slots_in_use),
    .alloc_valid     (dir_alloc_valid),
    .alloc_slot      (dir_alloc_slot),
    .alloc_line      (dir_alloc_line),
    .close_transaction (dir_close),
    .pin_valid       (dir_pin_valid),
    .pin_slot        (dir_pin_slot),
    .unpin_valid     (dir_unpin_valid),
    .unpin_slot      (dir_unpin_slot),
    .release_valid   (dir_release_valid),
    .release_slot    (dir_release_slot),
    .owner_slot      (dir_owner_slot),
    .owner_line      (dir_owner_line)
  );

  // CROSSBAR
  smu_xbar u_xbar (
    .clk                 (clk_root),
    .rst_n               (core_rst_sync_n),
    .host_enable         (host_enable),
    .sweep_running       (sweep_running),
    .host_rst_n          (host_rst_sync_n),
    .hrx_valid           (hrx_valid),
    .hrx_ready           (hrx_ready),
    .hrx_header          (hrx_header),
    .hrx_op              (hrx_op),
    .hrx_tag             (hrx_tag),
    .hrx_line            (hrx_line),
    .hrx_mask            (hrx_mask),
    .hrx_address         (hrx_address),
    .hrx_word_valid      (hrx_word_valid),
    .hrx_word_index      (hrx_word_index),
    .hrx_word            (hrx_word),
    .hrx_last            (hrx_last),
    .hrx_silent          (hrx_silent),
    .htx_valid           (htx_valid),
    .htx_ready           (htx_ready),
    .htx_word_valid      (htx_word_valid),
    .htx_word            (htx_word),
    .htx_last            (htx_last),
    .cfg_write_valid     (cfg_write_valid),
    .cfg_write_address   (cfg_write_address),
    .cfg_write_data      (cfg_write_data),
    .cfg_read_address    (cfg_read_address),
    .cfg_read_data       (cfg_read_data),
    .cfg_read_known      (cfg_read_known),
    .cfg_error_valid     (cfg_error_valid),
    .cfg_error_count     (cfg_error_count),
    .cfg_error_tag       (cfg_error_tag),
    .cfg_refused         (cfg_refused),
    .open_epoch          (open_epoch),
    .commit_active       (commit_active),
    .plb_write_valid     (plb_write_valid),
    .plb_write_ready     (plb_write_ready),
    .plb_write_slot      (plb_write_slot),
    .plb_write_beat      (plb_write_beat),
    .plb_write_line      (plb_write_line),
    .plb_write_epoch     (plb_write_epoch),
    .plb_write_halves    (plb_write_halves),
    .plb_write_pair      (plb_write_pair),
    .plb_write_pair_beat (plb_write_pair_beat),
    .plb_write_fresh     (plb_write_fresh),
    .plb_write_data      (plb_write_data),
    .plb_write_last      (plb_write_last),
    .plb_write_done_last (plb_write_done_last),
    .dir_query_line      (dir_query_line),
    .dir_query_match     (dir_query_match),
    .dir_valid           (dir_valid),
    .dir_pinned          (dir_pinned),
    .dir_pin_full        (dir_pin_full),
    .dir_open            (dir_open),
    .dir_owner_lane      (dir_owner_lane),
    .dir_free_valid      (dir_free_valid),
    .dir_free_slot       (dir_free_slot),
    .dir_alloc_valid     (dir_alloc_valid),
    .dir_alloc_slot      (dir_alloc_slot),
    .dir_alloc_line      (dir_alloc_line),
    .dir_close           (dir_close),
    .dir_pin_valid       (dir_pin_valid),
    .dir_pin_slot        (dir_pin_slot),
    .dir_unpin_valid     (dir_unpin_valid),
    .dir_unpin_slot      (dir_unpin_slot),
    .dir_release_valid   (dir_release_valid),
    .dir_release_slot    (dir_release_slot),
    .dir_owner_slot      (dir_owner_slot),
    .dir_owner_line      (dir_owner_line),
    .table_read_enable   (table_read_enable),
    .table_read_address  (table_read_address),
    .table_read_data     (table_read_data),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_mask    (table_write_mask),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_read            (cmd_read),
    .cmd_line            (cmd_line),
    .cmd_mask            (cmd_mask),
    .cmd_slot            (cmd_slot),
    .cmd_epoch           (cmd_epoch),
    .cmd_home            (cmd_home),
    .cmd_shadow          (cmd_shadow),
    .cmd_tag             (cmd_tag),
    .cmd_pin             (cmd_pin),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_kind            (rsp_kind),
    .rsp_tag             (rsp_tag),
    .rsp_line            (rsp_line),
    .rsp_error           (rsp_error),
    .rsp_error_count     (rsp_error_count),
    .rsp_tag_error       (rsp_tag_error),
    .rsp_slot            (rsp_slot),
    .rsp_pin             (rsp_pin),
    .rsp_data            (rsp_data),
    .rsp_last            (rsp_last),
    .retire_valid        (retire_valid),
    .retire_ready        (retire_ready),
    .retire_line         (retire_line),
    .retire_slot         (retire_slot),
    .retire_flip         (retire_flip),
    .retire_home         (retire_home),
    .retire_shadow       (retire_shadow),
    .retire_error_count  (retire_error_count),
    .retire_tag_error    (retire_tag_error)
  );

  // TOP SCAN CHAINS
  // Chains 32 to 39 are stitched through the top's own flops after placement.
  logic [TOP_SCAN-1:0] top_scan_in_unused;

  assign top_scan_in_unused                        = scan_in[SCAN_CHAINS-1 -: TOP_SCAN];
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN]       = '0;

  // LANES
  smu_lane u_lane0 (
    .clk_core           (clk_root),
    .clk_media          (clk_media[0]),
    .rst_core_n         (rst_core_n),
    .rst_media_n        (rst_media_n),
    .cmd_valid          (cmd_valid[0]),
    .cmd_ready          (cmd_ready[0]),
    .cmd_read           (cmd_read[0]),
    .cmd_line           (cmd_line[0]),
    .cmd_mask           (cmd_mask[0]),
    .cmd_slot           (cmd_slot[0]),
    .cmd_epoch          (cmd_epoch[0]),
    .cmd_home           (cmd_home[0]),
    .cmd_shadow         (cmd_shadow[0]),
    .cmd_tag            (cmd_tag[0]),
    .cmd_pin            (cmd_pin[0]),
    .shd_req_valid      (shd_req_valid[0]),
    .shd_req_slot       (shd_req_slot[0]),
    .shd_req_beat       (shd_req_beat[0]),
    .shd_rsp_valid      (shd_rsp_valid[0]),
    .shd_rsp_data       (shd_rsp_data[0]),
    .shd_rsp_tag        (shd_rsp_tag[0]),
    .rsp_valid          (rsp_valid[0]),
    .rsp_ready          (rsp_ready[0]),
    .rsp_kind           (rsp_kind[0]),
    .rsp_tag            (rsp_tag[0]),
    .rsp_line           (rsp_line[0]),
    .rsp_error          (rsp_error[0]),
    .rsp_error_count    (rsp_error_count[0]),
    .rsp_tag_error      (rsp_tag_error[0]),
    .rsp_slot           (rsp_slot[0]),
    .rsp_pin            (rsp_pin[0]),
    .rsp_data           (rsp_data[0]),
    .rsp_last           (rsp_last[0]),
    .retire_valid       (retire_valid[0]),
    .retire_ready       (retire_ready[0]),
    .retire_line        (retire_line[0]),
    .retire_slot        (retire_slot[0]),
    .retire_flip        (retire_flip[0]),
    .retire_home        (retire_home[0]),
    .retire_shadow      (retire_shadow[0]),
    .retire_error_count (retire_error_count[0]),
    .retire_tag_error   (retire_tag_error[0]),
    .cfg_flip_threshold (lane_flip_threshold[0]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .media_tx_valid     (media0_tx_valid),
    .media_tx_last      (media0_tx_last),
    .media_tx_data      (media0_tx_data),
    .media_tx_credit    (media0_tx_credit),
    .media_rx_valid     (media0_rx_valid),
    .media_rx_last      (media0_rx_last),
    .media_rx_data      (media0_rx_data),
    .media_rx_credit    (media0_rx_credit),
    .media_phase        (media0_phase)
  );

  smu_lane u_lane1 (
    .clk_core           (clk_root),
    .clk_media          (clk_media[1]),
    .rst_core_n         (rst_core_n),
    .rst_media_n        (rst_media_n),
    .cmd_valid          (cmd_valid[1]),
    .cmd_ready          (cmd_ready[1]),
    .cmd_read           (cmd_read[1]),
    .cmd_line           (cmd_line[1]),
    .cmd_mask           (cmd_mask[1]),
    .cmd_slot           (cmd_slot[1]),
    .cmd_epoch          (cmd_epoch[1]),
    .cmd_home           (cmd_home[1]),
    .cmd_shadow         (cmd_shadow[1]),
    .cmd_tag            (cmd_tag[1]),
    .cmd_pin            (cmd_pin[1]),
    .shd_req_valid      (shd_req_valid[1]),
    .shd_req_slot       (shd_req_slot[1]),
    .shd_req_beat       (shd_req_beat[1]),
    .shd_rsp_valid      (shd_rsp_valid[1]),
    .shd_rsp_data       (shd_rsp_data[1]),
    .shd_rsp_tag        (shd_rsp_tag[1]),
    .rsp_valid          (rsp_valid[1]),
    .rsp_ready          (rsp_ready[1]),
    .rsp_kind           (rsp_kind[1]),
    .rsp_tag            (rsp_tag[1]),
    .rsp_line           (rsp_line[1]),
    .rsp_error          (rsp_error[1]),
    .rsp_error_count    (rsp_error_count[1]),
    .rsp_tag_error      (rsp_tag_error[1]),
    .rsp_slot           (rsp_slot[1]),
    .rsp_pin            (rsp_pin[1]),
    .rsp_data           (rsp_data[1]),
    .rsp_last           (rsp_last[1]),
    .retire_valid       (retire_valid[1]),
    .retire_ready       (retire_ready[1]),
    .retire_line        (retire_line[1]),
    .retire_slot        (retire_slot[1]),
    .retire_flip        (retire_flip[1]),
    .retire_home        (retire_home[1]),
    .retire_shadow      (retire_shadow[1]),
    .retire_error_count (retire_error_count[1]),
    .retire_tag_error   (retire_tag_error[1]),
    .cfg_flip_threshold (lane_flip_threshold[1]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .media_tx_valid     (media1_tx_valid),
    .media_tx_last      (media1_tx_last),
    .media_tx_data      (media1_tx_data),
    .media_tx_credit    (media1_tx_credit),
    .media_rx_valid     (media1_rx_valid),
    .media_rx_last      (media1_rx_last),
    .media_rx_data      (media1_rx_data),
    .media_rx_credit    (media1_rx_credit),
    .media_phase        (media1_phase)
  );

  smu_lane u_lane2 (
    .clk_core           (clk_root),
    .clk_media          (clk_media[2]),
    .rst_core_n         (rst_core_n),
    .rst_media_n        (rst_media_n),
    .cmd_valid          (cmd_valid[2]),
    .cmd_ready          (cmd_ready[2]),
    .cmd_read           (cmd_read[2]),
    .cmd_line           (cmd_line[2]),
    .cmd_mask           (cmd_mask[2]),
    .cmd_slot           (cmd_slot[2]),
    .cmd_epoch          (cmd_epoch[2]),
    .cmd_home           (cmd_home[2]),
    .cmd_shadow         (cmd_shadow[2]),
    .cmd_tag            (cmd_tag[2]),
    .cmd_pin            (cmd_pin[2]),
    .shd_req_valid      (shd_req_valid[2]),
    .shd_req_slot       (shd_req_slot[2]),
    .shd_req_beat       (shd_req_beat[2]),
    .shd_rsp_valid      (shd_rsp_valid[2]),
    .shd_rsp_data       (shd_rsp_data[2]),
    .shd_rsp_tag        (shd_rsp_tag[2]),
    .rsp_valid          (rsp_valid[2]),
    .rsp_ready          (rsp_ready[2]),
    .rsp_kind           (rsp_kind[2]),
    .rsp_tag            (rsp_tag[2]),
    .rsp_line           (rsp_line[2]),
    .rsp_error          (rsp_error[2]),
    .rsp_error_count    (rsp_error_count[2]),
    .rsp_tag_error      (rsp_tag_error[2]),
    .rsp_slot           (rsp_slot[2]),
    .rsp_pin            (rsp_pin[2]),
    .rsp_data           (rsp_data[2]),
    .rsp_last           (rsp_last[2]),
    .retire_valid       (retire_valid[2]),
    .retire_ready       (retire_ready[2]),
    .retire_line        (retire_line[2]),
    .retire_slot        (retire_slot[2]),
    .retire_flip        (retire_flip[2]),
    .retire_home        (retire_home[2]),
    .retire_shadow      (retire_shadow[2]),
    .retire_error_count (retire_error_count[2]),
    .retire_tag_error   (retire_tag_error[2]),
    .cfg_flip_threshold (lane_flip_threshold[2]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .media_tx_valid     (media2_tx_valid),
    .media_tx_last      (media2_tx_last),
    .media_tx_data      (media2_tx_data),
    .media_tx_credit    (media2_tx_credit),
    .media_rx_valid     (media2_rx_valid),
    .media_rx_last      (media2_rx_last),
    .media_rx_data      (media2_rx_data),
    .media_rx_credit    (media2_rx_credit),
    .media_phase        (media2_phase)
  );

  smu_lane u_lane3 (
    .clk_core           (clk_root),
    .clk_media          (clk_media[3]),
    .rst_core_n         (rst_core_n),
    .rst_media_n        (rst_media_n),
    .cmd_valid          (cmd_valid[3]),
    .cmd_ready          (cmd_ready[3]),
    .cmd_read           (cmd_read[3]),
    .cmd_line           (cmd_line[3]),
    .cmd_mask           (cmd_mask[3]),
    .cmd_slot           (cmd_slot[3]),
    .cmd_epoch          (cmd_epoch[3]),
    .cmd_home           (cmd_home[3]),
    .cmd_shadow         (cmd_shadow[3]),
    .cmd_tag            (cmd_tag[3]),
    .cmd_pin            (cmd_pin[3]),
    .shd_req_valid      (shd_req_valid[3]),
    .shd_req_slot       (shd_req_slot[3]),
    .shd_req_beat       (shd_req_beat[3]),
    .shd_rsp_valid      (shd_rsp_valid[3]),
    .shd_rsp_data       (shd_rsp_data[3]),
    .shd_rsp_tag        (shd_rsp_tag[3]),
    .rsp_valid          (rsp_valid[3]),
    .rsp_ready          (rsp_ready[3]),
    .rsp_kind           (rsp_kind[3]),
    .rsp_tag            (rsp_tag[3]),
    .rsp_line           (rsp_line[3]),
    .rsp_error          (rsp_error[3]),
    .rsp_error_count    (rsp_error_count[3]),
    .rsp_tag_error      (rsp_tag_error[3]),
    .rsp_slot           (rsp_slot[3]),
    .rsp_pin            (rsp_pin[3]),
    .rsp_data           (rsp_data[3]),
    .rsp_last           (rsp_last[3]),
    .retire_valid       (retire_valid[3]),
    .retire_ready       (retire_ready[3]),
    .retire_line        (retire_line[3]),
    .retire_slot        (retire_slot[3]),
    .retire_flip        (retire_flip[3]),
    .retire_home        (retire_home[3]),
    .retire_shadow      (retire_shadow[3]),
    .retire_error_count (retire_error_count[3]),
    .retire_tag_error   (retire_tag_error[3]),
    .cfg_flip_threshold (lane_flip_threshold[3]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .media_tx_valid     (media3_tx_valid),
    .media_tx_last      (media3_tx_last),
    .media_tx_data      (media3_tx_data),
    .media_tx_credit    (media3_tx_credit),
    .media_rx_valid     (media3_rx_valid),
    .media_rx_last      (media3_rx_last),
    .media_rx_data      (media3_rx_data),
    .media_rx_credit    (media3_rx_credit),
    .media_phase        (media3_phase)
  );

  smu_lane u_lane4 (
    .clk_core           (clk_root),
    .clk_media          (clk_media[4]),
    .rst_core_n         (rst_core_n),
    .rst_media_n        (rst_media_n),
    .cmd_valid          (cmd_valid[4]),
    .cmd_ready          (cmd_ready[4]),
    .cmd_read           (cmd_read[4]),
    .cmd_line           (cmd_line[4]),
    .cmd_mask           (cmd_mask[4]),
    .cmd_slot           (cmd_slot[4]),
    .cmd_epoch          (cmd_epoch[4]),
    .cmd_home           (cmd_home[4]),
    .cmd_shadow         (cmd_shadow[4]),
    .cmd_tag            (cmd_tag[4]),
    .cmd_pin            (cmd_pin[4]),
    .shd_req_valid      (shd_req_valid[4]),
    .shd_req_slot       (shd_req_slot[4]),
    .shd_req_beat       (shd_req_beat[4]),
    .shd_rsp_valid      (shd_rsp_valid[4]),
    .shd_rsp_data       (shd_rsp_data[4]),
    .shd_rsp_tag        (shd_rsp_tag[4]),
    .rsp_valid          (rsp_valid[4]),
    .rsp_ready          (rsp_ready[4]),
    .rsp_kind           (rsp_kind[4]),
    .rsp_tag            (rsp_tag[4]),
    .rsp_line           (rsp_line[4]),
    .rsp_error          (rsp_error[4]),
    .rsp_error_count    (rsp_error_count[4]),
    .rsp_tag_error      (rsp_tag_error[4]),
    .rsp_slot           (rsp_slot[4]),
    .rsp_pin            (rsp_pin[4]),
    .rsp_data           (rsp_data[4]),
    .rsp_last           (rsp_last[4]),
    .retire_valid       (retire_valid[4]),
    .retire_ready       (retire_ready[4]),
    .retire_line        (retire_line[4]),
    .retire_slot        (retire_slot[4]),
    .retire_flip        (retire_flip[4]),
    .retire_home        (retire_home[4]),
    .retire_shadow      (retire_shadow[4]),
    .retire_error_count (retire_error_count[4]),
    .retire_tag_error   (retire_tag_error[4]),
    .cfg_flip_threshold (lane_flip_threshold[4]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .media_tx_valid     (media4_tx_valid),
    .media_tx_last      (media4_tx_last),
    .media_tx_data      (media4_tx_data),
    .media_tx_credit    (media4_tx_credit),
    .media_rx_valid     (media4_rx_valid),
    .media_rx_last      (media4_rx_last),
    .media_rx_data      (media4_rx_data),
    .media_rx_credit    (media4_rx_credit),
    .media_phase        (media4_phase)
  );

  smu_lane u_lane5 (
    .clk_core           (clk_root),
    .clk_media          (clk_media[5]),
    .rst_core_n         (rst_core_n),
    .rst_media_n        (rst_media_n),
    .cmd_valid          (cmd_valid[5]),
    .cmd_ready          (cmd_ready[5]),
    .cmd_read           (cmd_read[5]),
    .cmd_line           (cmd_line[5]),
    .cmd_mask           (cmd_mask[5]),
    .cmd_slot           (cmd_slot[5]),
    .cmd_epoch          (cmd_epoch[5]),
    .cmd_home           (cmd_home[5]),
    .cmd_shadow         (cmd_shadow[5]),
    .cmd_tag            (cmd_tag[5]),
    .cmd_pin            (cmd_pin[5]),
    .shd_req_valid      (shd_req_valid[5]),
    .shd_req_slot       (shd_req_slot[5]),
    .shd_req_beat       (shd_req_beat[5]),
    .shd_rsp_valid      (shd_rsp_valid[5]),
    .shd_rsp_data       (shd_rsp_data[5]),
    .shd_rsp_tag        (shd_rsp_tag[5]),
    .rsp_valid          (rsp_valid[5]),
    .rsp_ready          (rsp_ready[5]),
    .rsp_kind           (rsp_kind[5]),
    .rsp_tag            (rsp_tag[5]),
    .rsp_line           (rsp_line[5]),
    .rsp_error          (rsp_error[5]),
    .rsp_error_count    (rsp_error_count[5]),
    .rsp_tag_error      (rsp_tag_error[5]),
    .rsp_slot           (rsp_slot[5]),
    .rsp_pin            (rsp_pin[5]),
    .rsp_data           (rsp_data[5]),
    .rsp_last           (rsp_last[5]),
    .retire_valid       (retire_valid[5]),
    .retire_ready       (retire_ready[5]),
    .retire_line        (retire_line[5]),
    .retire_slot        (retire_slot[5]),
    .retire_flip        (retire_flip[5]),
    .retire_home        (retire_home[5]),
    .retire_shadow      (retire_shadow[5]),
    .retire_error_count (retire_error_count[5]),
    .retire_tag_error   (retire_tag_error[5]),
    .cfg_flip_threshold (lane_flip_threshold[5]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .media_tx_valid     (media5_tx_valid),
    .media_tx_last      (media5_tx_last),
    .media_tx_data      (media5_tx_data),
    .media_tx_credit    (media5_tx_credit),
    .media_rx_valid     (media5_rx_valid),
    .media_rx_last      (media5_rx_last),
    .media_rx_data      (media5_rx_data),
    .media_rx_credit    (media5_rx_credit),
    .media_phase        (media5_phase)
  );

  smu_lane u_lane6 (
    .clk_core           (clk_root),
    .clk_media          (clk_media[6]),
    .rst_core_n         (rst_core_n),
    .rst_media_n        (rst_media_n),
    .cmd_valid          (cmd_valid[6]),
    .cmd_ready          (cmd_ready[6]),
    .cmd_read           (cmd_read[6]),
    .cmd_line           (cmd_line[6]),
    .cmd_mask           (cmd_mask[6]),
    .cmd_slot           (cmd_slot[6]),
    .cmd_epoch          (cmd_epoch[6]),
    .cmd_home           (cmd_home[6]),
    .cmd_shadow         (cmd_shadow[6]),
    .cmd_tag            (cmd_tag[6]),
    .cmd_pin            (cmd_pin[6]),
    .shd_req_valid      (shd_req_valid[6]),
    .shd_req_slot       (shd_req_slot[6]),
    .shd_req_beat       (shd_req_beat[6]),
    .shd_rsp_valid      (shd_rsp_valid[6]),
    .shd_rsp_data       (shd_rsp_data[6]),
    .shd_rsp_tag        (shd_rsp_tag[6]),
    .rsp_valid          (rsp_valid[6]),
    .rsp_ready          (rsp_ready[6]),
    .rsp_kind           (rsp_kind[6]),
    .rsp_tag            (rsp_tag[6]),
    .rsp_line           (rsp_line[6]),
    .rsp_error          (rsp_error[6]),
    .rsp_error_count    (rsp_error_count[6]),
    .rsp_tag_error      (rsp_tag_error[6]),
    .rsp_slot           (rsp_slot[6]),
    .rsp_pin            (rsp_pin[6]),
    .rsp_data           (rsp_data[6]),
    .rsp_last           (rsp_last[6]),
    .retire_valid       (retire_valid[6]),
    .retire_ready       (retire_ready[6]),
    .retire_line        (retire_line[6]),
    .retire_slot        (retire_slot[6]),
    .retire_flip        (retire_flip[6]),
    .retire_home        (retire_home[6]),
    .retire_shadow      (retire_shadow[6]),
    .retire_error_count (retire_error_count[6]),
    .retire_tag_error   (retire_tag_error[6]),
    .cfg_flip_threshold (lane_flip_threshold[6]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .media_tx_valid     (media6_tx_valid),
    .media_tx_last      (media6_tx_last),
    .media_tx_data      (media6_tx_data),
    .media_tx_credit    (media6_tx_credit),
    .media_rx_valid     (media6_rx_valid),
    .media_rx_last      (media6_rx_last),
    .media_rx_data      (media6_rx_data),
    .media_rx_credit    (media6_rx_credit),
    .media_phase        (media6_phase)
  );

  smu_lane u_lane7 (
    .clk_core           (clk_root),
    .clk_media          (clk_media[7]),
    .rst_core_n         (rst_core_n),
    .rst_media_n        (rst_media_n),
    .cmd_valid          (cmd_valid[7]),
    .cmd_ready          (cmd_ready[7]),
    .cmd_read           (cmd_read[7]),
    .cmd_line           (cmd_line[7]),
    .cmd_mask           (cmd_mask[7]),
    .cmd_slot           (cmd_slot[7]),
    .cmd_epoch          (cmd_epoch[7]),
    .cmd_home           (cmd_home[7]),
    .cmd_shadow         (cmd_shadow[7]),
    .cmd_tag            (cmd_tag[7]),
    .cmd_pin            (cmd_pin[7]),
    .shd_req_valid      (shd_req_valid[7]),
    .shd_req_slot       (shd_req_slot[7]),
    .shd_req_beat       (shd_req_beat[7]),
    .shd_rsp_valid      (shd_rsp_valid[7]),
    .shd_rsp_data       (shd_rsp_data[7]),
    .shd_rsp_tag        (shd_rsp_tag[7]),
    .rsp_valid          (rsp_valid[7]),
    .rsp_ready          (rsp_ready[7]),
    .rsp_kind           (rsp_kind[7]),
    .rsp_tag            (rsp_tag[7]),
    .rsp_line           (rsp_line[7]),
    .rsp_error          (rsp_error[7]),
    .rsp_error_count    (rsp_error_count[7]),
    .rsp_tag_error      (rsp_tag_error[7]),
    .rsp_slot           (rsp_slot[7]),
    .rsp_pin            (rsp_pin[7]),
    .rsp_data           (rsp_data[7]),
    .rsp_last           (rsp_last[7]),
    .retire_valid       (retire_valid[7]),
    .retire_ready       (retire_ready[7]),
    .retire_line        (retire_line[7]),
    .retire_slot        (retire_slot[7]),
    .retire_flip        (retire_flip[7]),
    .retire_home        (retire_home[7]),
    .retire_shadow      (retire_shadow[7]),
    .retire_error_count (retire_error_count[7]),
    .retire_tag_error   (retire_tag_error[7]),
    .cfg_flip_threshold (lane_flip_threshold[7]),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .media_tx_valid     (media7_tx_valid),
    .media_tx_last      (media7_tx_last),
    .media_tx_data      (media7_tx_data),
    .media_tx_credit    (media7_tx_credit),
    .media_rx_valid     (media7_rx_valid),
    .media_rx_last      (media7_rx_last),
    .media_rx_data      (media7_rx_data),
    .media_rx_credit    (media7_rx_credit),
    .media_phase        (media7_phase)
  );

endmodule
