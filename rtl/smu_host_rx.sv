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
  input  logic                 core_rst_host_edge_n, // core reset seen on clk_host, first stage
  input  logic                 core_rst_host_sync_n,
  input  logic                 core_accepting,      // low in the table sweep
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
  output logic                 hrx_last,
  output logic                 hrx_silent          // taken before a host reset, so never answered
);

  localparam int SLOTS      = HOST_BITS / CW_BITS;
  localparam int ROWS       = 5;                   // the longest WRITE spans five flits
  localparam int PAIRS      = SLOTS / 2;
  localparam int COUNT_BITS = 6;                   // data codewords still due, 0 to 32

  // Row numbers are {lap, row}. Codeword positions are {lap, row, column}.
  function automatic logic [3:0] row_after(input logic [3:0] row);
    if (row[2:0] == 3'(ROWS - 1)) return {~row[3], 3'd0};
    return {row[3], row[2:0] + 3'd1};
  endfunction

  function automatic logic [3:0] row_distance(input logic [3:0] ahead, input logic [3:0] behind);
    logic [3:0] difference;
    difference = {1'b0, ahead[2:0]} - {1'b0, behind[2:0]};
    if (ahead[3] != behind[3]) difference = difference + 4'(ROWS);
    return difference;
  endfunction

  function automatic logic [4:0] lowest_index(input logic [WORDS-1:0] mask);
    logic [4:0] index;
    index = '0;
    for (int position = WORDS - 1; position >= 0; position--) begin
      if (mask[position]) index = 5'(position);
    end
    return index;
  endfunction

  function automatic logic [2:0] lowest_column(input logic [SLOTS-1:0] columns);
    logic [2:0] column;
    column = '0;
    for (int position = SLOTS - 1; position >= 0; position--) begin
      if (columns[position]) column = 3'(position);
    end
    return column;
  endfunction

  function automatic logic [2:0] highest_column(input logic [SLOTS-1:0] columns);
    logic [2:0] column;
    column = '0;
    for (int position = 0; position < SLOTS; position++) begin
      if (columns[position]) column = 3'(position);
    end
    return column;
  endfunction

  function automatic logic [COUNT_BITS-1:0] ones(input logic [WORDS-1:0] mask);
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int position = 0; position < WORDS; position++) begin
      count = count + COUNT_BITS'(mask[position]);
    end
    return count;
  endfunction

  // ===================================================================
  // HOST SIDE (clk_host)
  // ===================================================================

  logic                  ready_q;
  logic                  flit_accept;
  logic                  flush_now;
  logic                  flush_q;
  logic                  restart_pending;      // core side, from its reset until the host side is seen running

  logic                  summary_valid;        // the flit taken at the last edge is framed now
  logic [SLOTS-1:0]      summary_busy;         // codeword is not idle
  logic [COUNT_BITS-1:0] summary_count [SLOTS]; // data codewords behind it, if it is a header

  logic [COUNT_BITS-1:0] carry;                // data codewords of the open packet still to come
  logic [3:0]            fill_row;             // row of the flit framed now, else the next free row
  logic [3:0]            write_row;
  logic [6:0]            commit_position;      // boundary after the last complete packet
  logic [6:0]            read_position;        // core side, read here for space

  logic [HOST_BITS-1:0]  row_data   [ROWS];
  logic [SLOTS-1:0]      row_header [ROWS];    // codeword starts a packet
  logic [SLOTS-1:0]      row_last   [ROWS];    // codeword ends a packet
  logic [2:0]            row_first  [ROWS];    // column of the first header

  // FLIT INPUT
  // The synchronous reset term also covers the first host cycle after a block
  // reset, when ready_q has not yet seen a reset edge.
  // The core reset reaches the port through its own clk_host synchronizer,
  // because a release on a clk_core edge could come a core period before the
  // host edge and leave the port's 1.8 ns budget unmet.
  // The core reset enters through clocked stages only, so that the port and
  // the row enables change together at a clk_host edge. The framing runs
  // through a core reset, and a fall between edges could leave the front end
  // and the rows a flit apart.
  assign host_in_ready = ready_q & host_rst_async_n & host_rst_sync_n & core_rst_host_edge_n & core_rst_host_sync_n;
  assign flit_accept   = host_in_valid & host_in_ready;

  // A row holds one whole flit, idle codewords included, so the flit is written
  // without a select per codeword and the framing never has to move data.
  always_ff @(posedge clk_host) begin
    for (int row = 0; row < ROWS; row++) begin
      if (flit_accept && write_row[2:0] == 3'(row)) row_data[row] <= host_in_data;
    end
  end

  // FLIT SUMMARY
  // Each header's data count is formed from the port in the cycle the flit
  // arrives, within what the input delay leaves, so framing starts from
  // registers and needs no copy of the flit.
  logic [SLOTS-1:0]      flit_busy;
  logic [COUNT_BITS-1:0] flit_count [SLOTS];

  always_comb begin
    logic [3:0] opcode;
    for (int slot = 0; slot < SLOTS; slot++) begin
      opcode          = host_in_data[slot*CW_BITS + HDR_OP_LSB +: 4];
      flit_busy[slot] = opcode != OP_IDLE;
      if (opcode == OP_WRITE) flit_count[slot] = ones(host_in_data[slot*CW_BITS + HDR_MASK_LSB +: WORDS]);
      else if (opcode == OP_CFG_WRITE) flit_count[slot] = COUNT_BITS'(1);
      else flit_count[slot] = '0;
    end
  end

  always_ff @(posedge clk_host) begin
    if (!host_rst_sync_n) summary_valid <= 1'b0;
    else summary_valid <= flit_accept;
  end

  always_ff @(posedge clk_host) begin
    summary_busy  <= flit_busy;
    summary_count <= flit_count;
  end

  // FRAMING
  // A packet or an idle codeword begins at column k when the open packet ends
  // just before k, or when one that began earlier in the flit does. Every
  // column is decided from the data counts at once, so the chain is one
  // AND-OR step per column.
  logic [SLOTS:0]        start;
  logic [SLOTS-1:0]      header;
  logic [SLOTS-1:0]      last;
  logic [COUNT_BITS-1:0] carry_after;
  logic                  empty;

  always_comb begin
    for (int column = 0; column <= SLOTS; column++) begin
      start[column] = carry == COUNT_BITS'(column);
      for (int earlier = 0; earlier < column; earlier++) begin
        if (summary_count[earlier] == COUNT_BITS'(column - earlier - 1)) start[column] = start[column] | start[earlier];
      end
    end

    for (int column = 0; column < SLOTS; column++) begin
      header[column] = start[column] & summary_busy[column];
      last[column]   = start[column + 1] & (summary_busy[column] | ~start[column]);
    end

    carry_after = (carry > COUNT_BITS'(SLOTS)) ? carry - COUNT_BITS'(SLOTS) : '0;
    for (int column = 0; column < SLOTS; column++) begin
      if (header[column] && summary_count[column] > COUNT_BITS'(SLOTS - 1 - column)) begin
        carry_after = carry_after | (summary_count[column] - COUNT_BITS'(SLOTS - 1 - column));
      end
    end
  end

  // An idle flit between packets takes no row, so a row always holds a header
  // or a data codeword and the reader never spends a cycle on an empty one.
  assign empty     = (summary_busy == '0) && (carry == '0);
  assign write_row = (summary_valid && !empty) ? row_after(fill_row) : fill_row;

  // ROW FLAGS
  // A host reset clears the header flag of the dropped packet, so that a
  // reader already standing on it moves on instead of taking it.
  logic cut;

  assign cut = ~host_rst_sync_n & (commit_position[2:0] != '0);

  always_ff @(posedge clk_host) begin
    for (int row = 0; row < ROWS; row++) begin
      if (cut && commit_position[5:3] == 3'(row)) begin
        row_header[row][commit_position[2:0]] <= 1'b0;
      end else if (summary_valid && fill_row[2:0] == 3'(row)) begin
        row_header[row] <= header;
        row_last[row]   <= last;
        row_first[row]  <= lowest_column(header);
      end
    end
  end

  // POSITIONS
  // Column 0 of a packet boundary stands for the first header of its row, and
  // the reader resolves it when it gets there. Both sides place boundaries by
  // the same rule, so they compare equal.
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
      carry           <= '0;
      fill_row        <= '0;
      commit_position <= '0;
    end else if (!host_rst_sync_n) begin
      carry <= '0;
      if (cut) begin
        fill_row        <= row_after(commit_position[6:3]);
        commit_position <= {row_after(commit_position[6:3]), 3'd0};
      end else begin
        fill_row <= commit_position[6:3];
      end
    end else begin
      fill_row <= write_row;
      if (summary_valid) begin
        carry <= carry_after;
        if (last != '0 && carry_after == '0) commit_position <= {row_after(fill_row), 3'd0};
        else if (last != '0) commit_position <= {fill_row, highest_column(header)};
      end
    end
  end

  // BACK-PRESSURE
  // The flit now entering its row and the next one each need a free row,
  // counted against the read row as it stands at this edge.
  logic [3:0] rows_used;
  logic       room_for_one;
  logic       room_for_two;

  assign rows_used    = row_distance(write_row, read_position[6:3]);
  assign room_for_one = rows_used <= 4'(ROWS - 1);
  assign room_for_two = rows_used <= 4'(ROWS - 2);

  always_ff @(posedge clk_host) begin
    if (!host_rst_sync_n) ready_q <= 1'b0;
    else ready_q <= core_accepting & ~restart_pending & (flit_accept ? room_for_two : room_for_one);
  end

  // ===================================================================
  // CORE SIDE (clk_core)
  // ===================================================================

  logic                 in_packet;          // read position is on a data codeword
  logic [WORDS-1:0]     rest_mask;          // WRITE words still to come, for the word numbers
  logic                 follow;
  logic                 available;
  logic                 stale;
  logic                 take;
  logic                 load;
  logic                 item_valid;
  logic                 item_header;
  logic                 item_last;
  logic [1:0]           item_word_valid;
  logic [9:0]           item_index;
  logic [BEAT_BITS-1:0] item_word;

  // ROW LOOKUP
  logic [3:0]       read_row;
  logic [3:0]       next_row;
  logic [SLOTS-1:0] read_header;
  logic [SLOTS-1:0] read_last;
  logic [SLOTS-1:0] next_header;
  logic             next_last;          // column 0 of the next row
  logic [2:0]       column;

  assign read_row    = read_position[6:3];
  assign next_row    = row_after(read_row);
  assign read_header = row_header[read_row[2:0]];
  assign read_last   = row_last[read_row[2:0]];
  assign next_header = row_header[next_row[2:0]];
  assign next_last   = row_last[next_row[2:0]][0];
  assign column      = (!in_packet && read_position[2:0] == '0) ? row_first[read_row[2:0]] : read_position[2:0];

  // ITEM SHAPE
  logic             pair;
  logic             straddle;
  logic             last_now;
  logic             end_in_next;
  logic [2:0]       end_column;
  logic [SLOTS-1:0] headers_after;
  logic [3:0]       end_row;
  logic [6:0]       after_packet;
  logic [3:0]       step_sum;
  logic [6:0]       after_item;

  assign pair        = in_packet & ~read_last[column];
  assign straddle    = column == 3'(SLOTS - 1);
  assign last_now    = !pair ? read_last[column] : straddle ? next_last : read_last[column + 3'd1];
  assign end_in_next = pair & straddle;
  assign end_column  = column + 3'(pair);
  assign end_row     = end_in_next ? next_row : read_row;

  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      headers_after[position] = (end_in_next ? next_header[position] : read_header[position]) & (3'(position) > end_column);
    end
  end

  assign after_packet = (headers_after != '0) ? {end_row, lowest_column(headers_after)} : {row_after(end_row), 3'd0};
  assign step_sum     = {1'b0, column} + 4'd1 + 4'(pair);
  assign after_item   = step_sum[3] ? {next_row, step_sum[2:0]} : {read_row, step_sum[2:0]};

  // READ POSITION
  // Committed codewords end on a packet boundary, so a pair never waits for its
  // second codeword. During a core reset the read side follows the commit point
  // and so drops every complete packet, while a partial one stays for later.
  // A header flag cleared by a host reset sends the reader on to the next row
  // without an item.
  assign follow    = ~core_rst_sync_n | restart_pending | flush_q;
  assign available = in_packet | (read_position != commit_position);
  assign stale     = ~in_packet & ~read_header[column];
  assign take      = ~follow & available & (~item_valid | hrx_ready);
  assign load      = take & ~stale;

  always_ff @(posedge clk_core) begin
    if (follow) begin
      read_position <= commit_position;
      in_packet     <= 1'b0;
    end else if (take && stale) begin
      read_position <= {next_row, 3'd0};
    end else if (load) begin
      read_position <= last_now ? after_packet : after_item;
      in_packet     <= ~last_now;
    end
  end

  // SILENT PACKETS
  // Complete packets queued at a host reset are still delivered, marked so
  // that they get no response. They end at the commit point of the reset.
  logic       silent_pending;
  logic [6:0] silent_end;
  logic       silent_now;
  logic       item_silent;

  assign silent_now = ~host_rst_sync_n | (silent_pending & (in_packet | (read_position != silent_end)));

  always_ff @(posedge clk_core) begin
    if (follow) begin
      silent_pending <= 1'b0;
    end else if (!host_rst_sync_n) begin
      silent_pending <= 1'b1;
      silent_end     <= commit_position;
    end else begin
      silent_pending <= silent_now;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) item_silent <= silent_now;
    else if (!host_rst_sync_n) item_silent <= 1'b1;
  end

  // RESTART
  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) restart_pending <= 1'b1;
    else if (host_rst_sync_n) restart_pending <= 1'b0;
  end

  // ROW READ
  // Columns 2p and 2p+1 of a row form pair p. An item reads the odd codeword
  // of its own pair and the even codeword at or after its column, which may
  // sit in the next row, so one 20:1 select for each parity serves both words.
  logic [2:0]           even_pair;
  logic [CW_BITS-1:0]   odd_word;
  logic [CW_BITS-1:0]   even_word;
  logic [CW_BITS-1:0]   first_word;
  logic [CW_BITS-1:0]   second_word;

  assign even_pair = {1'b0, column[2:1]} + 3'(column[0]);

  always_comb begin
    odd_word  = '0;
    even_word = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int pair_index = 0; pair_index < PAIRS; pair_index++) begin
        if (read_row[2:0] == 3'(row) && column[2:1] == 2'(pair_index)) begin
          odd_word = odd_word | row_data[row][(2*pair_index + 1)*CW_BITS +: CW_BITS];
        end
        if ((read_row[2:0] == 3'(row) && even_pair == 3'(pair_index))
            || (pair_index == 0 && next_row[2:0] == 3'(row) && even_pair == 3'(PAIRS))) begin
          even_word = even_word | row_data[row][2*pair_index*CW_BITS +: CW_BITS];
        end
      end
    end
  end

  assign first_word  = column[0] ? odd_word : even_word;
  assign second_word = column[0] ? even_word : odd_word;

  // WORD NUMBERS
  logic [WORDS-1:0] rest_less_one;
  logic [WORDS-1:0] rest_less_two;

  assign rest_less_one = rest_mask & (rest_mask - 1'b1);
  assign rest_less_two = rest_less_one & (rest_less_one - 1'b1);

  // ITEM REGISTER
  always_ff @(posedge clk_core) begin
    if (follow) item_valid <= 1'b0;
    else if (load) item_valid <= 1'b1;
    else if (hrx_ready) item_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      item_header        <= ~in_packet;
      item_last          <= last_now;
      item_word_valid[0] <= in_packet;
      item_word_valid[1] <= pair;
      item_index[4:0]    <= in_packet ? lowest_index(rest_mask) : 5'd0;
      item_index[9:5]    <= pair ? lowest_index(rest_less_one) : 5'd0;
      item_word[71:0]    <= first_word;
      item_word[143:72]  <= pair ? second_word : '0;
      if (in_packet) rest_mask <= pair ? rest_less_two : rest_less_one;
      else if (first_word[HDR_OP_LSB +: 4] == OP_WRITE) rest_mask <= first_word[HDR_MASK_LSB +: WORDS];
      else rest_mask <= '0;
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
  assign hrx_silent     = item_silent;

  // CHECKS
  // The asynchronous reset terms also cover an unknown or random start state,
  // because they fall before the first clock edge has acted.
  queue_bounded: assert property (@(posedge clk_host)
    disable iff ($time < POWER_UP_NS || host_rst_async_n !== 1'b1 || host_rst_sync_n !== 1'b1 || core_rst_async_n !== 1'b1 || core_rst_sync_n !== 1'b1)
    row_distance(write_row, read_position[6:3]) <= 4'(ROWS));

  row_free: assert property (@(posedge clk_host)
    disable iff ($time < POWER_UP_NS || host_rst_async_n !== 1'b1 || host_rst_sync_n !== 1'b1 || core_rst_async_n !== 1'b1 || core_rst_sync_n !== 1'b1)
    flit_accept |-> row_distance(write_row, read_position[6:3]) < 4'(ROWS));

  item_held: assert property (@(posedge clk_core) disable iff ($time < POWER_UP_NS || core_rst_async_n !== 1'b1 || follow !== 1'b0)
    hrx_valid && !hrx_ready |=> hrx_valid && $stable(hrx_word) && $stable(hrx_last) && $stable(hrx_header));

  item_order: assert property (@(posedge clk_core) disable iff ($time < POWER_UP_NS || core_rst_async_n !== 1'b1 || follow !== 1'b0)
    load && item_valid |-> in_packet != item_last);

  header_not_idle: assert property (@(posedge clk_core) disable iff ($time < POWER_UP_NS || core_rst_async_n !== 1'b1 || follow !== 1'b0)
    load && !in_packet |-> first_word[HDR_OP_LSB +: 4] != OP_IDLE);

endmodule
