// Merge slot table with the hazard CAM that READs search.
module smu_lane_cam #(
  parameter int MERGE_SLOTS = 16
) (
  input  logic                   clk,
  input  logic                   run,
  input  logic                   media_run,

  // ALLOCATION AND INGRESS REGISTER
  input  logic                   alloc_valid,
  input  logic [4:0]             alloc_slot,
  input  logic                   in_valid,
  input  logic [4:0]             in_slot,
  input  logic                   in_read,
  input  logic [9:0]             in_line,
  input  logic [31:0]            in_mask,
  input  logic [5:0]             in_plb,
  input  logic [3:0]             in_epoch,
  input  logic [12:0]            in_home,
  input  logic [12:0]            in_shadow,
  input  logic [7:0]             in_tag,
  input  logic                   in_pin,
  input  logic                   flip,             // dirty count decision, one cycle after in_valid
  output logic [MERGE_SLOTS-1:0] slot_free,

  // HOME READ ISSUE
  output logic                   issue_valid,
  output logic [4:0]             issue_slot,
  output logic [12:0]            issue_home,
  input  logic                   issue_ready,

  // PLB REQUEST PORT
  input  logic [4:0]             request_slot,
  output logic [31:0]            request_mask,
  output logic [5:0]             request_plb,

  // FRAME PORT
  input  logic [4:0]             frame_slot,
  output logic                   frame_read,
  output logic [31:0]            frame_mask,
  output logic [3:0]             frame_epoch,
  output logic [9:0]             frame_line,
  output logic [12:0]            frame_target,

  // READ HEADER PORT
  input  logic [4:0]             header_slot,
  output logic [9:0]             header_line,
  output logic [7:0]             header_tag,
  output logic [5:0]             header_echo,
  output logic                   header_pin,
  output logic [5:0]             header_error_count,
  output logic                   header_tag_error,

  // RETIRE PORT
  output logic [9:0]             retire_line,
  output logic [5:0]             retire_plb,
  output logic                   retire_flip,
  output logic [12:0]            retire_home,       // pointers after the retire
  output logic [12:0]            retire_shadow,
  output logic [5:0]             retire_error_count,
  output logic                   retire_tag_error,

  // SLOT EVENTS
  input  logic                   done_valid,
  input  logic [4:0]             done_slot,
  input  logic [5:0]             done_error_count,
  input  logic                   done_tag_error,
  input  logic                   ack_valid,
  input  logic [4:0]             ack_slot,
  output logic                   retire_valid,
  input  logic                   retire_taken,
  input  logic                   release_valid,    // READ response sent
  input  logic [4:0]             release_slot
);

  localparam int INDEX_BITS = $clog2(MERGE_SLOTS);

  localparam logic [2:0] SLOT_FREE    = 3'd0;
  localparam logic [2:0] SLOT_ALLOC   = 3'd1;    // taken at the port, fields follow
  localparam logic [2:0] SLOT_ISSUE   = 3'd2;    // home read to send
  localparam logic [2:0] SLOT_HOME    = 3'd3;    // home read sent, line being merged
  localparam logic [2:0] SLOT_ACK     = 3'd4;    // write frame queued, waiting for its ack
  localparam logic [2:0] SLOT_RETIRE  = 3'd5;    // acknowledged, retire event to send
  localparam logic [2:0] SLOT_RESPOND = 3'd6;    // READ line buffered, response to send

  // SLOT TABLE
  logic [2:0]  slot_state [MERGE_SLOTS];
  logic        slot_read [MERGE_SLOTS];
  logic [9:0]  slot_line [MERGE_SLOTS];
  logic [31:0] slot_mask [MERGE_SLOTS];
  logic [5:0]  slot_plb [MERGE_SLOTS];
  logic [3:0]  slot_epoch [MERGE_SLOTS];
  logic [12:0] slot_home [MERGE_SLOTS];
  logic [12:0] slot_shadow [MERGE_SLOTS];
  logic        slot_flip [MERGE_SLOTS];
  logic [7:0]  slot_tag [MERGE_SLOTS];
  logic        slot_pin [MERGE_SLOTS];
  logic [5:0]  slot_echo [MERGE_SLOTS];         // cmd_slot of a READ, returned in its header
  logic [MERGE_SLOTS-1:0] slot_issue;           // home read to send, kept beside the state for speed
  logic [MERGE_SLOTS-1:0] slot_target;          // commit slot that READs compare against
  logic [5:0]  slot_error_count [MERGE_SLOTS];
  logic        slot_tag_error [MERGE_SLOTS];

  // COMPARE STAGE
  logic [MERGE_SLOTS-1:0] slot_hit;
  logic        stage_hit;
  logic        take_hit;
  logic [31:0] hit_mask;
  logic [5:0]  hit_plb;
  logic [3:0]  hit_epoch;

  logic        c_valid;
  logic [4:0]  c_slot;
  logic        c_read;
  logic [9:0]  c_line;
  logic [31:0] c_mask;
  logic [5:0]  c_plb;
  logic [3:0]  c_epoch;
  logic [12:0] c_home;
  logic [12:0] c_shadow;
  logic [7:0]  c_tag;
  logic        c_pin;
  logic [5:0]  c_echo;

  // TABLE INDICES
  logic [INDEX_BITS-1:0] alloc_index;
  logic [INDEX_BITS-1:0] request_index;
  logic [INDEX_BITS-1:0] frame_index;
  logic [INDEX_BITS-1:0] header_index;
  logic [INDEX_BITS-1:0] done_index;
  logic [INDEX_BITS-1:0] ack_index;

  // ARBITERS
  logic [MERGE_SLOTS-1:0] issue_vector;
  logic [MERGE_SLOTS-1:0] issue_first;
  logic        issue_taken;

  // READ TURNS
  logic [INDEX_BITS-1:0] read_queue [1 << INDEX_BITS];
  logic [INDEX_BITS:0]   read_write_pointer;
  logic [INDEX_BITS:0]   read_head_pointer;
  logic [INDEX_BITS:0]   read_head_next;
  logic [INDEX_BITS:0]   read_write_next;
  logic [INDEX_BITS-1:0] read_last_slot;      // slot of the READ taken last
  logic [INDEX_BITS-1:0] merge_after [MERGE_SLOTS];  // READ slot a merge waits behind
  logic [MERGE_SLOTS-1:0] merge_behind;        // that READ has its home read to send
  logic                  read_push;
  logic                  read_pop;
  logic [INDEX_BITS-1:0] read_turn_slot;
  logic [MERGE_SLOTS-1:0] read_slot;
  logic [MERGE_SLOTS-1:0] read_turn;           // the one READ slot whose home read may leave
  logic [MERGE_SLOTS-1:0] retire_vector;
  logic [MERGE_SLOTS-1:0] retire_left;
  logic [MERGE_SLOTS-1:0] retire_first;

  function automatic logic [MERGE_SLOTS-1:0] first_set(input logic [MERGE_SLOTS-1:0] vector);
    logic [MERGE_SLOTS-1:0] first;
    for (int index = 0; index < MERGE_SLOTS; index++) begin
      first[index] = vector[index] && (vector & ((MERGE_SLOTS'(1) << index) - MERGE_SLOTS'(1))) == '0;
    end
    return first;
  endfunction

  function automatic logic [4:0] encode(input logic [MERGE_SLOTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (onehot[slot]) index = index | 5'(slot);
    end
    return index;
  endfunction

  // HAZARD CAM
  // A READ compares its line with every commit slot and with the commit in
  // the compare register, which has not reached the table yet. At most one
  // commit of a line is in flight, because the top holds a WRITE to a
  // merging line, so the select below is a plain AND-OR.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (!run) slot_target[slot] <= 1'b0;
      else if (c_valid && c_slot == 5'(slot)) slot_target[slot] <= !c_read;
      else if (retire_taken && retire_first[slot]) slot_target[slot] <= 1'b0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      slot_hit[slot] = in_read && slot_target[slot] && slot_line[slot] == in_line;
    end
  end

  assign stage_hit = in_read && c_valid && !c_read && c_line == in_line;
  assign take_hit  = stage_hit || slot_hit != '0;

  always_comb begin
    hit_mask  = '0;
    hit_plb   = '0;
    hit_epoch = '0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      hit_mask  = hit_mask | ({32{slot_hit[slot]}} & slot_mask[slot]);
      hit_plb   = hit_plb | ({6{slot_hit[slot]}} & slot_plb[slot]);
      hit_epoch = hit_epoch | ({4{slot_hit[slot]}} & slot_epoch[slot]);
    end
  end

  // BYPASS SELECT
  // The three sources are exclusive, so the select is an OR of gated terms.
  // The register has no enable, since c_valid tells when it holds a command.
  always_ff @(posedge clk) begin
    if (!run) c_valid <= 1'b0;
    else c_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    c_slot   <= in_slot;
    c_read   <= in_read;
    c_line   <= in_line;
    c_home   <= in_home;
    c_shadow <= in_shadow;
    c_tag    <= in_tag;
    c_pin    <= in_pin;
    c_echo   <= in_plb;
    c_mask   <= ({32{stage_hit}} & c_mask) | hit_mask | ({32{!take_hit}} & in_mask);
    c_plb    <= ({6{stage_hit}} & c_plb) | hit_plb | ({6{!take_hit}} & in_plb);
    c_epoch  <= ({4{stage_hit}} & c_epoch) | hit_epoch | ({4{!take_hit}} & in_epoch);
  end

  // SLOT STATE
  assign issue_taken = issue_valid && issue_ready;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (!run) begin
        slot_state[slot] <= SLOT_FREE;
      end else begin
        case (slot_state[slot])
          SLOT_FREE: begin
            if (alloc_valid && alloc_slot == 5'(slot)) slot_state[slot] <= SLOT_ALLOC;
          end
          SLOT_ALLOC: begin
            if (c_valid && c_slot == 5'(slot)) slot_state[slot] <= SLOT_ISSUE;
          end
          SLOT_ISSUE: begin
            if (issue_taken && issue_first[slot]) slot_state[slot] <= SLOT_HOME;
          end
          SLOT_HOME: begin
            if (!media_run) slot_state[slot] <= SLOT_ISSUE;
            else if (done_valid && done_slot == 5'(slot)) slot_state[slot] <= slot_read[slot] ? SLOT_RESPOND : SLOT_ACK;
          end
          SLOT_ACK: begin
            if (!media_run) slot_state[slot] <= SLOT_ISSUE;
            else if (ack_valid && ack_slot == 5'(slot)) slot_state[slot] <= SLOT_RETIRE;
          end
          SLOT_RETIRE: begin
            if (retire_taken && retire_first[slot]) slot_state[slot] <= SLOT_FREE;
          end
          SLOT_RESPOND: begin
            if (release_valid && release_slot == 5'(slot)) slot_state[slot] <= SLOT_FREE;
          end
          default: begin
            slot_state[slot] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // SLOT FIELDS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (c_valid && c_slot == 5'(slot)) begin
        slot_read[slot]   <= c_read;
        slot_line[slot]   <= c_line;
        slot_mask[slot]   <= c_mask;
        slot_plb[slot]    <= c_plb;
        slot_epoch[slot]  <= c_epoch;
        slot_home[slot]   <= c_home;
        slot_shadow[slot] <= c_shadow;
        slot_flip[slot]   <= flip && !c_read;
        slot_tag[slot]    <= c_tag;
        slot_pin[slot]    <= c_pin;
        slot_echo[slot]   <= c_echo;
      end
      if (done_valid && done_slot == 5'(slot)) begin
        slot_error_count[slot] <= done_error_count;
        slot_tag_error[slot]   <= done_tag_error;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      slot_free[slot] = slot_state[slot] == SLOT_FREE;
    end
  end

  // HOME READ ISSUE
  // Taken in the cycle after the slot is written, so a READ reaches the
  // request queue on the third edge after its ingress register loads.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (!run) begin
        slot_issue[slot] <= 1'b0;
      end else begin
        case (slot_state[slot])
          SLOT_ALLOC: slot_issue[slot] <= c_valid && c_slot == 5'(slot);
          SLOT_ISSUE: slot_issue[slot] <= !(issue_taken && issue_first[slot]);
          SLOT_HOME,
          SLOT_ACK:   slot_issue[slot] <= !media_run;
          default:    slot_issue[slot] <= 1'b0;
        endcase
      end
    end
  end

  // READ TURNS
  // The line buffer holds one READ line, so READs take turns in the order
  // they were taken, and the next READ's home read leaves only once the
  // line before it has left the buffer. Its data then always finds room,
  // and no answer behind it on the link waits for host egress. A media
  // reset keeps the turn, since the READ sends its home read again.
  // A merge taken after a READ sends its home read only once that READ's
  // home read has left, because the merge's write frame must not reach the
  // home line before the READ has read it. READs send their home reads in
  // the order they were taken, so the merge notes only the READ taken last
  // before it, and only if that READ's home read is still to send; the
  // merge then waits for the READs ahead of it and for no later one.
  assign read_push       = c_valid && c_read;
  assign read_pop        = release_valid;
  assign read_head_next  = read_head_pointer + (INDEX_BITS+1)'(read_pop);
  assign read_write_next = read_write_pointer + (INDEX_BITS+1)'(read_push);

  always_ff @(posedge clk) begin
    for (int index = 0; index < (1 << INDEX_BITS); index++) begin
      if (read_push && read_write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(index)) read_queue[index] <= c_slot[INDEX_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      read_write_pointer <= '0;
      read_head_pointer  <= '0;
    end else begin
      read_write_pointer <= read_write_next;
      read_head_pointer  <= read_head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) read_last_slot <= '0;
    else if (read_push) read_last_slot <= c_slot[INDEX_BITS-1:0];
  end

  // The note is taken from registers only, so it stays off the issue
  // select's path, and clears one cycle after the noted READ's home read
  // is taken.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (!run) begin
        merge_behind[slot] <= 1'b0;
      end else if (c_valid && c_slot == 5'(slot)) begin
        merge_after[slot]  <= read_last_slot;
        merge_behind[slot] <= !c_read && slot_read[read_last_slot] && slot_issue[read_last_slot];
      end else if (!slot_issue[merge_after[slot]]) begin
        merge_behind[slot] <= 1'b0;
      end
    end
  end

  // The turn is registered one-hot, so the issue select sees no queue read.
  assign read_turn_slot = read_head_next == read_write_pointer ? c_slot[INDEX_BITS-1:0]
                                                               : read_queue[read_head_next[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (!run) read_turn[slot] <= 1'b0;
      else read_turn[slot] <= (read_head_next != read_write_pointer || read_push) && read_turn_slot == INDEX_BITS'(slot);
    end
  end

  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) read_slot[slot] = slot_read[slot];
  end

  assign issue_vector = slot_issue & ((read_slot & read_turn) | (~read_slot & ~merge_behind));

  assign issue_first = first_set(issue_vector);
  assign issue_slot  = encode(issue_first);
  assign issue_valid = media_run && issue_vector != '0;

  always_comb begin
    issue_home = '0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      issue_home = issue_home | ({13{issue_first[slot]}} & slot_home[slot]);
    end
  end

  // RETIRE SELECT
  // Registered. The choice for the next cycle is made both with and without
  // the slot offered now, and retire_ready only picks one of the two.
  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      retire_vector[slot] = slot_state[slot] == SLOT_RETIRE;
      retire_left[slot]   = retire_vector[slot] && !retire_first[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      retire_valid <= 1'b0;
      retire_first <= '0;
    end else if (retire_taken) begin
      retire_valid <= retire_left != '0;
      retire_first <= first_set(retire_left);
    end else begin
      retire_valid <= retire_vector != '0;
      retire_first <= first_set(retire_vector);
    end
  end

  // READ PORTS
  assign alloc_index   = alloc_slot[INDEX_BITS-1:0];
  assign request_index = request_slot[INDEX_BITS-1:0];
  assign frame_index   = frame_slot[INDEX_BITS-1:0];
  assign header_index  = header_slot[INDEX_BITS-1:0];
  assign done_index    = done_slot[INDEX_BITS-1:0];
  assign ack_index     = ack_slot[INDEX_BITS-1:0];

  // The reads are AND-OR selects, so an index past the last slot reads zero.
  always_comb begin
    request_mask       = '0;
    request_plb        = '0;
    frame_read         = '0;
    frame_mask         = '0;
    frame_epoch        = '0;
    frame_line         = '0;
    frame_target       = '0;
    header_line        = '0;
    header_tag         = '0;
    header_echo        = '0;
    header_pin         = '0;
    header_error_count = '0;
    header_tag_error   = '0;
    retire_line        = '0;
    retire_plb         = '0;
    retire_flip        = '0;
    retire_home        = '0;
    retire_shadow      = '0;
    retire_error_count = '0;
    retire_tag_error   = '0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (request_index == INDEX_BITS'(slot)) begin
        request_mask = request_mask | slot_mask[slot];
        request_plb  = request_plb | slot_plb[slot];
      end
      if (frame_index == INDEX_BITS'(slot)) begin
        frame_read   = frame_read | slot_read[slot];
        frame_mask   = frame_mask | slot_mask[slot];
        frame_epoch  = frame_epoch | slot_epoch[slot];
        frame_line   = frame_line | slot_line[slot];
        frame_target = frame_target | (slot_flip[slot] ? slot_shadow[slot] : slot_home[slot]);
      end
      if (header_index == INDEX_BITS'(slot)) begin
        header_line        = header_line | slot_line[slot];
        header_tag         = header_tag | slot_tag[slot];
        header_echo        = header_echo | slot_echo[slot];
        header_pin         = header_pin | slot_pin[slot];
        header_error_count = header_error_count | slot_error_count[slot];
        header_tag_error   = header_tag_error | slot_tag_error[slot];
      end
      if (retire_first[slot]) begin
        retire_line        = retire_line | slot_line[slot];
        retire_plb         = retire_plb | slot_plb[slot];
        retire_flip        = retire_flip | slot_flip[slot];
        retire_home        = retire_home | (slot_flip[slot] ? slot_shadow[slot] : slot_home[slot]);
        retire_shadow      = retire_shadow | (slot_flip[slot] ? slot_home[slot] : slot_shadow[slot]);
        retire_error_count = retire_error_count | slot_error_count[slot];
        retire_tag_error   = retire_tag_error | slot_tag_error[slot];
      end
    end
  end

  // ASSERTIONS
  function automatic int reads_out();
    int count;
    count = 0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (slot_read[slot] && (slot_state[slot] == SLOT_HOME || slot_state[slot] == SLOT_RESPOND)) count++;
    end
    return count;
  endfunction

  target_not_free : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    alloc_valid |-> !slot_target[alloc_index]);
  hit_one_slot : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    in_valid |-> $onehot0(slot_hit));
  hit_not_both : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    in_valid && stage_hit |-> slot_hit == '0);
  issue_flag_state : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    slot_issue[issue_slot[INDEX_BITS-1:0]] |-> slot_state[issue_slot[INDEX_BITS-1:0]] == SLOT_ISSUE);
  issue_one_slot : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    $onehot0(issue_first));
  alloc_free_slot : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    alloc_valid |-> slot_state[alloc_index] == SLOT_FREE);
  ack_waiting_slot : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    ack_valid |-> slot_state[ack_index] == SLOT_ACK);
  one_read_line : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    reads_out() <= 1);
  release_in_turn : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    release_valid |-> read_turn[release_slot[INDEX_BITS-1:0]]);
  done_merging_slot : assert property (@(posedge clk) disable iff ($time < smu_pkg::POWER_UP_NS || run !== 1'b1)
    done_valid |-> slot_state[done_index] == SLOT_HOME);

endmodule
