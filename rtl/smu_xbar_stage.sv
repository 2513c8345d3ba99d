// Crossbar stage above one lane: table lookups with pending-write forwarding, lane commands and one link of the response and retire chains.
module smu_xbar_stage
  import smu_pkg::*;
#(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 host_enable,        // phase counter copy
  input  logic                 sweep_running,

  // items from the centre
  input  logic                 item_valid,
  input  logic [2:0]           item_lane,
  input  logic [2:0]           item_kind,
  input  logic [6:0]           item_index,
  input  logic [SLOT_BITS-1:0] item_slot,
  input  logic                 item_flag,
  input  logic [31:0]          item_value,       // READ and COMMIT: epoch in [11:8], tag in [7:0]
  output logic                 credit_return,

  // table bank of this lane
  output logic                 table_read_enable,
  output logic [6:0]           table_read_address,
  input  logic [63:0]          table_read_data,
  output logic                 table_write_enable,
  output logic [6:0]           table_write_address,
  output logic [63:0]          table_write_data,
  output logic [63:0]          table_write_mask,

  // lane commands
  output logic                 cmd_valid,
  input  logic                 cmd_ready,
  output logic                 cmd_read,
  output logic [9:0]           cmd_line,
  output logic [31:0]          cmd_mask,
  output logic [SLOT_BITS-1:0] cmd_slot,
  output logic [3:0]           cmd_epoch,
  output logic [PTR_BITS-1:0]  cmd_home,
  output logic [PTR_BITS-1:0]  cmd_shadow,
  output logic [7:0]           cmd_tag,
  output logic                 cmd_pin,

  // lane responses
  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic                 rsp_kind,
  input  logic [7:0]           rsp_tag,
  input  logic [9:0]           rsp_line,
  input  logic                 rsp_error,
  input  logic [5:0]           rsp_error_count,
  input  logic                 rsp_tag_error,
  input  logic [SLOT_BITS-1:0] rsp_slot,
  input  logic                 rsp_pin,
  input  logic [BEAT_BITS-1:0] rsp_data,
  input  logic                 rsp_last,

  // lane retires
  input  logic                 retire_valid,
  output logic                 retire_ready,
  input  logic [9:0]           retire_line,
  input  logic [SLOT_BITS-1:0] retire_slot,
  input  logic                 retire_flip,
  input  logic [PTR_BITS-1:0]  retire_home,
  input  logic [PTR_BITS-1:0]  retire_shadow,
  input  logic [5:0]           retire_error_count,
  input  logic                 retire_tag_error,

  // response chain, from the outer neighbour and towards the centre
  input  logic                 chain_in_valid,
  output logic                 chain_in_ready,
  input  logic [1:0]           chain_in_kind,
  input  logic                 chain_in_last,
  input  logic [1:0]           chain_in_halves,
  input  logic [BEAT_BITS-1:0] chain_in_word,
  output logic                 chain_out_valid,
  input  logic                 chain_out_ready,
  output logic [1:0]           chain_out_kind,
  output logic                 chain_out_last,
  output logic [1:0]           chain_out_halves,
  output logic [BEAT_BITS-1:0] chain_out_word,

  // retire events, from the outer neighbour and towards the centre: {error, tag error, count, slot}
  input  logic                 retire_in_valid,
  output logic                 retire_in_ready,
  input  logic [SLOT_BITS+7:0] retire_in_event,
  output logic                 retire_out_valid,
  input  logic                 retire_out_ready,
  output logic [SLOT_BITS+7:0] retire_out_event
);

  // ITEM AND CHAIN CODES
  localparam logic [2:0] ITEM_TABLE_WRITE   = 3'd1;
  localparam logic [2:0] ITEM_POINTER_WRITE = 3'd2;
  localparam logic [2:0] ITEM_READ          = 3'd3;
  localparam logic [2:0] ITEM_COMMIT        = 3'd4;
  localparam logic [2:0] ITEM_POINTER_READ  = 3'd5;

  localparam logic [1:0] CHAIN_RESPONSE    = 2'd0;
  localparam logic [1:0] CHAIN_READ_HEADER = 2'd1;

  localparam logic RSP_READ_HEADER = 1'b0;

  localparam logic [1:0] PENDING_MASK    = 2'd0;
  localparam logic [1:0] PENDING_POINTER = 2'd1;
  localparam logic [1:0] PENDING_RETIRE  = 2'd2;

  localparam int ITEM_BITS     = 3 + 7 + SLOT_BITS + 1 + 32;
  localparam int PAYLOAD_BITS  = 38;
  localparam int PENDING_DEPTH = 2;
  localparam int CHAIN_BITS    = 2 + 1 + 2 + BEAT_BITS;

  localparam logic [1:0] LOCK_NONE     = 2'd0;
  localparam logic [1:0] LOCK_LOCAL    = 2'd1;
  localparam logic [1:0] LOCK_UPSTREAM = 2'd2;

  logic host_edge_next;                  // the next clk_core edge is a clk_host edge

  always_ff @(posedge clk) begin
    host_edge_next <= host_enable;
  end

  // ITEM QUEUE
  // The centre sends only against credits, so the queue never refuses an item.
  logic                 queue_ready;
  logic                 head_valid;
  logic [ITEM_BITS-1:0] head_item;
  logic                 head_pop;
  logic [2:0]           head_kind;
  logic [6:0]           head_index;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_flag;
  logic [31:0]          head_value;

  smu_xbar_skid #(
    .WIDTH (ITEM_BITS)
  ) u_items (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (item_valid & (item_lane == LANE) & queue_ready),
    .in_ready   (queue_ready),
    .in_data    ({item_kind, item_index, item_slot, item_flag, item_value}),
    .out_valid  (head_valid),
    .out_ready  (head_pop),
    .out_data   (head_item)
  );

  assign {head_kind, head_index, head_slot, head_flag, head_value} = head_item;

  logic head_table;
  logic head_lookup;

  assign head_table  = head_valid & ((head_kind == ITEM_TABLE_WRITE) | (head_kind == ITEM_POINTER_WRITE));
  assign head_lookup = head_valid & ((head_kind == ITEM_READ) | (head_kind == ITEM_COMMIT)
                                     | (head_kind == ITEM_POINTER_READ));

  // PENDING TABLE WRITES
  // Writes wait here for the clk_host port. An entry leaves one core cycle after the host
  // edge that wrote it, so a lookup always finds it either in the bank or in this queue.
  logic [PENDING_DEPTH-1:0]                   pending_valid;
  logic [PENDING_DEPTH-1:0][1:0]              pending_kind;
  logic [PENDING_DEPTH-1:0][6:0]              pending_index;
  logic [PENDING_DEPTH-1:0][PAYLOAD_BITS-1:0] pending_payload;
  logic [PENDING_DEPTH-1:0][63:0]             pending_data;
  logic [PENDING_DEPTH-1:0][63:0]             pending_mask;
  logic [PENDING_DEPTH-1:0]                   next_valid;
  logic [PENDING_DEPTH-1:0][1:0]              next_kind;
  logic [PENDING_DEPTH-1:0][6:0]              next_index;
  logic [PENDING_DEPTH-1:0][PAYLOAD_BITS-1:0] next_payload;
  logic                                       pending_space;
  logic                                       pending_written;
  logic                                       retire_push;
  logic                                       retire_seen;         // a retire waits for the retire path
  logic                                       table_push;
  logic                                       push;
  logic [1:0]                                 push_kind;
  logic [6:0]                                 push_index;
  logic [PAYLOAD_BITS-1:0]                    push_payload;

  assign pending_space = ~pending_valid[PENDING_DEPTH-1];
  assign table_push    = head_table & pending_space & ~retire_push & ~retire_seen;
  assign push          = retire_push | table_push;

  always_comb begin
    if (retire_push) begin
      push_kind    = PENDING_RETIRE;
      push_index   = retire_line[9:3];
      push_payload = PAYLOAD_BITS'({retire_flip, retire_shadow, retire_home});
    end else if (head_kind == ITEM_TABLE_WRITE) begin
      push_kind    = PENDING_MASK;
      push_index   = head_index;
      push_payload = {head_slot, head_value};
    end else begin
      push_kind    = PENDING_POINTER;
      push_index   = head_index;
      push_payload = PAYLOAD_BITS'({head_flag, head_value[PTR_BITS-1:0]});
    end
  end

  always_comb begin
    next_valid   = pending_valid;
    next_kind    = pending_kind;
    next_index   = pending_index;
    next_payload = pending_payload;
    if (pending_written) begin
      for (int entry = 0; entry < PENDING_DEPTH - 1; entry++) begin
        next_valid[entry]   = pending_valid[entry + 1];
        next_kind[entry]    = pending_kind[entry + 1];
        next_index[entry]   = pending_index[entry + 1];
        next_payload[entry] = pending_payload[entry + 1];
      end
      next_valid[PENDING_DEPTH-1] = 1'b0;
    end
    if (push) begin
      for (int entry = PENDING_DEPTH - 1; entry >= 0; entry--) begin
        if (!next_valid[entry] && (entry == 0 || next_valid[entry - 1])) begin
          next_valid[entry]   = 1'b1;
          next_kind[entry]    = push_kind;
          next_index[entry]   = push_index;
          next_payload[entry] = push_payload;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid   <= '0;
      pending_written <= 1'b0;
    end else begin
      pending_valid   <= next_valid;
      pending_written <= host_edge_next & pending_valid[0] & ~sweep_running;
    end
  end

  always_ff @(posedge clk) begin
    pending_kind    <= next_kind;
    pending_index   <= next_index;
    pending_payload <= next_payload;
  end

  // entry fields: mask [31:0], slot [37:32], home [50:38], shadow [63:51]
  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : g_decode
    logic [PAYLOAD_BITS-1:0] payload;

    assign payload = pending_payload[entry];

    always_comb begin
      case (pending_kind[entry])
        PENDING_MASK: begin
          pending_data[entry] = {26'd0, payload[37:32], 32'hffff_ffff};
          pending_mask[entry] = {26'd0, 6'h3f, payload[31:0]};
        end
        PENDING_POINTER: begin
          pending_data[entry] = {payload[12:0], payload[12:0], 38'd0};
          pending_mask[entry] = payload[13] ? {13'h1fff, 51'd0} : {13'd0, 13'h1fff, 38'd0};
        end
        default: begin
          pending_data[entry] = {payload[25:0], 38'd0};
          pending_mask[entry] = {{26{payload[26]}}, 38'h3f_ffff_ffff};
        end
      endcase
    end
  end

  assign table_write_enable  = pending_valid[0];
  assign table_write_address = pending_index[0];
  assign table_write_data    = pending_data[0];
  assign table_write_mask    = pending_mask[0];

  // LOOKUP
  logic        lookup_wait;
  logic        lookup_issue;
  logic        entry_leaving;
  logic        command_valid;
  logic        result_valid;
  logic [63:0] forwarded;
  logic        result_take;

  assign entry_leaving = (command_valid & cmd_ready) | result_take;
  assign lookup_issue  = head_lookup & ~lookup_wait & ((~command_valid & ~result_valid) | entry_leaving);
  assign head_pop      = table_push | lookup_wait;
  assign credit_return = head_pop;

  assign table_read_enable  = lookup_issue;
  assign table_read_address = head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) lookup_wait <= 1'b0;
    else lookup_wait <= lookup_issue;
  end

  // Pending writes are applied oldest first over the bank's entry.
  always_comb begin
    forwarded = table_read_data;
    for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
      if (pending_valid[entry] && pending_index[entry] == head_index) begin
        forwarded = (forwarded & ~pending_mask[entry]) | (pending_data[entry] & pending_mask[entry]);
      end
    end
  end

  // COMMAND AND RESULT REGISTER
  logic                 entry_read;
  logic                 entry_select;
  logic [6:0]           entry_index;
  logic [31:0]          entry_mask;
  logic [SLOT_BITS-1:0] entry_slot;
  logic [3:0]           entry_epoch;
  logic [PTR_BITS-1:0]  entry_home;
  logic [PTR_BITS-1:0]  entry_shadow;
  logic [7:0]           entry_tag;
  logic                 entry_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else if (lookup_wait) begin
      command_valid <= head_kind != ITEM_POINTER_READ;
      result_valid  <= head_kind == ITEM_POINTER_READ;
    end else if (entry_leaving) begin
      command_valid <= 1'b0;
      result_valid  <= 1'b0;
    end
  end

  // A pinned READ keeps the slot that the centre pinned, even when the line retired since,
  // so that the lane hands that slot back for unpinning.
  always_ff @(posedge clk) begin
    if (lookup_wait) begin
      entry_read   <= head_kind == ITEM_READ;
      entry_select <= head_flag;
      entry_index  <= head_index;
      entry_mask   <= forwarded[ENTRY_MASK_LSB +: 32];
      entry_slot   <= (head_kind == ITEM_READ && !head_flag) ? forwarded[ENTRY_SLOT_LSB +: SLOT_BITS] : head_slot;
      entry_epoch  <= head_value[11:8];
      entry_home   <= forwarded[ENTRY_HOME_LSB +: PTR_BITS];
      entry_shadow <= forwarded[ENTRY_SHADOW_LSB +: PTR_BITS];
      entry_tag    <= head_value[7:0];
      entry_pin    <= (head_kind == ITEM_READ) & head_flag;
    end
  end

  assign cmd_valid  = command_valid;
  assign cmd_read   = entry_read;
  assign cmd_line   = {entry_index, LANE};
  assign cmd_mask   = entry_mask;
  assign cmd_slot   = entry_slot;
  assign cmd_epoch  = entry_epoch;
  assign cmd_home   = entry_home;
  assign cmd_shadow = entry_shadow;
  assign cmd_tag    = entry_tag;
  assign cmd_pin    = entry_pin;

  // RESPONSE CHAIN
  // The local lane and a pointer read result go ahead of the outer stages, and a READ
  // response holds the chain from its header to its last beat.
  logic [1:0]            lock;
  logic                  chain_ready;
  logic                  chain_ok;
  logic                  local_fire;
  logic                  upstream_fire;
  logic [CHAIN_BITS-1:0] local_item;
  logic [CHAIN_BITS-1:0] result_item;
  logic [CHAIN_BITS-1:0] chain_item;
  logic [71:0]           local_header;
  logic [71:0]           event_fields;
  logic [71:0]           result_header;
  logic [71:0]           result_value;
  logic                  local_last;

  assign local_header  = {8'd0, 40'd0, 1'b0, rsp_error | rsp_tag_error, rsp_line, rsp_tag, OP_READ};
  assign event_fields  = {43'd0, rsp_error | rsp_tag_error, rsp_line, 4'd0, rsp_tag_error,
                          rsp_error_count, rsp_pin, rsp_slot};
  assign result_header = {8'd0, 40'd0, 1'b0, 1'b0, entry_index, LANE, entry_tag, OP_CFG_READ};
  assign result_value  = {8'd0, 51'd0, entry_select ? entry_shadow : entry_home};

  always_comb begin
    case (rsp_kind)
      RSP_READ_HEADER: begin
        local_item = {CHAIN_READ_HEADER, 1'b0, 2'b01, event_fields, local_header};
        local_last = 1'b0;
      end
      default: begin
        local_item = {CHAIN_RESPONSE, rsp_last, 2'b11, rsp_data};
        local_last = rsp_last;
      end
    endcase
  end

  assign result_item = {CHAIN_RESPONSE, 1'b1, 2'b11, result_value, result_header};

  assign chain_ok       = chain_ready & ((lock == LOCK_LOCAL) | ((lock == LOCK_NONE) & ~result_valid));
  assign local_fire     = rsp_valid & rsp_ready;
  assign chain_in_ready = chain_ready
                          & ((lock == LOCK_UPSTREAM) | ((lock == LOCK_NONE) & ~result_valid & ~rsp_valid));
  assign upstream_fire  = chain_in_valid & chain_in_ready;
  assign result_take    = chain_ready & (lock == LOCK_NONE) & result_valid;

  always_comb begin
    if (result_take) chain_item = result_item;
    else if (local_fire) chain_item = local_item;
    else chain_item = {chain_in_kind, chain_in_last, chain_in_halves, chain_in_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) lock <= LOCK_NONE;
    else if (local_fire) lock <= local_last ? LOCK_NONE : LOCK_LOCAL;
    else if (upstream_fire) lock <= chain_in_last ? LOCK_NONE : LOCK_UPSTREAM;
  end

  smu_xbar_skid #(
    .WIDTH (CHAIN_BITS)
  ) u_chain (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (result_take | local_fire | upstream_fire),
    .in_ready   (chain_ready),
    .in_data    (chain_item),
    .out_valid  (chain_out_valid),
    .out_ready  (chain_out_ready),
    .out_data   ({chain_out_kind, chain_out_last, chain_out_halves, chain_out_word})
  );

  // RETIRE EVENTS
  // The lane's retire port feeds the pending table writes and a chain of its
  // own towards the centre, so that a retire never waits for host egress.
  // The lane's input budget needs retire_ready and rsp_ready straight from
  // registers. A retire that waited a cycle holds back the centre's table
  // writes and takes turns with upstream events, which bounds its wait.
  logic                 retire_space;
  logic                 retire_fire;
  logic                 upstream_turn;
  logic                 upstream_retire;
  logic [SLOT_BITS+7:0] local_event;

  assign rsp_ready       = chain_ok;
  assign retire_ready    = pending_space & retire_space & ~upstream_turn;
  assign retire_fire     = retire_valid & retire_ready;
  assign retire_push     = retire_fire;
  assign retire_in_ready = retire_space & ~retire_fire;
  assign upstream_retire = retire_in_valid & retire_in_ready;
  assign local_event     = {(retire_error_count != 6'd0) | retire_tag_error, retire_tag_error, retire_error_count,
                            retire_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seen   <= 1'b0;
      upstream_turn <= 1'b0;
    end else begin
      retire_seen   <= retire_valid & ~retire_ready;
      upstream_turn <= retire_in_valid & ~upstream_retire & (retire_fire | upstream_turn);
    end
  end

  smu_xbar_skid #(
    .WIDTH (SLOT_BITS + 8)
  ) u_retire (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (retire_fire | upstream_retire),
    .in_ready   (retire_space),
    .in_data    (retire_fire ? local_event : retire_in_event),
    .out_valid  (retire_out_valid),
    .out_ready  (retire_out_ready),
    .out_data   (retire_out_event)
  );

endmodule
