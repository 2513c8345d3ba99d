// Host request ingress, framed on clk_host and handed to the core as header and data items.
module smu_host_rx
  import smu_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_host,
  input  logic                 host_rst_async_n,
  input  logic                 host_rst_sync_n,
  input  logic                 core_rst_async_n,
  input  logic                 core_rst_sync_n,
  input  logic                 core_accepting,      // low in core reset and table sweep
  input  logic                 host_in_valid,
  output logic                 host_in_ready,
  input  logic [HOST_BITS-1:0] host_in_data,
  output logic                 hrx_valid,
  input  logic                 hrx_ready,
  output logic                 hrx_header,
  output logic [3:0]           hrx_op,
  output logic [TAG_BITS-1:0]  hrx_tag,
  output logic [9:0]           hrx_line,
  output logic [WORDS-1:0]     hrx_mask,
  output logic [7:0]           hrx_address,
  output logic [1:0]           hrx_word_valid,
  output logic [9:0]           hrx_word_index,
  output logic [BEAT_BITS-1:0] hrx_word,
  output logic                 hrx_last
);

  localparam int SLOTS      = HOST_BITS / CW_BITS;
  localparam int ROWS       = 5;
  localparam int ENTRIES    = ROWS * SLOTS;        // holds the longest WRITE and one more flit
  localparam int META_BITS  = 8;                   // {header, pair, last, word index}
  localparam int ENTRY_BITS = META_BITS + CW_BITS;
  localparam int META_HEADER = CW_BITS + 7;
  localparam int META_PAIR   = CW_BITS + 6;
  localparam int META_LAST   = CW_BITS + 5;
  localparam int META_INDEX  = CW_BITS;

  // Queue positions are {lap, row, column} with five rows of eight codewords.
  function automatic logic [6:0] advance(input logic [6:0] position, input logic [3:0] amount);
    logic [3:0] column_sum;
    logic [2:0] row;
    logic       lap;
    column_sum = {1'b0, position[2:0]} + amount;
    row = position[5:3] + {2'b00, column_sum[3]};
    lap = position[6];
    if (row >= 3'(ROWS)) begin
      row = row - 3'(ROWS);
      lap = ~lap;
    end
    return {lap, row, column_sum[2:0]};
  endfunction

  function automatic logic [6:0] distance(input logic [6:0] ahead, input logic [6:0] behind);
    logic [6:0] difference;
    difference = {1'b0, ahead[5:0]} - {1'b0, behind[5:0]};
    if (ahead[6] != behind[6]) difference = difference + 7'(ENTRIES);
    return difference;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [5:0] position);
    logic [ENTRIES-1:0] select;
    select = '0;
    select[position] = 1'b1;
    return select;
  endfunction

  function automatic logic [4:0] lowest_index(input logic [WORDS-1:0] mask);
    logic [4:0] index;
    index = '0;
    for (int position = WORDS - 1; position >= 0; position--) begin
      if (mask[position]) index = 5'(position);
    end
    return index;
  endfunction

  // ===================================================================
  // HOST SIDE (clk_host)
  // ===================================================================

  logic                 flit_valid;
  logic [HOST_BITS-1:0] flit_data;
  logic                 flit_accept;
  logic                 ready_q;
  logic                 flush_now;
  logic                 flush_q;
  logic                 restart_pending;   // core side, from its reset until the host side is seen running

  logic [WORDS-1:0]     rest_mask;         // WRITE words still to come
  logic                 config_pending;    // CFG_WRITE value still to come
  logic                 pair_open;         // last data codeword opened a pair

  logic [6:0]           write_position;
  logic [6:0]           commit_position;
  logic [6:0]           read_position;     // core side, read here for space

  logic [ENTRY_BITS-1:0] queue [ENTRIES];

  // FLIT REGISTER
  // The synchronous reset term also covers the first host cycle after a block
  // reset, when ready_q has not yet seen a reset edge.
  assign host_in_ready = ready_q & host_rst_async_n & host_rst_sync_n & core_rst_async_n;
  assign flit_accept   = host_in_valid & host_in_ready;

  always_ff @(posedge clk_host) begin
    if (!host_rst_sync_n) flit_valid <= 1'b0;
    else flit_valid <= flit_accept;
  end

  always_ff @(posedge clk_host) begin
    if (flit_accept) flit_data <= host_in_data;
  end

  // FRAMING
  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_header;
  logic [SLOTS-1:0] slot_pair;
  logic [SLOTS-1:0] slot_last;
  logic [4:0]       slot_index [SLOTS];
  logic [WORDS-1:0] mask_after;
  logic             config_after;
  logic             pair_after;

  always_comb begin
    logic [3:0]         opcode;
    logic [WORDS-1:0]   header_mask;
    mask_after   = rest_mask;
    config_after = config_pending;
    pair_after   = pair_open;
    for (int slot = 0; slot < SLOTS; slot++) begin
      opcode      = flit_data[slot*CW_BITS + HDR_OP_LSB +: 4];
      header_mask = flit_data[slot*CW_BITS + HDR_MASK_LSB +: WORDS];
      slot_used[slot]   = 1'b0;
      slot_header[slot] = 1'b0;
      slot_pair[slot]   = 1'b0;
      slot_last[slot]   = 1'b0;
      slot_index[slot]  = '0;
      if (config_after) begin
        slot_used[slot] = 1'b1;
        slot_last[slot] = 1'b1;
        config_after    = 1'b0;
        pair_after      = 1'b0;
      end else if (mask_after != '0) begin
        slot_used[slot]  = 1'b1;
        slot_index[slot] = lowest_index(mask_after);
        mask_after       = mask_after & (mask_after - 1'b1);
        slot_last[slot]  = mask_after == '0;
        slot_pair[slot]  = ~pair_after & (mask_after != '0);
        pair_after       = slot_pair[slot];
      end else if (opcode != OP_IDLE) begin
        slot_used[slot]   = 1'b1;
        slot_header[slot] = 1'b1;
        if (opcode == OP_WRITE) mask_after = header_mask;
        config_after    = opcode == OP_CFG_WRITE;
        slot_last[slot] = ~config_after & (opcode != OP_WRITE || header_mask == '0);
        pair_after      = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_host) begin
    if (!host_rst_sync_n) begin
      rest_mask      <= '0;
      config_pending <= 1'b0;
      pair_open      <= 1'b0;
    end else if (flit_valid) begin
      rest_mask      <= mask_after;
      config_pending <= config_after;
      pair_open      <= pair_after;
    end
  end

  // COMPACTION
  // Codewords keep their order and skip idle slots, so slot k goes to
  // column (write column + rank k) of the current or the next row.
  logic [2:0]            slot_rank [SLOTS];
  logic [3:0]            used_count;
  logic [3:0]            commit_count;
  logic [ENTRY_BITS-1:0] column_entry [SLOTS];
  logic [SLOTS-1:0]      column_write;
  logic [2:0]            column_row [SLOTS];
  logic [2:0]            next_row;

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    commit_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_rank[slot] = rank[2:0];
      if (flit_valid && slot_used[slot]) begin
        rank = rank + 4'd1;
        if (slot_last[slot]) commit_count = rank;
      end
    end
    used_count = rank;
  end

  assign next_row = (write_position[5:3] == 3'(ROWS - 1)) ? 3'd0 : write_position[5:3] + 3'd1;

  always_comb begin
    logic [2:0] offset;
    for (int column = 0; column < SLOTS; column++) begin
      offset = 3'(column) - write_position[2:0];
      column_entry[column] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_used[slot] && slot_rank[slot] == offset) begin
          column_entry[column] = column_entry[column] | {slot_header[slot], slot_pair[slot], slot_last[slot],
                                                         slot_index[slot], flit_data[slot*CW_BITS +: CW_BITS]};
        end
      end
      column_write[column] = {1'b0, offset} < used_count;
      column_row[column]   = (3'(column) >= write_position[2:0]) ? write_position[5:3] : next_row;
    end
  end

  // QUEUE STORE
  always_ff @(posedge clk_host) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < SLOTS; column++) begin
        if (column_write[column] && column_row[column] == 3'(row)) queue[row*SLOTS + column] <= column_entry[column];
      end
    end
  end

  // POSITIONS
  // A host reset drops the partial packet by returning to the commit point.
  // The positions start from zero only in a host reset that meets a core
  // restart, while the core side follows the commit point, so both stay aligned.
  // This also holds when clk_host first runs after the block reset has ended.
  assign flush_now = ~host_rst_sync_n & restart_pending;

  always_ff @(posedge clk_host) begin
    flush_q <= flush_now;
  end

  always_ff @(posedge clk_host) begin
    if (flush_now) begin
      write_position  <= '0;
      commit_position <= '0;
    end else if (!host_rst_sync_n) begin
      write_position <= commit_position;
    end else begin
      write_position <= advance(write_position, used_count);
      if (commit_count != '0) commit_position <= advance(write_position, commit_count);
    end
  end

  // BACK-PRESSURE
  // The flit now entering the register and the next one each need a full row
  // of space, counted against the read position as it stands at this edge.
  logic [6:0] write_after;
  logic [6:0] used_after;
  logic       room_for_one;
  logic       room_for_two;

  assign write_after  = advance(write_position, used_count);
  assign used_after   = distance(write_after, read_position);
  assign room_for_one = used_after <= 7'(ENTRIES - SLOTS);
  assign room_for_two = used_after <= 7'(ENTRIES - 2 * SLOTS);

  always_ff @(posedge clk_host) begin
    if (!host_rst_sync_n) ready_q <= 1'b0;
    else ready_q <= core_accepting & ~restart_pending & (flit_accept ? room_for_two : room_for_one);
  end

  // ===================================================================
  // CORE SIDE (clk_core)
  // ===================================================================

  logic [ENTRIES-1:0]    read_select;       // one-hot copy of read_position
  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic                  available;
  logic                  follow;
  logic                  load;
  logic                  item_valid;
  logic                  item_header;
  logic                  item_last;
  logic [1:0]            item_word_valid;
  logic [9:0]            item_index;
  logic [BEAT_BITS-1:0]  item_word;

  // QUEUE READ
  always_comb begin
    first_entry  = '0;
    second_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_select[entry]) begin
        first_entry  = first_entry | queue[entry];
        second_entry = second_entry | queue[(entry + 1) % ENTRIES];
      end
    end
  end

  // RESTART
  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) restart_pending <= 1'b1;
    else if (host_rst_sync_n) restart_pending <= 1'b0;
  end

  // READ POSITION
  // Committed codewords end on a packet boundary, so a pair never waits for its
  // second codeword. During a core reset the read side follows the commit point
  // and so drops every complete packet, while a partial one stays for later.
  assign available = read_position != commit_position;
  assign follow    = ~core_rst_sync_n | restart_pending | flush_q;
  assign load      = ~follow & available & (~item_valid | hrx_ready);

  always_ff @(posedge clk_core) begin
    if (follow) begin
      read_position <= commit_position;
      read_select   <= decode(commit_position[5:0]);
    end else if (load && first_entry[META_PAIR]) begin
      read_position <= advance(read_position, 4'd2);
      read_select   <= {read_select[ENTRIES-3:0], read_select[ENTRIES-1:ENTRIES-2]};
    end else if (load) begin
      read_position <= advance(read_position, 4'd1);
      read_select   <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
    end
  end

  // ITEM REGISTER
  always_ff @(posedge clk_core) begin
    if (follow) item_valid <= 1'b0;
    else if (load) item_valid <= 1'b1;
    else if (hrx_ready) item_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      item_header        <= first_entry[META_HEADER];
      item_last          <= first_entry[META_PAIR] ? second_entry[META_LAST] : first_entry[META_LAST];
      item_word_valid[0] <= ~first_entry[META_HEADER];
      item_word_valid[1] <= first_entry[META_PAIR];
      item_index[4:0]    <= first_entry[META_INDEX +: 5];
      item_index[9:5]    <= first_entry[META_PAIR] ? second_entry[META_INDEX +: 5] : 5'd0;
      item_word[71:0]    <= first_entry[CW_BITS-1:0];
      item_word[143:72]  <= first_entry[META_PAIR] ? second_entry[CW_BITS-1:0] : '0;
    end
  end

  // ITEM PORTS
  // Header fields are read straight from the header codeword.
  assign hrx_valid      = item_valid;
  assign hrx_header     = item_header;
  assign hrx_last       = item_last;
  assign hrx_word_valid = item_word_valid;
  assign hrx_word_index = item_index;
  assign hrx_word       = item_word;
  assign hrx_op         = item_word[HDR_OP_LSB +: 4];
  assign hrx_tag        = item_word[HDR_TAG_LSB +: TAG_BITS];
  assign hrx_line       = item_word[HDR_LINE_LSB +: 10];
  assign hrx_mask       = item_word[HDR_MASK_LSB +: WORDS];
  assign hrx_address    = item_word[HDR_ADDR_LSB +: 8];

  // CHECKS
  // The asynchronous reset terms also cover an unknown or random start state,
  // because they fall before the first clock edge has acted.
  queue_bounded: assert property (@(posedge clk_host)
    disable iff (host_rst_async_n !== 1'b1 || host_rst_sync_n !== 1'b1 || core_rst_async_n !== 1'b1 || core_rst_sync_n !== 1'b1)
    distance(write_position, read_position) <= 7'(ENTRIES));

  item_held: assert property (@(posedge clk_core) disable iff (core_rst_async_n !== 1'b1 || follow !== 1'b0)
    hrx_valid && !hrx_ready |=> hrx_valid && $stable(hrx_word) && $stable(hrx_last) && $stable(hrx_header));

  item_order: assert property (@(posedge clk_core) disable iff (core_rst_async_n !== 1'b1 || follow !== 1'b0)
    load && item_valid |-> first_entry[META_HEADER] == item_last);

endmodule
