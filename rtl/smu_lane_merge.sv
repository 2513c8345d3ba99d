// Word-select merge of home and shadow beats with codeword and PLB tag checks.
module smu_lane_merge (
  input  logic         clk,
  input  logic         run,
  input  logic         media_run,
  input  logic [2:0]   generation,

  // RECEIVED BEATS
  input  logic         beat_valid,
  input  logic         beat_header,
  input  logic [143:0] beat_data,
  output logic         beat_take,

  // CONTEXT OF THE NEXT FRAME
  input  logic         frame_read,
  input  logic [31:0]  frame_mask,
  input  logic [3:0]   frame_epoch,
  input  logic [9:0]   frame_line,
  input  logic [12:0]  frame_target,

  // HOME READ ORDER
  input  logic         order_present,
  input  logic [4:0]   order_slot,
  input  logic         order_passed,
  output logic         order_pop,

  // SHADOW BEATS
  input  logic         shadow_valid,
  input  logic [143:0] shadow_data,
  input  logic [17:0]  shadow_tag,
  output logic [1:0]   shadow_halves,
  output logic         shadow_pop,

  // READ LINE BUFFER
  input  logic         line_space,
  input  logic [3:0]   line_index,
  output logic         line_reserve,
  output logic         line_write,
  output logic [3:0]   line_write_index,
  output logic [143:0] line_write_data,

  // WRITE FRAMES
  input  logic         write_space,
  output logic         write_reserve,
  output logic         tx_header,
  output logic         tx_beat,
  output logic         tx_odd,
  output logic         tx_last,
  output logic [143:0] tx_data,

  // SLOT EVENTS
  output logic         ack_valid,
  output logic [4:0]   ack_slot,
  output logic         done_valid,
  output logic [4:0]   done_slot,
  output logic         done_read,
  output logic [5:0]   done_error_count,
  output logic         done_tag_error
);

  import smu_pkg::MEDIA_ID_LSB, smu_pkg::MEDIA_READ, smu_pkg::MEDIA_WRITE, smu_pkg::cw_check;

  logic        active;
  logic [3:0]  header_kind;
  logic        header_read;
  logic        header_ack;
  logic        header_ok;
  logic        beat_ok;
  logic        fire_header;
  logic        fire_beat;
  logic        take_other;

  logic [4:0]  header_slot;
  logic        context_ready;
  logic [4:0]  context_slot;
  logic        context_read;
  logic [31:0] context_mask;
  logic [3:0]  context_epoch;
  logic [9:0]  context_line;
  logic [12:0] context_target;
  logic        frame_active;
  logic [31:0] frame_mask_q;                 // shifted down one beat at a time
  logic [3:0]  frame_beat;
  logic [1:0]  dirty;
  logic        need_shadow;
  logic        beat_room;
  logic [143:0] merged;
  logic [143:0] header_flit;

  logic        m1_valid;
  logic        m1_header;
  logic        m1_read;
  logic [143:0] m1_data;
  logic [4:0]  m1_slot;
  logic [3:0]  m1_beat;
  logic [3:0]  m1_index;
  logic        m1_shadow;
  logic [17:0] m1_tag_stored;
  logic [17:0] m1_tag_expected;

  logic        m2_valid;
  logic        m2_header;
  logic        m2_read;
  logic [143:0] m2_data;
  logic [4:0]  m2_slot;
  logic [3:0]  m2_beat;
  logic [3:0]  m2_index;
  logic [7:0]  m2_syndrome [2];
  logic [1:0]  m2_fail;
  logic        m2_tag_error;

  logic [5:0]  error_count;
  logic        tag_error;
  logic [5:0]  error_count_sum;
  logic        tag_error_sum;
  logic        m3_valid;

  assign active = run && media_run;

  // FRAME HEADERS
  assign header_kind = beat_data[3:0];
  assign header_read = beat_header && header_kind == MEDIA_READ;
  assign header_ack  = beat_header && header_kind == MEDIA_WRITE;
  assign header_slot = beat_data[MEDIA_ID_LSB+4:MEDIA_ID_LSB];
  assign ack_slot    = header_slot;
  assign ack_valid   = active && beat_valid && header_ack;

  // A commit frame also opens the write frame, so its header needs a flit
  // of the write queue.
  assign header_ok = !frame_active && context_ready && (context_read || write_space);

  // BEAT SELECT
  assign dirty       = frame_mask_q[1:0];
  assign need_shadow = |dirty;
  assign beat_room   = context_read ? line_space : (frame_beat[0] || write_space);

  // The home read order entry is popped with the last beat, once the PLB
  // request generator has left it.
  assign beat_ok = frame_active
                && (!need_shadow || shadow_valid)
                && beat_room
                && (frame_beat != 4'd15 || order_passed);

  assign fire_header = active && beat_valid && header_read && header_ok;
  assign fire_beat   = active && beat_valid && !beat_header && beat_ok;
  assign take_other  = active && beat_valid && ((beat_header && !header_read) || (!beat_header && !frame_active));
  assign beat_take   = fire_header || fire_beat || take_other;

  assign order_pop     = fire_beat && frame_beat == 4'd15;
  assign shadow_pop    = fire_beat && need_shadow;
  assign shadow_halves = dirty;
  assign line_reserve  = fire_beat && context_read;
  assign write_reserve = (fire_header && !context_read) || (fire_beat && !context_read && !frame_beat[0]);

  assign merged[71:0]   = dirty[0] ? shadow_data[71:0] : beat_data[71:0];
  assign merged[143:72] = dirty[1] ? shadow_data[143:72] : beat_data[143:72];

  assign header_flit = {111'b0, 8'b0, generation, context_slot, context_target, MEDIA_WRITE};

  // FRAME CONTEXT
  // The back end answers in request order, so the slot of the next frame is
  // the head of the home read order. Its fields are read a cycle before its
  // header arrives, and they stay put until the last beat pops that head.
  always_ff @(posedge clk) begin
    context_slot   <= order_slot;
    context_read   <= frame_read;
    context_mask   <= frame_mask;
    context_epoch  <= frame_epoch;
    context_line   <= frame_line;
    context_target <= frame_target;
  end

  always_ff @(posedge clk) begin
    if (!active) context_ready <= 1'b0;
    else context_ready <= order_present && !order_pop;
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      frame_active <= 1'b0;
    end else if (fire_header) begin
      frame_active <= 1'b1;
    end else if (fire_beat && frame_beat == 4'd15) begin
      frame_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_header) begin
      frame_mask_q <= context_mask;
      frame_beat   <= '0;
    end else if (fire_beat) begin
      frame_mask_q <= {2'b0, frame_mask_q[31:2]};
      frame_beat   <= frame_beat + 4'd1;
    end
  end

  // MERGE STAGE
  // Only the valid bits have enables. The write frame header is built in
  // the check stage from the frame context.
  always_ff @(posedge clk) begin
    if (!active) m1_valid <= 1'b0;
    else m1_valid <= fire_beat || (fire_header && !context_read);
  end

  always_ff @(posedge clk) begin
    m1_header       <= !fire_beat;
    m1_read         <= context_read;
    m1_data         <= merged;
    m1_slot         <= context_slot;
    m1_beat         <= frame_beat;
    m1_index        <= line_index;
    m1_shadow       <= need_shadow;
    m1_tag_stored   <= shadow_tag;
    m1_tag_expected <= {context_epoch, context_line, frame_beat};
  end

  // CHECK STAGE
  always_ff @(posedge clk) begin
    if (!active) m2_valid <= 1'b0;
    else m2_valid <= m1_valid;
  end

  always_ff @(posedge clk) begin
    m2_header      <= m1_header;
    m2_read        <= m1_read;
    m2_data        <= m1_header ? header_flit : m1_data;
    m2_slot        <= m1_slot;
    m2_beat        <= m1_beat;
    m2_index       <= m1_index;
    m2_syndrome[0] <= cw_check(m1_data[63:0]) ^ m1_data[71:64];
    m2_syndrome[1] <= cw_check(m1_data[135:72]) ^ m1_data[143:136];
    m2_tag_error   <= m1_shadow && m1_tag_stored != m1_tag_expected;
  end

  // OUTPUTS OF A MERGED BEAT
  assign line_write       = m2_valid && !m2_header && m2_read;
  assign line_write_index = m2_index;
  assign line_write_data  = m2_data;

  assign tx_header = m2_valid && m2_header;
  assign tx_beat   = m2_valid && !m2_header && !m2_read;
  assign tx_odd    = m2_beat[0];
  assign tx_last   = m2_beat == 4'd15;
  assign tx_data   = m2_data;

  // LINE ERRORS
  // The check stage registers the syndromes, and they are reduced here, so
  // that the wide XOR trees have a cycle of their own.
  assign m2_fail[0] = m2_syndrome[0] != 8'd0;
  assign m2_fail[1] = m2_syndrome[1] != 8'd0;

  assign error_count_sum = (m2_beat == 4'd0 ? 6'd0 : error_count) + 6'(m2_fail[0]) + 6'(m2_fail[1]);
  assign tag_error_sum   = (m2_beat != 4'd0 && tag_error) || m2_tag_error;

  always_ff @(posedge clk) begin
    if (m2_valid && !m2_header) begin
      error_count <= error_count_sum;
      tag_error   <= tag_error_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) m3_valid <= 1'b0;
    else m3_valid <= m2_valid && !m2_header && m2_beat == 4'd15;
  end

  always_ff @(posedge clk) begin
    if (m2_valid && !m2_header && m2_beat == 4'd15) begin
      done_slot        <= m2_slot;
      done_read        <= m2_read;
      done_error_count <= error_count_sum;
      done_tag_error   <= tag_error_sum;
    end
  end

  assign done_valid = m3_valid && active;

  // ASSERTIONS
  frame_in_order : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || active !== 1'b1)
    fire_header |-> header_slot == context_slot);
  beat_in_frame : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || active !== 1'b1)
    beat_valid && !beat_header |-> frame_active);
  header_between_frames : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || active !== 1'b1)
    beat_valid && header_read |-> !frame_active);
  read_beat_room : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || active !== 1'b1)
    frame_active && context_read && beat_valid && !beat_header |-> line_space);

endmodule
