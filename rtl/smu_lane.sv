// One lane of the shadow merge unit, serving one media channel.
module smu_lane #(
  parameter int MERGE_SLOTS = 8
) (
  input  logic         clk_core,
  input  logic         clk_media,
  input  logic         rst_core_n,
  input  logic         rst_media_n,

  // COMMANDS
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_read,
  input  logic [9:0]   cmd_line,
  input  logic [31:0]  cmd_mask,
  input  logic [5:0]   cmd_slot,
  input  logic [3:0]   cmd_epoch,
  input  logic [12:0]  cmd_home,
  input  logic [12:0]  cmd_shadow,
  input  logic [7:0]   cmd_tag,
  input  logic         cmd_pin,

  // PARTIAL-LINE BUFFER
  output logic         shd_req_valid,
  output logic [5:0]   shd_req_slot,
  output logic [3:0]   shd_req_beat,
  input  logic         shd_rsp_valid,
  input  logic [143:0] shd_rsp_data,
  input  logic [17:0]  shd_rsp_tag,

  // RESPONSES
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_kind,
  output logic [7:0]   rsp_tag,
  output logic [9:0]   rsp_line,
  output logic         rsp_error,
  output logic [5:0]   rsp_error_count,
  output logic         rsp_tag_error,
  output logic [5:0]   rsp_slot,
  output logic         rsp_pin,
  output logic [143:0] rsp_data,
  output logic         rsp_last,

  // RETIRES
  output logic         retire_valid,
  input  logic         retire_ready,
  output logic [9:0]   retire_line,
  output logic [5:0]   retire_slot,
  output logic         retire_flip,
  output logic [12:0]  retire_home,
  output logic [12:0]  retire_shadow,
  output logic [5:0]   retire_error_count,
  output logic         retire_tag_error,

  // CONFIGURATION
  input  logic [5:0]   cfg_flip_threshold,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // MEDIA LINK
  output logic         media_tx_valid,
  output logic         media_tx_last,
  output logic [287:0] media_tx_data,
  input  logic         media_tx_credit,
  input  logic         media_rx_valid,
  input  logic         media_rx_last,
  input  logic [287:0] media_rx_data,
  output logic         media_rx_credit,
  output logic         media_phase
);

  // RESETS
  logic         core_async_n;
  logic         core_sync_n;
  logic         core_edge_n;
  logic         media_async_n;
  logic         media_sync_n;
  logic         core_media_async_n;
  logic         core_media_sync_n;
  logic         media_core_async_n;
  logic         media_core_sync_n;
  logic         core_run;
  logic         core_stop;
  logic         media_run;
  logic         phase_q;

  // INGRESS TO TABLE
  logic [MERGE_SLOTS-1:0] slot_free;
  logic         alloc_valid;
  logic [4:0]   alloc_slot;
  logic         in_valid;
  logic [4:0]   in_slot;
  logic         in_read;
  logic [9:0]   in_line;
  logic [31:0]  in_mask;
  logic [5:0]   in_plb;
  logic [3:0]   in_epoch;
  logic [12:0]  in_home;
  logic [12:0]  in_shadow;
  logic [7:0]   in_tag;
  logic         in_pin;
  logic         flip;

  // HOME READS
  logic         issue_valid;
  logic         issue_ready;
  logic         issue_taken;
  logic [4:0]   issue_slot;
  logic [12:0]  issue_home;
  logic         order_present;
  logic [4:0]   order_slot;
  logic         order_passed;
  logic         order_pop;

  // PLB REQUESTS AND SHADOW BEATS
  logic [4:0]   request_slot;
  logic [31:0]  request_mask;
  logic [5:0]   request_plb;
  logic         shadow_valid;
  logic [143:0] shadow_data;
  logic [17:0]  shadow_tag;
  logic [1:0]   shadow_halves;
  logic         shadow_pop;

  // RECEIVED BEATS AND FRAMES
  logic [3:0]   rx_write_pointer;
  logic [3:0]   rx_read_pointer;
  logic [287:0] rx_read_flit;
  logic         rx_read_header;
  logic         beat_valid;
  logic         beat_header;
  logic [143:0] beat_data;
  logic         beat_take;
  logic         frame_read;
  logic [31:0]  frame_mask;
  logic [3:0]   frame_epoch;
  logic [9:0]   frame_line;
  logic [12:0]  frame_target;
  logic         ack_valid;
  logic [4:0]   ack_slot;
  logic         done_valid;
  logic [4:0]   done_slot;
  logic         done_read;
  logic [5:0]   done_error_count;
  logic         done_tag_error;

  // READ LINE BUFFER
  logic         line_space;
  logic [3:0]   line_index;
  logic         line_reserve;
  logic         line_write;
  logic [3:0]   line_write_index;
  logic [143:0] line_write_data;
  logic         ready_valid;
  logic [4:0]   ready_slot;
  logic         ready_taken;
  logic [143:0] line_head;
  logic         line_pop;
  logic         release_valid;
  logic [4:0]   release_slot;

  // RETIRE EVENTS AND READ HEADERS
  logic         event_valid;
  logic         event_taken;
  logic [9:0]   event_line;
  logic [5:0]   event_plb;
  logic         event_flip;
  logic [12:0]  event_home;
  logic [12:0]  event_shadow;
  logic [5:0]   event_error_count;
  logic         event_tag_error;
  logic [4:0]   header_slot;
  logic [9:0]   header_line;
  logic [7:0]   header_tag;
  logic [5:0]   header_echo;
  logic         header_pin;
  logic [5:0]   header_error_count;
  logic         header_tag_error;

  // TRANSMIT QUEUES
  logic [2:0]   generation;
  logic         write_space;
  logic         write_reserve;
  logic         tx_header;
  logic         tx_beat;
  logic         tx_odd;
  logic         tx_last;
  logic [143:0] tx_data;
  logic         request_valid;
  logic [12:0]  request_home;
  logic [4:0]   request_beat_slot;
  logic [2:0]   request_generation;
  logic         request_pop;
  logic         write_valid;
  logic [287:0] write_flit;
  logic         write_last;
  logic         write_pop;

  // RESET SYNCHRONIZERS
  // Each reset is also seen in the other clock domain. Logic shared by both
  // domains treats a reset as asserted while either view of it is, so both
  // sides leave it on the same edge.
  smu_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (scan_mode),
    .rst_async_n (core_async_n),
    .rst_edge_n  (core_edge_n),
    .rst_sync_n  (core_sync_n)
  );

  smu_reset_sync u_media_reset (
    .clk         (clk_media),
    .rst_n       (rst_media_n),
    .test_mode   (scan_mode),
    .rst_async_n (media_async_n),
    .rst_sync_n  (media_sync_n)
  );

  smu_reset_sync u_core_reset_media (
    .clk         (clk_media),
    .rst_n       (rst_core_n),
    .test_mode   (scan_mode),
    .rst_async_n (core_media_async_n),
    .rst_sync_n  (core_media_sync_n)
  );

  smu_reset_sync u_media_reset_core (
    .clk         (clk_core),
    .rst_n       (rst_media_n),
    .test_mode   (scan_mode),
    .rst_async_n (media_core_async_n),
    .rst_sync_n  (media_core_sync_n)
  );

  assign core_run  = core_sync_n && core_media_sync_n;
  assign media_run = media_sync_n && media_core_sync_n;

  // The registers behind cmd_ready, rsp_valid, retire_valid and
  // shd_req_valid clear one edge ahead of core_run, so that these outputs
  // are low from the third clk_core edge after rst_core_n falls, when the
  // rest of the lane resets.
  assign core_stop = !core_edge_n;

  // MEDIA PHASE
  always_ff @(posedge clk_media) begin
    if (!media_sync_n) phase_q <= 1'b0;
    else phase_q <= !phase_q;
  end

  assign media_phase = phase_q && media_async_n;

  // SCAN
  // The chains are stitched after synthesis, between scan_in and this gate.
  assign scan_out = scan_in & {4{scan_mode}};

  // INGRESS
  smu_lane_ingress #(
    .MERGE_SLOTS (MERGE_SLOTS)
  ) u_ingress (
    .clk                (clk_core),
    .run                (core_run),
    .stop               (core_stop),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_read           (cmd_read),
    .cmd_line           (cmd_line),
    .cmd_mask           (cmd_mask),
    .cmd_slot           (cmd_slot),
    .cmd_epoch          (cmd_epoch),
    .cmd_home           (cmd_home),
    .cmd_shadow         (cmd_shadow),
    .cmd_tag            (cmd_tag),
    .cmd_pin            (cmd_pin),
    .cfg_flip_threshold (cfg_flip_threshold),
    .slot_free          (slot_free),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .in_valid           (in_valid),
    .in_slot            (in_slot),
    .in_read            (in_read),
    .in_line            (in_line),
    .in_mask            (in_mask),
    .in_plb             (in_plb),
    .in_epoch           (in_epoch),
    .in_home            (in_home),
    .in_shadow          (in_shadow),
    .in_tag             (in_tag),
    .in_pin             (in_pin),
    .flip               (flip)
  );

  // MERGE SLOTS AND HAZARD CAM
  smu_lane_cam #(
    .MERGE_SLOTS (MERGE_SLOTS)
  ) u_cam (
    .clk                (clk_core),
    .run                (core_run),
    .media_run          (media_run),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .in_valid           (in_valid),
    .in_slot            (in_slot),
    .in_read            (in_read),
    .in_line            (in_line),
    .in_mask            (in_mask),
    .in_plb             (in_plb),
    .in_epoch           (in_epoch),
    .in_home            (in_home),
    .in_shadow          (in_shadow),
    .in_tag             (in_tag),
    .in_pin             (in_pin),
    .flip               (flip),
    .slot_free          (slot_free),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .issue_home         (issue_home),
    .issue_ready        (issue_ready),
    .request_slot       (request_slot),
    .request_mask       (request_mask),
    .request_plb        (request_plb),
    .frame_slot         (order_slot),
    .frame_read         (frame_read),
    .frame_mask         (frame_mask),
    .frame_epoch        (frame_epoch),
    .frame_line         (frame_line),
    .frame_target       (frame_target),
    .retire_line        (event_line),
    .retire_plb         (event_plb),
    .retire_flip        (event_flip),
    .retire_home        (event_home),
    .retire_shadow      (event_shadow),
    .retire_error_count (event_error_count),
    .retire_tag_error   (event_tag_error),
    .header_slot        (header_slot),
    .header_line        (header_line),
    .header_tag         (header_tag),
    .header_echo        (header_echo),
    .header_pin         (header_pin),
    .header_error_count (header_error_count),
    .header_tag_error   (header_tag_error),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_error_count   (done_error_count),
    .done_tag_error     (done_tag_error),
    .ack_valid          (ack_valid),
    .ack_slot           (ack_slot),
    .retire_valid       (event_valid),
    .retire_taken       (event_taken),
    .release_valid      (release_valid),
    .release_slot       (release_slot)
  );

  assign issue_taken = issue_valid && issue_ready;

  // STAGING
  smu_lane_staging #(
    .MERGE_SLOTS (MERGE_SLOTS)
  ) u_staging (
    .clk              (clk_core),
    .run              (core_run),
    .stop             (core_stop),
    .media_run        (media_run),
    .issue_taken      (issue_taken),
    .issue_slot       (issue_slot),
    .order_present    (order_present),
    .order_slot       (order_slot),
    .order_passed     (order_passed),
    .order_pop        (order_pop),
    .request_slot     (request_slot),
    .request_mask     (request_mask),
    .request_plb      (request_plb),
    .shd_req_valid    (shd_req_valid),
    .shd_req_slot     (shd_req_slot),
    .shd_req_beat     (shd_req_beat),
    .shd_rsp_valid    (shd_rsp_valid),
    .shd_rsp_data     (shd_rsp_data),
    .shd_rsp_tag      (shd_rsp_tag),
    .shadow_valid     (shadow_valid),
    .shadow_data      (shadow_data),
    .shadow_tag       (shadow_tag),
    .shadow_halves    (shadow_halves),
    .shadow_pop       (shadow_pop),
    .line_space       (line_space),
    .line_index       (line_index),
    .line_reserve     (line_reserve),
    .line_write       (line_write),
    .line_write_index (line_write_index),
    .line_write_data  (line_write_data),
    .line_done        (done_valid && done_read),
    .line_done_slot   (done_slot),
    .ready_valid      (ready_valid),
    .ready_slot       (ready_slot),
    .ready_taken      (ready_taken),
    .line_head        (line_head),
    .line_pop         (line_pop)
  );

  // MERGE
  smu_lane_merge u_merge (
    .clk              (clk_core),
    .run              (core_run),
    .media_run        (media_run),
    .generation       (generation),
    .beat_valid       (beat_valid),
    .beat_header      (beat_header),
    .beat_data        (beat_data),
    .beat_take        (beat_take),
    .frame_read       (frame_read),
    .frame_mask       (frame_mask),
    .frame_epoch      (frame_epoch),
    .frame_line       (frame_line),
    .frame_target     (frame_target),
    .order_present    (order_present),
    .order_slot       (order_slot),
    .order_passed     (order_passed),
    .order_pop        (order_pop),
    .shadow_valid     (shadow_valid),
    .shadow_data      (shadow_data),
    .shadow_tag       (shadow_tag),
    .shadow_halves    (shadow_halves),
    .shadow_pop       (shadow_pop),
    .line_space       (line_space),
    .line_index       (line_index),
    .line_reserve     (line_reserve),
    .line_write       (line_write),
    .line_write_index (line_write_index),
    .line_write_data  (line_write_data),
    .write_space      (write_space),
    .write_reserve    (write_reserve),
    .tx_header        (tx_header),
    .tx_beat          (tx_beat),
    .tx_odd           (tx_odd),
    .tx_last          (tx_last),
    .tx_data          (tx_data),
    .ack_valid        (ack_valid),
    .ack_slot         (ack_slot),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_read        (done_read),
    .done_error_count (done_error_count),
    .done_tag_error   (done_tag_error)
  );

  // GEARBOX
  smu_lane_gearbox u_gearbox (
    .clk_core           (clk_core),
    .clk_media          (clk_media),
    .core_run           (core_run),
    .media_run          (media_run),
    .generation         (generation),
    .rx_write_pointer   (rx_write_pointer),
    .rx_read_pointer    (rx_read_pointer),
    .rx_read_flit       (rx_read_flit),
    .rx_read_header     (rx_read_header),
    .beat_valid         (beat_valid),
    .beat_header        (beat_header),
    .beat_data          (beat_data),
    .beat_take          (beat_take),
    .issue_taken        (issue_taken),
    .issue_slot         (issue_slot),
    .issue_home         (issue_home),
    .issue_ready        (issue_ready),
    .request_valid      (request_valid),
    .request_home       (request_home),
    .request_slot       (request_beat_slot),
    .request_generation (request_generation),
    .request_pop        (request_pop),
    .write_space        (write_space),
    .write_reserve      (write_reserve),
    .tx_header          (tx_header),
    .tx_beat            (tx_beat),
    .tx_odd             (tx_odd),
    .tx_last            (tx_last),
    .tx_data            (tx_data),
    .write_valid        (write_valid),
    .write_flit         (write_flit),
    .write_last         (write_last),
    .write_pop          (write_pop)
  );

  // MEDIA LINK
  smu_lane_link u_link (
    .clk_media          (clk_media),
    .media_run          (media_run),
    .core_run           (core_run),
    .media_sync_n       (media_sync_n),
    .core_media_sync_n  (core_media_sync_n),
    .port_enable        (media_async_n),
    .media_tx_valid     (media_tx_valid),
    .media_tx_last      (media_tx_last),
    .media_tx_data      (media_tx_data),
    .media_tx_credit    (media_tx_credit),
    .media_rx_valid     (media_rx_valid),
    .media_rx_last      (media_rx_last),
    .media_rx_data      (media_rx_data),
    .media_rx_credit    (media_rx_credit),
    .rx_write_pointer   (rx_write_pointer),
    .rx_read_pointer    (rx_read_pointer),
    .rx_read_flit       (rx_read_flit),
    .rx_read_header     (rx_read_header),
    .request_valid      (request_valid),
    .request_home       (request_home),
    .request_slot       (request_beat_slot),
    .request_generation (request_generation),
    .request_pop        (request_pop),
    .write_valid        (write_valid),
    .write_flit         (write_flit),
    .write_last         (write_last),
    .write_pop          (write_pop),
    .generation         (generation)
  );

  // RESPONSES
  smu_lane_rsp u_rsp (
    .clk                (clk_core),
    .run                (core_run),
    .stop               (core_stop),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_kind           (rsp_kind),
    .rsp_tag            (rsp_tag),
    .rsp_line           (rsp_line),
    .rsp_error          (rsp_error),
    .rsp_error_count    (rsp_error_count),
    .rsp_tag_error      (rsp_tag_error),
    .rsp_slot           (rsp_slot),
    .rsp_pin            (rsp_pin),
    .rsp_data           (rsp_data),
    .rsp_last           (rsp_last),
    .retire_valid       (retire_valid),
    .retire_ready       (retire_ready),
    .retire_line        (retire_line),
    .retire_slot        (retire_slot),
    .retire_flip        (retire_flip),
    .retire_home        (retire_home),
    .retire_shadow      (retire_shadow),
    .retire_error_count (retire_error_count),
    .retire_tag_error   (retire_tag_error),
    .ready_valid        (ready_valid),
    .ready_slot         (ready_slot),
    .ready_taken        (ready_taken),
    .line_head          (line_head),
    .line_pop           (line_pop),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .event_valid        (event_valid),
    .event_taken        (event_taken),
    .event_line         (event_line),
    .event_plb          (event_plb),
    .event_flip         (event_flip),
    .event_home         (event_home),
    .event_shadow       (event_shadow),
    .event_error_count  (event_error_count),
    .event_tag_error    (event_tag_error),
    .header_slot        (header_slot),
    .header_line        (header_line),
    .header_tag         (header_tag),
    .header_echo        (header_echo),
    .header_pin         (header_pin),
    .header_error_count (header_error_count),
    .header_tag_error   (header_tag_error)
  );

  // ASSERTIONS
  stopped_outputs : assert property (@(posedge clk_core) disable iff ($time < smu_pkg::POWER_UP_NS || scan_mode !== 1'b0)
    core_stop |=> !cmd_ready && !rsp_valid && !retire_valid && !shd_req_valid);

endmodule
