// Steering crossbar: request decode, slot bookkeeping, commit sequencing, the lane stages and the response chains.
module smu_xbar
  import smu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             host_enable,
  input  logic                             sweep_running,
  input  logic                             host_rst_n,         // clocked view of the host reset

  // host request items
  input  logic                             hrx_valid,
  output logic                             hrx_ready,
  input  logic                             hrx_header,
  input  logic [3:0]                       hrx_op,
  input  logic [7:0]                       hrx_tag,
  input  logic [9:0]                       hrx_line,
  input  logic [31:0]                      hrx_mask,
  input  logic [7:0]                       hrx_address,
  input  logic [1:0]                       hrx_word_valid,
  input  logic [9:0]                       hrx_word_index,
  input  logic [BEAT_BITS-1:0]             hrx_word,
  input  logic                             hrx_last,
  input  logic                             hrx_silent,

  // host response items
  output logic                             htx_valid,
  input  logic                             htx_ready,
  output logic [1:0]                       htx_word_valid,
  output logic [BEAT_BITS-1:0]             htx_word,
  output logic                             htx_last,

  // configuration registers
  output logic                             cfg_write_valid,
  output logic [7:0]                       cfg_write_address,
  output logic [5:0]                       cfg_write_data,
  output logic [7:0]                       cfg_read_address,
  input  logic [63:0]                      cfg_read_data,
  input  logic                             cfg_read_known,
  output logic                             cfg_error_valid,
  output logic [5:0]                       cfg_error_count,
  output logic                             cfg_error_tag,
  output logic                             cfg_refused,
  output logic [3:0]                       open_epoch,
  output logic                             commit_active,

  // PLB beat writes
  output logic                             plb_write_valid,
  input  logic                             plb_write_ready,
  output logic [SLOT_BITS-1:0]             plb_write_slot,
  output logic [3:0]                       plb_write_beat,
  output logic [9:0]                       plb_write_line,
  output logic [3:0]                       plb_write_epoch,
  output logic [1:0]                       plb_write_halves,
  output logic                             plb_write_pair,
  output logic [3:0]                       plb_write_pair_beat,
  output logic                             plb_write_fresh,
  output logic [BEAT_BITS-1:0]             plb_write_data,
  output logic                             plb_write_last,
  input  logic                             plb_write_done_last,

  // slot directory
  output logic [9:0]                       dir_query_line,
  input  logic [PLB_SLOTS-1:0]             dir_query_match,
  input  logic [PLB_SLOTS-1:0]             dir_valid,
  input  logic [PLB_SLOTS-1:0]             dir_pinned,
  input  logic [PLB_SLOTS-1:0]             dir_pin_full,
  input  logic [PLB_SLOTS-1:0]             dir_open,
  input  logic [PLB_SLOTS-1:0][2:0]        dir_owner_lane,
  input  logic                             dir_free_valid,
  input  logic [SLOT_BITS-1:0]             dir_free_slot,
  output logic                             dir_alloc_valid,
  output logic [SLOT_BITS-1:0]             dir_alloc_slot,
  output logic [9:0]                       dir_alloc_line,
  output logic                             dir_close,
  output logic                             dir_pin_valid,
  output logic [SLOT_BITS-1:0]             dir_pin_slot,
  output logic                             dir_unpin_valid,
  output logic [SLOT_BITS-1:0]             dir_unpin_slot,
  output logic                             dir_release_valid,
  output logic [SLOT_BITS-1:0]             dir_release_slot,
  output logic [SLOT_BITS-1:0]             dir_owner_slot,
  input  logic [9:0]                       dir_owner_line,

  // mask table
  output logic [LANES-1:0]                 table_read_enable,
  output logic [LANES-1:0][6:0]            table_read_address,
  input  logic [LANES-1:0][63:0]           table_read_data,
  output logic [LANES-1:0]                 table_write_enable,
  output logic [LANES-1:0][6:0]            table_write_address,
  output logic [LANES-1:0][63:0]           table_write_data,
  output logic [LANES-1:0][63:0]           table_write_mask,

  // lane commands
  output logic [LANES-1:0]                 cmd_valid,
  input  logic [LANES-1:0]                 cmd_ready,
  output logic [LANES-1:0]                 cmd_read,
  output logic [LANES-1:0][9:0]            cmd_line,
  output logic [LANES-1:0][31:0]           cmd_mask,
  output logic [LANES-1:0][SLOT_BITS-1:0]  cmd_slot,
  output logic [LANES-1:0][3:0]            cmd_epoch,
  output logic [LANES-1:0][PTR_BITS-1:0]   cmd_home,
  output logic [LANES-1:0][PTR_BITS-1:0]   cmd_shadow,
  output logic [LANES-1:0][7:0]            cmd_tag,
  output logic [LANES-1:0]                 cmd_pin,

  // lane responses
  input  logic [LANES-1:0]                 rsp_valid,
  output logic [LANES-1:0]                 rsp_ready,
  input  logic [LANES-1:0]                 rsp_kind,
  input  logic [LANES-1:0][7:0]            rsp_tag,
  input  logic [LANES-1:0][9:0]            rsp_line,
  input  logic [LANES-1:0]                 rsp_error,
  input  logic [LANES-1:0][5:0]            rsp_error_count,
  input  logic [LANES-1:0]                 rsp_tag_error,
  input  logic [LANES-1:0][SLOT_BITS-1:0]  rsp_slot,
  input  logic [LANES-1:0]                 rsp_pin,
  input  logic [LANES-1:0][BEAT_BITS-1:0]  rsp_data,
  input  logic [LANES-1:0]                 rsp_last,

  // lane retires
  input  logic [LANES-1:0]                 retire_valid,
  output logic [LANES-1:0]                 retire_ready,
  input  logic [LANES-1:0][9:0]            retire_line,
  input  logic [LANES-1:0][SLOT_BITS-1:0]  retire_slot,
  input  logic [LANES-1:0]                 retire_flip,
  input  logic [LANES-1:0][PTR_BITS-1:0]   retire_home,
  input  logic [LANES-1:0][PTR_BITS-1:0]   retire_shadow,
  input  logic [LANES-1:0][5:0]            retire_error_count,
  input  logic [LANES-1:0]                 retire_tag_error
);

  // ITEM AND CHAIN CODES
  localparam logic [2:0] ITEM_TABLE_WRITE   = 3'd1;
  localparam logic [2:0] ITEM_POINTER_WRITE = 3'd2;
  localparam logic [2:0] ITEM_READ          = 3'd3;
  localparam logic [2:0] ITEM_COMMIT        = 3'd4;
  localparam logic [2:0] ITEM_POINTER_READ  = 3'd5;

  localparam logic [1:0] CHAIN_READ_HEADER = 2'd1;

  // event fields in bits [143:72] of a read header
  localparam int EVENT_SLOT_LSB  = 72;
  localparam int EVENT_PIN_BIT   = 78;
  localparam int EVENT_COUNT_LSB = 79;
  localparam int EVENT_TAG_BIT   = 85;

  localparam int INPUT_BITS      = 1 + 1 + 2 + 10 + BEAT_BITS;
  localparam int RESPONSE_BITS   = 4 + 8 + 10 + 1 + 1 + 1 + 64;
  localparam int RECORD_BITS     = 10 + 32 + SLOT_BITS + 8;
  localparam int HTX_BITS        = 2 + 1 + BEAT_BITS;
  localparam int STAGE_CREDITS   = 2;

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_DECIDE,
    REQUEST_DATA,
    REQUEST_DISCARD
  } request_state_t;

  typedef enum logic {
    COMMIT_IDLE,
    COMMIT_RUN
  } commit_state_t;

  // INPUT BUFFER
  // Two entries with the second one visible, so the owner compare of the next header can
  // start while the last data item of a WRITE is still being taken.
  logic                  input_head_full;
  logic                  input_tail_full;
  logic [INPUT_BITS-1:0] input_head;
  logic [INPUT_BITS-1:0] input_tail;
  logic [INPUT_BITS-1:0] input_item;
  logic                  input_push;
  logic                  input_pop;
  logic                  host_reset;
  logic                  item_silent;
  logic                  input_head_silent;
  logic                  input_tail_silent;

  // A request taken before a host reset is carried out without a response.
  // Every request the crossbar holds during the reset is marked.
  assign host_reset  = ~host_rst_n;
  assign item_silent = hrx_silent | host_reset;

  assign input_item = hrx_header
                      ? {1'b1, hrx_last, 2'b00, 10'd0, 82'd0, hrx_address, hrx_mask, hrx_line, hrx_tag, hrx_op}
                      : {1'b0, hrx_last, hrx_word_valid, hrx_word_index, hrx_word};
  assign hrx_ready  = ~input_tail_full;
  assign input_push = hrx_valid & ~input_tail_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_head_full <= 1'b0;
      input_tail_full <= 1'b0;
    end else if (input_push && !input_pop) begin
      if (input_head_full) input_tail_full <= 1'b1;
      else input_head_full <= 1'b1;
    end else if (input_pop && !input_push) begin
      if (input_tail_full) input_tail_full <= 1'b0;
      else input_head_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop) begin
      if (input_tail_full) input_head <= input_tail;
      else if (input_push) input_head <= input_item;
    end else if (input_push && !input_head_full) begin
      input_head <= input_item;
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop && input_tail_full) input_head_silent <= input_tail_silent | host_reset;
    else if ((input_pop && input_push) || (input_push && !input_head_full)) input_head_silent <= item_silent;
    else input_head_silent <= input_head_silent | host_reset;
  end

  always_ff @(posedge clk) begin
    if (input_push && !input_pop && input_head_full) input_tail_silent <= item_silent;
    else input_tail_silent <= input_tail_silent | host_reset;
  end

  // The owner compare looks at the tail line even while the tail is empty, so
  // that field is reset. An unknown line there would reach the decision.
  always_ff @(posedge clk) begin
    if (!rst_n) input_tail[21:12] <= '0;
    else if (input_push && !input_pop && input_head_full) input_tail <= input_item;
  end

  logic                 head_header;
  logic                 head_last;
  logic [1:0]           head_halves;
  logic [4:0]           head_index0;
  logic [4:0]           head_index1;
  logic [BEAT_BITS-1:0] head_word;
  logic                 head_data;
  logic [9:0]           tail_line;

  assign head_header = input_head[INPUT_BITS-1];
  assign head_last   = input_head[INPUT_BITS-2];
  assign head_halves = input_head[INPUT_BITS-3 -: 2];
  assign head_index1 = input_head[BEAT_BITS+9 -: 5];
  assign head_index0 = input_head[BEAT_BITS+4 -: 5];
  assign head_word   = input_head[BEAT_BITS-1:0];
  assign head_data   = input_head_full & ~head_header;
  assign tail_line   = input_tail[21:12];

  // REQUEST REGISTERS
  request_state_t       state;
  logic [3:0]           request_op;
  logic [7:0]           request_tag;
  logic [9:0]           request_line;
  logic [31:0]          request_mask;
  logic [7:0]           request_address;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_fresh;
  logic                 request_silent;

  // OWNER COMPARE AND HIT
  // The compare is registered, and the hit that it gives is registered again with the live
  // valid and pin state. A compare made in a cycle that allocated is marked stale.
  logic [PLB_SLOTS-1:0] match_q;
  logic [9:0]           match_line_q;
  logic                 match_fresh_q;
  logic [PLB_SLOTS-1:0] hit_vector;
  logic [SLOT_BITS-1:0] hit_slot;
  logic                 hit_open;
  logic                 hit_any_q;
  logic [SLOT_BITS-1:0] hit_slot_q;
  logic                 hit_open_q;
  logic                 hit_pinned_q;
  logic                 hit_pin_full_q;
  logic                 hit_match_q;         // the hit is for the request's line
  logic [9:0]           request_line_next;
  logic                 hit_fresh_q;
  logic [9:0]           lookahead_line;

  assign lookahead_line = (input_head_full & head_header) ? input_head[21:12] : tail_line;
  assign dir_query_line = (state == REQUEST_DECIDE) ? request_line : lookahead_line;
  assign hit_vector     = match_q & dir_valid;

  always_comb begin
    hit_slot = '0;
    for (int slot = 0; slot < PLB_SLOTS; slot++) begin
      if (hit_vector[slot]) hit_slot = hit_slot | SLOT_BITS'(slot);
    end
    hit_open = |(hit_vector & dir_open);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_fresh_q <= 1'b0;
      hit_fresh_q   <= 1'b0;
    end else begin
      match_fresh_q <= ~dir_alloc_valid;
      hit_fresh_q   <= match_fresh_q & ~dir_alloc_valid & ~dir_pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_q        <= dir_query_match;
    match_line_q   <= dir_query_line;
    hit_any_q      <= |hit_vector;
    hit_slot_q     <= hit_slot;
    hit_open_q     <= hit_open;
    hit_pinned_q   <= |(hit_vector & dir_pinned);
    hit_pin_full_q <= |(hit_vector & dir_pin_full);
    hit_match_q    <= match_line_q == request_line_next;
  end

  // CREDITS
  logic [LANES-1:0][1:0] credits;
  logic [LANES-1:0]      credit_any;
  logic [LANES-1:0]      credit_full;
  logic [LANES-1:0]      credit_return;
  logic [LANES-1:0]      credit_return_mid;
  logic [LANES-1:0]      credit_return_centre;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_view
    assign credit_any[lane]  = credits[lane] != 2'd0;
    assign credit_full[lane] = credits[lane] == 2'(STAGE_CREDITS);
  end

  // DECISION
  logic                 info_valid;
  logic                 merging;
  logic                 request_credit;
  logic                 pointer_address;
  logic                 completion_empty;
  logic                 completion_full;
  logic                 response_ready;
  logic                 sequencer_response;
  logic                 completion_fire;
  logic                 decide_response_free;
  logic                 write_hold;
  logic                 write_go;
  logic                 write_refuse;
  logic                 decide_done;
  logic                 decide_response;
  logic                 decide_dispatch;
  logic [2:0]           decide_kind;
  logic [63:0]          decide_value;
  logic                 decide_has_value;
  logic                 decide_error;
  logic [3:0]           decide_op;
  logic                 commit_start;
  logic [SLOT_BITS-1:0] chosen_slot;
  logic                 consume;
  logic                 consume_pop;
  logic                 consume_last;
  logic                 reads_hold;          // READ answers from before a host reset still owed

  assign info_valid           = hit_fresh_q & hit_match_q;
  assign merging              = hit_any_q & ~hit_open_q;
  assign request_credit       = credit_any[request_line[2:0]];
  assign pointer_address      = (request_address == CFG_HOME_POINTER) | (request_address == CFG_SHADOW_POINTER);
  assign decide_response_free = response_ready & ~sequencer_response & ~completion_fire;
  assign chosen_slot          = hit_any_q ? hit_slot_q : dir_free_slot;
  assign cfg_read_address     = request_address;

  // A WRITE needing a slot while all are taken waits for a commit in flight, which will
  // free some, and is refused when there is none.
  assign write_hold = ~info_valid
                      | (hit_any_q & (merging | hit_pinned_q))
                      | (~hit_any_q & ~dir_free_valid & commit_active);
  assign write_go     = (request_mask != 32'd0) & ~write_hold & (hit_any_q | dir_free_valid);
  assign write_refuse = ((request_mask == 32'd0) | (~write_hold & ~hit_any_q & ~dir_free_valid))
                        & decide_response_free;

  always_comb begin
    decide_done      = 1'b0;
    decide_response  = 1'b0;
    decide_dispatch  = 1'b0;
    decide_kind      = ITEM_READ;
    decide_value     = '0;
    decide_has_value = 1'b0;
    decide_error     = 1'b0;
    decide_op        = request_op;
    commit_start     = 1'b0;
    cfg_write_valid  = 1'b0;
    if (state == REQUEST_DECIDE) begin
      case (request_op)
        OP_WRITE: begin
          decide_done     = write_go | write_refuse;
          decide_response = write_refuse;
        end
        OP_COMMIT: begin
          commit_start = completion_empty & ~commit_active;
          decide_done  = commit_start;
        end
        OP_READ: begin
          decide_dispatch = ~request_silent & ~reads_hold & completion_empty & info_valid & request_credit
                            & ~(hit_any_q & hit_pin_full_q);
          decide_kind     = ITEM_READ;
          decide_done     = decide_dispatch | request_silent;
        end
        OP_CFG_WRITE: begin
          if (completion_empty && head_data && decide_response_free) begin
            if (pointer_address) begin
              decide_dispatch = info_valid & ~merging & request_credit;
              decide_kind     = ITEM_POINTER_WRITE;
              decide_response = decide_dispatch;
              decide_done     = decide_dispatch;
            end else begin
              cfg_write_valid = cfg_read_known;
              decide_error    = ~cfg_read_known;
              decide_response = 1'b1;
              decide_done     = 1'b1;
            end
          end
        end
        OP_CFG_READ: begin
          if (completion_empty) begin
            if (pointer_address) begin
              decide_dispatch = ~request_silent & ~reads_hold & request_credit;
              decide_kind     = ITEM_POINTER_READ;
              decide_done     = decide_dispatch | request_silent;
            end else begin
              decide_value     = cfg_read_data;
              decide_has_value = 1'b1;
              decide_error     = ~cfg_read_known;
              decide_response  = decide_response_free;
              decide_done      = decide_response_free;
            end
          end
        end
        default: begin
          decide_op       = OP_MALFORMED;
          decide_error    = 1'b1;
          decide_response = decide_response_free;
          decide_done     = decide_response_free;
        end
      endcase
    end
  end

  assign cfg_write_address = request_address;
  assign cfg_write_data    = head_word[5:0];
  assign cfg_refused       = (state == REQUEST_DECIDE) & (request_op == OP_WRITE) & write_refuse;

  // directory updates from the request
  assign dir_alloc_valid = (state == REQUEST_DECIDE) & (request_op == OP_WRITE) & write_go & ~hit_any_q;
  assign dir_alloc_slot  = dir_free_slot;
  assign dir_alloc_line  = request_line;
  assign dir_close       = commit_start;
  assign dir_pin_valid   = decide_dispatch & (request_op == OP_READ) & hit_any_q;
  assign dir_pin_slot    = hit_slot_q;

  // REQUEST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REQUEST_IDLE;
    end else begin
      case (state)
        REQUEST_IDLE: begin
          if (input_head_full && head_header) state <= REQUEST_DECIDE;
        end
        REQUEST_DECIDE: begin
          if (decide_done) begin
            if (request_op == OP_WRITE && write_go) state <= (consume_pop && consume_last) ? REQUEST_IDLE : REQUEST_DATA;
            else if (request_op == OP_WRITE && request_mask != 32'd0) state <= REQUEST_DISCARD;
            else state <= REQUEST_IDLE;
          end
        end
        REQUEST_DATA: begin
          if (consume_pop && consume_last) state <= REQUEST_IDLE;
        end
        default: begin
          if (head_data && head_last) state <= REQUEST_IDLE;
        end
      endcase
    end
  end

  assign request_line_next = (state == REQUEST_IDLE && input_head_full && head_header) ? input_head[21:12] : request_line;

  always_ff @(posedge clk) begin
    if (state == REQUEST_IDLE && input_head_full && head_header) begin
      request_op      <= input_head[3:0];
      request_tag     <= input_head[11:4];
      request_line    <= input_head[21:12];
      request_mask    <= input_head[53:22];
      request_address <= input_head[61:54];
    end
    if (state == REQUEST_IDLE && input_head_full && head_header) request_silent <= input_head_silent | host_reset;
    else request_silent <= request_silent | host_reset;
    if (state == REQUEST_DECIDE && write_go) begin
      write_slot  <= chosen_slot;
      write_fresh <= ~hit_any_q;
    end
  end

  // A stray data item in IDLE has lost its header and is dropped.
  assign input_pop = ((state == REQUEST_IDLE) & input_head_full)
                     | consume_pop
                     | ((state == REQUEST_DISCARD) & head_data)
                     | ((state == REQUEST_DECIDE) & (request_op == OP_CFG_WRITE) & decide_done);

  // BEAT ASSEMBLY
  // Words arrive in ascending order, so the words of one beat are adjacent. A beat goes to
  // the PLB once it holds every word that the WRITE's mask gives it. An item whose two words
  // each close a beat of their own in a fresh slot goes as a pair, when the two words take the
  // same half of their beats and the beats lie two banks apart (beat b of a slot lies in bank
  // b + b / 4, plus the slot, mod 4), as those of a strided 64-byte WRITE do. The first word
  // then sits in its own half of the data and the second in the other half, which is where
  // the PLB stores it, since of two banks two apart one stores its beats with the halves
  // exchanged. Any other item that closes two beats is taken in two cycles.
  logic                 accumulator_valid;
  logic [3:0]           accumulator_beat;
  logic [1:0]           accumulator_halves;
  logic [BEAT_BITS-1:0] accumulator_data;
  logic                 word0_done;
  logic                 step_valid;
  logic [3:0]           step_beat;
  logic [1:0]           step_halves;
  logic [BEAT_BITS-1:0] step_data;
  logic                 after0_valid;
  logic [3:0]           after0_beat;
  logic [1:0]           after0_halves;
  logic [BEAT_BITS-1:0] after0_data;
  logic                 emit;
  logic                 emit_twice;
  logic                 emit_pair;
  logic                 pair_allowed;
  logic [3:0]           pair_beat;
  logic [3:0]           emit_beat;
  logic [1:0]           emit_halves;
  logic [BEAT_BITS-1:0] emit_data;
  logic                 word0_active;
  logic                 word1_active;
  logic                 output_free;
  logic [SLOT_BITS-1:0] context_slot;
  logic                 context_fresh;

  assign word0_active = head_halves[0] & ~word0_done;
  assign word1_active = head_halves[1];
  assign output_free  = ~plb_write_valid | plb_write_ready;
  assign context_slot  = (state == REQUEST_DECIDE) ? chosen_slot : write_slot;
  assign context_fresh = (state == REQUEST_DECIDE) ? ~hit_any_q : write_fresh;
  assign pair_allowed  = context_fresh & ~accumulator_valid
                         & (head_index0[0] == head_index1[0])
                         & (2'(head_index1[2:1] + head_index1[4:3] - head_index0[2:1] - head_index0[4:3]) == 2'd2);

  always_comb begin
    step_valid  = accumulator_valid;
    step_beat   = accumulator_beat;
    step_halves = accumulator_halves;
    step_data   = accumulator_data;
    emit        = 1'b0;
    emit_twice  = 1'b0;
    emit_pair   = 1'b0;
    pair_beat   = '0;
    emit_beat   = '0;
    emit_halves = '0;
    emit_data   = '0;

    if (word0_active) begin
      if (!step_valid) begin
        step_beat   = head_index0[4:1];
        step_halves = 2'b00;
      end
      step_valid = 1'b1;
      step_halves[head_index0[0]] = 1'b1;
      if (head_index0[0]) step_data[143:72] = head_word[71:0];
      else step_data[71:0] = head_word[71:0];
      if (step_halves == request_mask[{step_beat, 1'b0} +: 2] || (head_last && !word1_active)) begin
        emit        = 1'b1;
        emit_beat   = step_beat;
        emit_halves = step_halves;
        emit_data   = step_data;
        step_valid  = 1'b0;
      end
    end

    after0_valid  = step_valid;
    after0_beat   = step_beat;
    after0_halves = step_halves;
    after0_data   = step_data;

    if (word1_active) begin
      if (!step_valid) begin
        step_beat   = head_index1[4:1];
        step_halves = 2'b00;
      end
      step_valid = 1'b1;
      step_halves[head_index1[0]] = 1'b1;
      if (head_index1[0]) step_data[143:72] = head_word[143:72];
      else step_data[71:0] = head_word[143:72];
      if (step_halves == request_mask[{step_beat, 1'b0} +: 2] || head_last) begin
        if (emit && pair_allowed) begin
          emit_pair  = 1'b1;
          pair_beat  = step_beat;
          emit_data  = head_index0[0] ? {head_word[71:0], head_word[143:72]} : head_word;
          step_valid = 1'b0;
        end else if (emit) begin
          emit_twice = 1'b1;
        end else begin
          emit        = 1'b1;
          emit_beat   = step_beat;
          emit_halves = step_halves;
          emit_data   = step_data;
          step_valid  = 1'b0;
        end
      end
    end
  end

  assign consume      = ((state == REQUEST_DATA) | ((state == REQUEST_DECIDE) & (request_op == OP_WRITE) & write_go))
                        & head_data & output_free & (~head_last | ~completion_full);
  assign consume_pop  = consume & ~emit_twice;
  assign consume_last = head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_valid <= 1'b0;
      word0_done        <= 1'b0;
    end else if (consume) begin
      accumulator_valid <= emit_twice ? after0_valid : step_valid;
      word0_done        <= emit_twice;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      accumulator_beat   <= emit_twice ? after0_beat : step_beat;
      accumulator_halves <= emit_twice ? after0_halves : step_halves;
      accumulator_data   <= emit_twice ? after0_data : step_data;
    end
  end

  // PLB WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) plb_write_valid <= 1'b0;
    else if (consume && emit) plb_write_valid <= 1'b1;
    else if (plb_write_ready) plb_write_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (consume && emit) begin
      plb_write_slot   <= context_slot;
      plb_write_beat   <= emit_beat;
      plb_write_line   <= request_line;
      plb_write_epoch  <= open_epoch;
      plb_write_halves <= emit_halves;
      plb_write_pair   <= emit_pair;
      plb_write_pair_beat <= pair_beat;
      plb_write_fresh  <= context_fresh;
      plb_write_data   <= emit_data;
      plb_write_last   <= head_last & ~emit_twice;
    end
  end

  // WRITE COMPLETION
  // A WRITE is answered, and its mask bits go to the table, once its last beat is in the
  // PLB. The PLB finishes beats in order, so completions pair with records in order.
  logic [RECORD_BITS-1:0] record_head;
  logic [1:0]             records_done;
  logic                   record_ready;
  logic [9:0]             record_line;
  logic [31:0]            record_mask;
  logic [SLOT_BITS-1:0]   record_slot;
  logic [7:0]             record_tag;
  logic                   completion_dispatch_ok;

  smu_xbar_fifo #(
    .WIDTH (RECORD_BITS),
    .DEPTH (2)
  ) u_completion (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (consume_pop & consume_last),
    .push_data ({request_line, request_mask, context_slot, request_tag}),
    .pop       (completion_fire),
    .head_data (record_head),
    .empty     (completion_empty),
    .full      (completion_full)
  );

  assign {record_line, record_mask, record_slot, record_tag} = record_head;
  assign record_ready           = ~completion_empty & (records_done != 2'd0);
  assign completion_dispatch_ok = credit_any[record_line[2:0]];
  assign completion_fire        = record_ready & completion_dispatch_ok & response_ready & ~sequencer_response;

  // Records are taken in request order, so the silent ones lead the queue
  // and a count of them is enough.
  logic [1:0] records_held;
  logic [1:0] records_silent;
  logic [1:0] silent_base;
  logic       record_silent;

  assign records_held  = completion_full ? 2'd2 : (completion_empty ? 2'd0 : 2'd1);
  assign record_silent = records_silent != '0;
  assign silent_base   = host_reset ? records_held : records_silent;

  always_ff @(posedge clk) begin
    if (!rst_n) records_silent <= '0;
    else records_silent <= silent_base - 2'(completion_fire && silent_base != '0)
                           + 2'(consume_pop && consume_last && (request_silent || host_reset));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) records_done <= '0;
    else if (plb_write_done_last && !completion_fire) records_done <= records_done + 2'd1;
    else if (completion_fire && !plb_write_done_last) records_done <= records_done - 2'd1;
  end

  // COMMIT SEQUENCER
  // COMMIT closes the open transaction at once, and a second COMMIT waits for the first to
  // finish, so a slot is either open or closing. The closing lines are sent one by one to
  // lanes whose stage has room for two items, so a host READ always finds one free.
  commit_state_t          commit_state;
  logic [3:0]             closing_epoch;
  logic [7:0]             commit_tag;
  logic [9:0]             commit_line;
  logic                   commit_error;
  logic [PLB_SLOTS-1:0]   commit_pending;
  logic [PLB_SLOTS-1:0]   commit_candidates;
  logic [PLB_SLOTS-1:0]   commit_clear;
  logic                   pick_valid;
  logic [SLOT_BITS-1:0]   pick_slot;
  logic                   pick_valid_q;
  logic [SLOT_BITS-1:0]   pick_slot_q;
  logic [6:0]             lines_sent;
  logic [6:0]             lines_retired;
  logic                   sequencer_want;
  logic                   sequencer_dispatch;
  logic                   retire_event;
  logic                   retire_error;
  logic                   retired;             // retire_event, one cycle later
  logic                   retired_error;
  logic [3:0]             swap_settle;         // core cycles until the last retire's table write is done
  logic                   commit_silent;

  assign commit_active      = commit_state != COMMIT_IDLE;
  assign dir_owner_slot     = pick_slot_q;
  assign sequencer_want     = (commit_state == COMMIT_RUN) & pick_valid_q & commit_pending[pick_slot_q]
                              & credit_full[dir_owner_line[2:0]];
  assign sequencer_response = (commit_state == COMMIT_RUN) & (commit_pending == '0)
                              & (lines_retired == lines_sent) & (swap_settle == '0) & response_ready;
  assign commit_clear       = sequencer_dispatch ? (PLB_SLOTS'(1) << pick_slot_q) : '0;

  // The pick does not see the dispatch of the cycle before, so a line just sent can be
  // picked once more and is then passed over. Picks are a cycle apart at worst.
  always_comb begin
    for (int slot = 0; slot < PLB_SLOTS; slot++) begin
      commit_candidates[slot] = commit_pending[slot] & credit_full[dir_owner_lane[slot]];
    end
    pick_valid = |commit_candidates;
    pick_slot  = '0;
    for (int slot = PLB_SLOTS - 1; slot >= 0; slot--) begin
      if (commit_candidates[slot]) pick_slot = SLOT_BITS'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state  <= COMMIT_IDLE;
      open_epoch    <= '0;
      pick_valid_q  <= 1'b0;
      lines_sent    <= '0;
      lines_retired <= '0;
      commit_error  <= 1'b0;
    end else begin
      pick_valid_q <= (commit_state == COMMIT_RUN) & pick_valid;
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_start) begin
            commit_state  <= COMMIT_RUN;
            open_epoch    <= open_epoch + 4'd1;
            lines_sent    <= '0;
            lines_retired <= '0;
            commit_error  <= 1'b0;
          end
        end
        default: begin
          if (sequencer_response) commit_state <= COMMIT_IDLE;
          if (sequencer_dispatch) lines_sent <= lines_sent + 7'd1;
          if (retired) lines_retired <= lines_retired + 7'd1;
          if (retired && retired_error) commit_error <= 1'b1;
        end
      endcase
    end
  end

  // RETIRE TABLE WRITES
  // A stage queues a retire's table write (mask and slot cleared, pointers
  // swapped for a flip) when it takes the retire from its lane, before the
  // event reaches the centre, and its two-entry queue drains one entry per
  // clk_host edge. The commit response therefore waits three host periods
  // after the last retire is counted, so that a core reset right after the
  // response cannot lose a pointer swap.
  always_ff @(posedge clk) begin
    if (!rst_n) swap_settle <= '0;
    else if (retired) swap_settle <= 4'd12;
    else if (swap_settle != '0) swap_settle <= swap_settle - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (commit_start) commit_silent <= request_silent | host_reset;
    else commit_silent <= commit_silent | host_reset;
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      closing_epoch <= open_epoch;
      commit_tag    <= request_tag;
      commit_line   <= request_line;
    end
    pick_slot_q <= pick_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= '0;
    end else if (commit_start) begin
      commit_pending <= dir_valid & dir_open;
    end else begin
      commit_pending <= commit_pending & ~commit_clear;
    end
  end

  // DISPATCH TO THE STAGES
  logic                 dispatch_valid;
  logic [2:0]           dispatch_lane;
  logic [2:0]           dispatch_kind;
  logic [6:0]           dispatch_index;
  logic [SLOT_BITS-1:0] dispatch_slot;
  logic [3:0]           read_epoch;
  logic                 dispatch_flag;
  logic [31:0]          dispatch_value;

  assign sequencer_dispatch = sequencer_want & ~completion_fire & ~decide_dispatch;

  // Items carry the READ tag and the epoch in value[7:0] and value[11:8].
  assign read_epoch = (hit_any_q && !hit_open_q) ? closing_epoch : open_epoch;

  always_comb begin
    dispatch_valid = 1'b1;
    if (completion_fire) begin
      dispatch_lane  = record_line[2:0];
      dispatch_kind  = ITEM_TABLE_WRITE;
      dispatch_index = record_line[9:3];
      dispatch_slot  = record_slot;
      dispatch_flag  = 1'b0;
      dispatch_value = record_mask;
    end else if (decide_dispatch) begin
      dispatch_lane  = request_line[2:0];
      dispatch_kind  = decide_kind;
      dispatch_index = request_line[9:3];
      dispatch_slot  = hit_slot_q;
      dispatch_flag  = (request_op == OP_READ) ? hit_any_q : (request_address == CFG_SHADOW_POINTER);
      dispatch_value = (decide_kind == ITEM_POINTER_WRITE) ? 32'(head_word[PTR_BITS-1:0])
                                                           : {20'd0, read_epoch, request_tag};
    end else begin
      dispatch_valid = sequencer_dispatch;
      dispatch_lane  = dir_owner_line[2:0];
      dispatch_kind  = ITEM_COMMIT;
      dispatch_index = dir_owner_line[9:3];
      dispatch_slot  = pick_slot_q;
      dispatch_flag  = 1'b0;
      dispatch_value = {20'd0, closing_epoch, 8'd0};
    end
  end

  logic [LANES-1:0] credit_taken;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_taken
    assign credit_taken[lane] = dispatch_valid & (dispatch_lane == 3'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {LANES{2'(STAGE_CREDITS)}};
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (credit_taken[lane] && !credit_return_centre[lane]) credits[lane] <= credits[lane] - 2'd1;
        else if (credit_return_centre[lane] && !credit_taken[lane]) credits[lane] <= credits[lane] + 2'd1;
      end
    end
  end

  // Two registers carry items to each side and two carry credits back, one per 250 um.
  logic [1:0]                 side_valid_near;
  logic [1:0]                 side_valid_far;
  logic [2:0]                 near_lane;
  logic [2:0]                 near_kind;
  logic [6:0]                 near_index;
  logic [SLOT_BITS-1:0]       near_slot;
  logic                       near_flag;
  logic [31:0]                near_value;
  logic [1:0][2:0]            far_lane;
  logic [1:0][2:0]            far_kind;
  logic [1:0][6:0]            far_index;
  logic [1:0][SLOT_BITS-1:0]  far_slot;
  logic [1:0]                 far_flag;
  logic [1:0][31:0]           far_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid_near      <= '0;
      side_valid_far       <= '0;
      credit_return_mid    <= '0;
      credit_return_centre <= '0;
    end else begin
      side_valid_near[0]   <= dispatch_valid & ~dispatch_lane[2];
      side_valid_near[1]   <= dispatch_valid & dispatch_lane[2];
      side_valid_far       <= side_valid_near;
      credit_return_mid    <= credit_return;
      credit_return_centre <= credit_return_mid;
    end
  end

  always_ff @(posedge clk) begin
    near_lane  <= dispatch_lane;
    near_kind  <= dispatch_kind;
    near_index <= dispatch_index;
    near_slot  <= dispatch_slot;
    near_flag  <= dispatch_flag;
    near_value <= dispatch_value;
    for (int side = 0; side < 2; side++) begin
      far_lane[side]  <= near_lane;
      far_kind[side]  <= near_kind;
      far_index[side] <= near_index;
      far_slot[side]  <= near_slot;
      far_flag[side]  <= near_flag;
      far_value[side] <= near_value;
    end
  end

  // STAGES AND RESPONSE CHAINS
  // Lanes 0 to 3 chain towards the centre from lane 0, lanes 4 to 7 from lane 7.
  logic [LANES-1:0]                chain_valid;
  logic [LANES-1:0]                chain_ready;
  logic [LANES-1:0][1:0]           chain_kind;
  logic [LANES-1:0]                chain_last;
  logic [LANES-1:0][1:0]           chain_halves;
  logic [LANES-1:0][BEAT_BITS-1:0] chain_word;
  logic [LANES-1:0]                inner_ready;
  logic                            left_take;
  logic                            right_take;
  logic [LANES-1:0]                retire_chain_valid;
  logic [LANES-1:0]                retire_chain_ready;
  logic [LANES-1:0][SLOT_BITS+7:0] retire_chain_event;
  logic [LANES-1:0]                retire_inner_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    localparam int SIDE  = lane / 4;
    localparam int OUTER = (lane < 4) ? lane - 1 : lane + 1;
    localparam bit EDGE  = (lane == 0) || (lane == LANES - 1);

    logic                 upstream_valid;
    logic [1:0]           upstream_kind;
    logic                 upstream_last;
    logic [1:0]           upstream_halves;
    logic [BEAT_BITS-1:0] upstream_word;
    logic                 upstream_retire_valid;
    logic [SLOT_BITS+7:0] upstream_retire_event;

    if (EDGE) begin : g_edge
      assign upstream_valid  = 1'b0;
      assign upstream_kind   = '0;
      assign upstream_last   = 1'b0;
      assign upstream_halves = '0;
      assign upstream_word   = '0;
      assign upstream_retire_valid = 1'b0;
      assign upstream_retire_event = '0;
    end else begin : g_inner
      assign upstream_valid     = chain_valid[OUTER];
      assign upstream_kind      = chain_kind[OUTER];
      assign upstream_last      = chain_last[OUTER];
      assign upstream_halves    = chain_halves[OUTER];
      assign upstream_word      = chain_word[OUTER];
      assign chain_ready[OUTER] = inner_ready[lane];
      assign upstream_retire_valid     = retire_chain_valid[OUTER];
      assign upstream_retire_event     = retire_chain_event[OUTER];
      assign retire_chain_ready[OUTER]    = retire_inner_ready[lane];
    end

    smu_xbar_stage #(
      .LANE (3'(lane))
    ) u_stage (
      .clk                 (clk),
      .rst_n               (rst_n),
      .host_enable         (host_enable),
      .sweep_running       (sweep_running),
      .item_valid          (side_valid_far[SIDE]),
      .item_lane           (far_lane[SIDE]),
      .item_kind           (far_kind[SIDE]),
      .item_index          (far_index[SIDE]),
      .item_slot           (far_slot[SIDE]),
      .item_flag           (far_flag[SIDE]),
      .item_value          (far_value[SIDE]),
      .credit_return       (credit_return[lane]),
      .table_read_enable   (table_read_enable[lane]),
      .table_read_address  (table_read_address[lane]),
      .table_read_data     (table_read_data[lane]),
      .table_write_enable  (table_write_enable[lane]),
      .table_write_address (table_write_address[lane]),
      .table_write_data    (table_write_data[lane]),
      .table_write_mask    (table_write_mask[lane]),
      .cmd_valid           (cmd_valid[lane]),
      .cmd_ready           (cmd_ready[lane]),
      .cmd_read            (cmd_read[lane]),
      .cmd_line            (cmd_line[lane]),
      .cmd_mask            (cmd_mask[lane]),
      .cmd_slot            (cmd_slot[lane]),
      .cmd_epoch           (cmd_epoch[lane]),
      .cmd_home            (cmd_home[lane]),
      .cmd_shadow          (cmd_shadow[lane]),
      .cmd_tag             (cmd_tag[lane]),
      .cmd_pin             (cmd_pin[lane]),
      .rsp_valid           (rsp_valid[lane]),
      .rsp_ready           (rsp_ready[lane]),
      .rsp_kind            (rsp_kind[lane]),
      .rsp_tag             (rsp_tag[lane]),
      .rsp_line            (rsp_line[lane]),
      .rsp_error           (rsp_error[lane]),
      .rsp_error_count     (rsp_error_count[lane]),
      .rsp_tag_error       (rsp_tag_error[lane]),
      .rsp_slot            (rsp_slot[lane]),
      .rsp_pin             (rsp_pin[lane]),
      .rsp_data            (rsp_data[lane]),
      .rsp_last            (rsp_last[lane]),
      .retire_valid        (retire_valid[lane]),
      .retire_ready        (retire_ready[lane]),
      .retire_line         (retire_line[lane]),
      .retire_slot         (retire_slot[lane]),
      .retire_flip         (retire_flip[lane]),
      .retire_home         (retire_home[lane]),
      .retire_shadow       (retire_shadow[lane]),
      .retire_error_count  (retire_error_count[lane]),
      .retire_tag_error    (retire_tag_error[lane]),
      .chain_in_valid      (upstream_valid),
      .chain_in_ready      (inner_ready[lane]),
      .chain_in_kind       (upstream_kind),
      .chain_in_last       (upstream_last),
      .chain_in_halves     (upstream_halves),
      .chain_in_word       (upstream_word),
      .chain_out_valid     (chain_valid[lane]),
      .chain_out_ready     (chain_ready[lane]),
      .chain_out_kind      (chain_kind[lane]),
      .chain_out_last      (chain_last[lane]),
      .chain_out_halves    (chain_halves[lane]),
      .chain_out_word      (chain_word[lane]),
      .retire_in_valid     (upstream_retire_valid),
      .retire_in_ready     (retire_inner_ready[lane]),
      .retire_in_event     (upstream_retire_event),
      .retire_out_valid    (retire_chain_valid[lane]),
      .retire_out_ready    (retire_chain_ready[lane]),
      .retire_out_event    (retire_chain_event[lane])
    );
  end

  logic [1:0] edge_ready_unused;
  logic [1:0] edge_retire_unused;

  assign edge_ready_unused = {inner_ready[LANES-1], inner_ready[0]};
  assign edge_retire_unused = {retire_inner_ready[LANES-1], retire_inner_ready[0]};
  assign chain_ready[3]    = left_take;
  assign chain_ready[4]    = right_take;

  // CENTRE RESPONSES
  logic                     response_valid;
  logic                     response_pop;
  logic [RESPONSE_BITS-1:0] response_item;
  logic                     response_push;
  logic [RESPONSE_BITS-1:0] response_in;
  logic [3:0]               response_op;
  logic [7:0]               response_tag;
  logic [9:0]               response_line;
  logic                     response_error;
  logic                     response_refused;
  logic                     response_has_value;
  logic [63:0]              response_value;

  assign response_push = (sequencer_response & ~commit_silent) | (completion_fire & ~record_silent)
                         | (decide_response & ~request_silent);

  always_comb begin
    if (sequencer_response) response_in = {OP_COMMIT, commit_tag, commit_line, commit_error, 1'b0, 1'b0, 64'd0};
    else if (completion_fire) response_in = {OP_WRITE, record_tag, record_line, 1'b0, 1'b0, 1'b0, 64'd0};
    else response_in = {decide_op, request_tag, request_line, decide_error, write_refuse & (request_op == OP_WRITE),
                        decide_has_value, decide_value};
  end

  // One register is enough here. It takes a new response only when empty, since centre
  // responses come at most one per request.
  assign response_ready = ~response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) response_valid <= 1'b0;
    else if (response_push) response_valid <= 1'b1;
    else if (response_pop) response_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (response_push) response_item <= response_in;
  end

  assign {response_op, response_tag, response_line, response_error, response_refused, response_has_value,
          response_value} = response_item;

  // CENTRE MERGE
  // A packet from one source runs to its last item. Retire events arrive on chains of their
  // own and never use host egress. One is taken per cycle, the two sides in turn.
  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_CENTRE,
    SOURCE_LEFT,
    SOURCE_RIGHT
  } source_t;

  source_t              lock_source;
  source_t              source;
  logic                 prefer_right;
  logic                 left_packet;
  logic                 right_packet;
  logic                 egress_ready;
  logic                 egress_push;
  logic [HTX_BITS-1:0]  egress_item;
  logic                 egress_last;
  logic                 header_event;
  logic                 retire_from_left;
  logic                 retire_prefer_right;
  logic [BEAT_BITS-1:0] event_word;
  logic                 taken_tag_error;
  logic [5:0]           taken_count;
  logic [SLOT_BITS-1:0] taken_slot;
  logic                 chain_source;
  logic                 chain_pop;
  logic                 discard;
  logic                 lock_discard;

  assign left_packet  = chain_valid[3];
  assign right_packet = chain_valid[4];

  always_comb begin
    source = SOURCE_NONE;
    case (lock_source)
      SOURCE_LEFT:  if (left_packet) source = SOURCE_LEFT;
      SOURCE_RIGHT: if (right_packet) source = SOURCE_RIGHT;
      default: begin
        if (response_valid) source = SOURCE_CENTRE;
        else if (left_packet && (!right_packet || !prefer_right)) source = SOURCE_LEFT;
        else if (right_packet) source = SOURCE_RIGHT;
      end
    endcase
  end

  always_comb begin
    case (source)
      SOURCE_LEFT: begin
        egress_last = chain_last[3];
        egress_item = {chain_halves[3], chain_last[3],
                       (chain_kind[3] == CHAIN_READ_HEADER) ? 72'd0 : chain_word[3][143:72], chain_word[3][71:0]};
      end
      SOURCE_RIGHT: begin
        egress_last = chain_last[4];
        egress_item = {chain_halves[4], chain_last[4],
                       (chain_kind[4] == CHAIN_READ_HEADER) ? 72'd0 : chain_word[4][143:72], chain_word[4][71:0]};
      end
      default: begin
        egress_last = 1'b1;
        egress_item = {response_has_value ? 2'b11 : 2'b01, 1'b1, 8'd0, response_value,
                       8'd0, 40'd0, response_refused, response_error, response_line, response_tag, response_op};
      end
    endcase
  end

  assign chain_source = (source == SOURCE_LEFT) | (source == SOURCE_RIGHT);
  assign discard      = chain_source & ((lock_source == SOURCE_NONE) ? reads_hold : lock_discard);
  assign egress_push  = (source != SOURCE_NONE) & egress_ready & ~discard;
  assign chain_pop    = chain_source & (egress_ready | discard);
  assign response_pop = egress_push & (source == SOURCE_CENTRE);
  assign header_event = chain_pop
                        & (((source == SOURCE_LEFT) & (chain_kind[3] == CHAIN_READ_HEADER))
                           | ((source == SOURCE_RIGHT) & (chain_kind[4] == CHAIN_READ_HEADER)));
  assign event_word   = (source == SOURCE_RIGHT) ? chain_word[4] : chain_word[3];

  assign retire_event     = ~header_event & (retire_chain_valid[3] | retire_chain_valid[4]);
  assign retire_from_left = retire_chain_valid[3] & (~retire_chain_valid[4] | ~retire_prefer_right);
  assign {retire_error, taken_tag_error, taken_count, taken_slot} = retire_from_left ? retire_chain_event[3]
                                                                                     : retire_chain_event[4];

  assign retire_chain_ready[3] = retire_event & retire_from_left;
  assign retire_chain_ready[4] = retire_event & ~retire_from_left;
  assign left_take       = chain_pop & (source == SOURCE_LEFT);
  assign right_take      = chain_pop & (source == SOURCE_RIGHT);

  always_ff @(posedge clk) begin
    if (!rst_n) retire_prefer_right <= 1'b0;
    else if (retire_event) retire_prefer_right <= retire_from_left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_source  <= SOURCE_NONE;
      prefer_right <= 1'b0;
    end else if (chain_pop) begin
      lock_source <= egress_last ? SOURCE_NONE : source;
      if (lock_source == SOURCE_NONE) prefer_right <= source == SOURCE_LEFT;
    end
  end

  // OWED CHAIN RESPONSES
  // Lanes may answer READs out of order, so after a host reset every chain
  // response is dropped until those owed at the reset have all come, and no
  // READ or pointer read is sent meanwhile. A later reset only lengthens the
  // wait, so no count of resets can wrap.
  // The count lags its events by a cycle to keep the dispatch decision off
  // its adder. A host reset lasts far longer, and while the flag is up no
  // new response can enter a chain, so the lag loses nothing.
  logic [8:0] reads_owed;
  logic [8:0] reads_owed_next;
  logic       reads_sent;
  logic       reads_started;
  logic       reads_flag;

  assign reads_owed_next = reads_owed + 9'(reads_sent) - 9'(reads_started);
  assign reads_hold      = reads_flag | host_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_sent    <= 1'b0;
      reads_started <= 1'b0;
      reads_owed    <= '0;
      reads_flag    <= 1'b0;
    end else begin
      reads_sent    <= decide_dispatch & ((decide_kind == ITEM_READ) | (decide_kind == ITEM_POINTER_READ));
      reads_started <= chain_pop & (lock_source == SOURCE_NONE);
      reads_owed    <= reads_owed_next;
      reads_flag    <= reads_hold & (reads_owed_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (chain_pop && lock_source == SOURCE_NONE) lock_discard <= reads_hold;
  end

  // EVENTS
  // Unpins, releases and counts take effect a cycle after the item leaves the chain. The
  // delay only keeps a slot pinned or owned for one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_unpin_valid   <= 1'b0;
      dir_release_valid <= 1'b0;
      cfg_error_valid   <= 1'b0;
      retired           <= 1'b0;
    end else begin
      dir_unpin_valid   <= header_event & event_word[EVENT_PIN_BIT];
      dir_release_valid <= retire_event;
      cfg_error_valid   <= header_event | retire_event;
      retired           <= retire_event;
    end
  end

  always_ff @(posedge clk) begin
    dir_unpin_slot   <= event_word[EVENT_SLOT_LSB +: SLOT_BITS];
    dir_release_slot <= taken_slot;
    cfg_error_count  <= header_event ? event_word[EVENT_COUNT_LSB +: 6] : taken_count;
    cfg_error_tag    <= header_event ? event_word[EVENT_TAG_BIT] : taken_tag_error;
    retired_error    <= retire_error;
  end

  // HOST EGRESS
  smu_xbar_skid #(
    .WIDTH (HTX_BITS)
  ) u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (egress_push),
    .in_ready  (egress_ready),
    .in_data   (egress_item),
    .out_valid (htx_valid),
    .out_ready (htx_ready),
    .out_data  ({htx_word_valid, htx_last, htx_word})
  );

endmodule
