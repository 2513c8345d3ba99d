// Host response egress, packing response codewords into flits on clk_host.
module smu_host_tx
  import smu_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_host,
  input  logic                 host_phase_enable,   // high in the core cycle that ends on a clk_host rise
  input  logic                 host_rst_async_n,
  input  logic                 host_rst_sync_n,
  input  logic                 core_rst_sync_n,
  input  logic                 htx_valid,
  output logic                 htx_ready,
  input  logic [1:0]           htx_word_valid,
  input  logic [BEAT_BITS-1:0] htx_word,
  input  logic                 htx_last,
  output logic                 host_out_valid,
  input  logic                 host_out_ready,
  output logic [HOST_BITS-1:0] host_out_data
);

  localparam int SLOTS   = HOST_BITS / CW_BITS;
  localparam int ENTRIES = 2 * SLOTS;             // two rows, one filling while one leaves

  // A codeword that fails its check, used to complete a response cut by a core reset
  localparam logic [CW_BITS-1:0] FILL_WORD = {8'hff, 64'd0};

  // ===================================================================
  // CORE SIDE (clk_core)
  // ===================================================================

  logic [CW_BITS-1:0] queue [ENTRIES];
  logic [ENTRIES-1:0] queue_valid;
  logic [ENTRIES-1:0] queue_header;     // codeword starts a response
  logic [4:0]         write_position;   // {lap, row, column}
  logic [1:0]         read_row;         // {lap, row}
  logic [4:0]         used;
  logic               row_full;
  logic               row_ready;
  logic               skid_valid;       // host side, read here to predict the take
  logic [SLOTS-1:0]   skid_header;      // host side, read here for the core reset cut
  logic               take;

  logic               open;             // the core stream is inside a packet
  logic               skip;             // dropping the rest of a packet cut by a host reset
  logic               queue_open;       // the queue ends inside a packet
  logic               filling;
  logic [5:0]         remaining;        // data codewords the open response still owes

  assign used     = write_position - {read_row, 3'b000};
  assign row_full = used >= 5'(SLOTS);

  // ROW TAKE
  // A row leaves when it is full, or when it holds a whole number of packets,
  // because an idle codeword inside a packet would read as a zero data word.
  // The host edge takes it exactly when the skid register is empty, which the
  // core side knows a cycle ahead, so new codewords never land in a leaving row.
  assign row_ready = queue_valid[{read_row[0], 3'b000}] & (row_full | ~queue_open);
  assign take      = host_phase_enable & host_rst_sync_n & core_rst_sync_n & ~skid_valid & row_ready;

  // CORE RESET CUT
  // A core reset keeps only what the offered flit has started. Every response
  // whose header waits in the skid register or the queue is dropped from the
  // first such header on, and rows stay put until the reset ends, so the cut
  // and the fill of a started response see the same stream.
  logic               cut;
  logic [4:0]         cut_position;
  logic [ENTRIES-1:0] cut_clear;

  always_comb begin
    logic found;
    logic [3:0] slot;
    found        = skid_valid & (skid_header != '0);
    cut_position = {read_row, 3'b000};
    cut_clear    = '0;
    for (int offset = 0; offset < ENTRIES; offset++) begin
      slot = {read_row[0] ^ offset[3], offset[2:0]};
      if (!found && queue_valid[slot] && queue_header[slot]) begin
        found        = 1'b1;
        cut_position = {read_row, 3'b000} + 5'(offset);
      end
      cut_clear[slot] = found;
    end
    cut = ~core_rst_sync_n & found;
  end

  // INPUT CONTROL
  logic       dropping;
  logic       space;
  logic       accept;
  logic       store_item;
  logic       store_fill;
  logic [1:0] item_words;
  logic [1:0] fill_words;
  logic [5:0] expected;
  logic [5:0] remaining_next;
  logic       open_next;
  logic       filling_next;

  // A row that leaves at this edge is sampled before the write lands, so its
  // slots already count as free.
  assign dropping   = ~host_rst_sync_n | skip;
  assign space      = (used <= 5'(ENTRIES - 2)) | take;
  assign htx_ready  = dropping | (core_rst_sync_n & ~filling & space);
  assign accept     = htx_valid & htx_ready;
  assign store_item = accept & ~dropping;
  assign store_fill = filling & space;
  assign item_words = {1'b0, htx_word_valid[0]} + {1'b0, htx_word_valid[1]};
  assign fill_words = (remaining == 6'd1) ? 2'd1 : 2'd2;

  always_comb begin
    case (htx_word[HDR_OP_LSB +: 4])
      OP_READ:     expected = 6'(WORDS);
      OP_CFG_READ: expected = 6'd1;
      default:     expected = 6'd0;
    endcase
  end

  always_comb begin
    remaining_next = remaining;
    if (dropping) remaining_next = '0;
    else if (store_item && htx_last) remaining_next = '0;
    else if (store_item && open) remaining_next = remaining - 6'(item_words);
    else if (store_item) remaining_next = expected - 6'(item_words) + 6'd1;
    else if (store_fill) remaining_next = remaining - 6'(fill_words);
  end

  // A core reset restarts the response stream at a packet boundary, and a
  // response that it cuts is completed with failing codewords to keep the
  // host's framing.
  assign open_next    = core_rst_sync_n & (accept ? ~htx_last : open);
  assign filling_next = ~dropping & ~cut & (filling | (~core_rst_sync_n & open)) & (remaining_next != '0);

  // The core stream position is kept through a host reset, so that the rest
  // of a packet cut by it is dropped afterwards.
  always_ff @(posedge clk_core) begin
    open <= open_next;
    skip <= dropping & open_next;
  end

  always_ff @(posedge clk_core) begin
    if (!host_rst_sync_n) begin
      filling    <= 1'b0;
      remaining  <= '0;
      queue_open <= 1'b0;
    end else if (cut) begin
      filling    <= 1'b0;
      remaining  <= '0;
      queue_open <= 1'b0;
    end else begin
      filling   <= filling_next;
      remaining <= remaining_next;
      if (store_item) queue_open <= ~htx_last;
      else if (store_fill) queue_open <= remaining_next != '0;
    end
  end

  // QUEUE WRITE
  // After a partial row is taken the next codeword starts a new row.
  logic [4:0]         base;
  logic [1:0]         write_count;
  logic [CW_BITS-1:0] word_first;
  logic [CW_BITS-1:0] word_second;
  logic [3:0]         slot_first;
  logic [3:0]         slot_second;

  assign base        = (take && !row_full) ? {read_row + 2'd1, 3'b000} : write_position;
  assign write_count = store_item ? item_words : (store_fill ? fill_words : 2'd0);
  assign word_first  = store_item ? htx_word[CW_BITS-1:0] : FILL_WORD;
  assign word_second = store_item ? htx_word[BEAT_BITS-1:CW_BITS] : FILL_WORD;
  assign slot_first  = base[3:0];
  assign slot_second = base[3:0] + 4'd1;

  always_ff @(posedge clk_core) begin
    if (!host_rst_sync_n) begin
      write_position <= '0;
      read_row       <= '0;
    end else if (cut) begin
      write_position <= cut_position;
    end else begin
      write_position <= base + 5'(write_count);
      if (take) read_row <= read_row + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (!host_rst_sync_n) queue_valid[slot] <= 1'b0;
      else if (cut && cut_clear[slot]) queue_valid[slot] <= 1'b0;
      else if (write_count != 2'd0 && slot_first == 4'(slot)) queue_valid[slot] <= 1'b1;
      else if (write_count == 2'd2 && slot_second == 4'(slot)) queue_valid[slot] <= 1'b1;
      else if (take && slot / SLOTS == int'(read_row[0])) queue_valid[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (write_count != 2'd0 && slot_first == 4'(slot)) queue[slot] <= word_first;
      else if (write_count == 2'd2 && slot_second == 4'(slot)) queue[slot] <= word_second;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (write_count != 2'd0 && slot_first == 4'(slot)) queue_header[slot] <= store_item & ~open;
      else if (write_count == 2'd2 && slot_second == 4'(slot)) queue_header[slot] <= 1'b0;
    end
  end

  // ===================================================================
  // HOST SIDE (clk_host)
  // ===================================================================

  logic [HOST_BITS-1:0] row_data;
  logic [SLOTS-1:0]     row_header;
  logic                 take_host;
  logic                 out_valid;
  logic                 out_free;
  logic [HOST_BITS-1:0] out_data;
  logic [HOST_BITS-1:0] skid_data;
  logic                 skid_keep;
  logic [HOST_BITS-1:0] skid_kept;

  // ROW AT THE HOST EDGE
  // Slots that were never written in this row go out as idle codewords.
  always_comb begin
    for (int column = 0; column < SLOTS; column++) begin
      row_data[column*CW_BITS +: CW_BITS] = queue_valid[read_row[0]*SLOTS + column] ? queue[read_row[0]*SLOTS + column] : '0;
      row_header[column] = queue_valid[read_row[0]*SLOTS + column] & queue_header[read_row[0]*SLOTS + column];
    end
  end

  // SKID CUT
  // In a core reset the skid flit keeps the codewords before its first
  // header and idles the rest. A flit that starts with a header is dropped.
  always_comb begin
    logic header_seen;
    header_seen = 1'b0;
    for (int column = 0; column < SLOTS; column++) begin
      header_seen = header_seen | skid_header[column];
      skid_kept[column*CW_BITS +: CW_BITS] = (!core_rst_sync_n && header_seen) ? '0 : skid_data[column*CW_BITS +: CW_BITS];
    end
  end

  assign skid_keep = skid_valid & (core_rst_sync_n | ~skid_header[0]);
  assign take_host = host_rst_sync_n & core_rst_sync_n & ~skid_valid & row_ready;
  assign out_free  = ~out_valid | host_out_ready;

  // OUTPUT AND SKID REGISTERS
  always_ff @(posedge clk_host) begin
    if (!host_rst_sync_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_keep | take_host;
      skid_valid <= 1'b0;
    end else if (take_host) begin
      skid_valid <= 1'b1;
    end else begin
      skid_valid <= skid_keep;
    end
  end

  always_ff @(posedge clk_host) begin
    if (out_free && skid_keep) out_data <= skid_kept;
    else if (out_free && take_host) out_data <= row_data;
  end

  always_ff @(posedge clk_host) begin
    if (!out_free && take_host) begin
      skid_data   <= row_data;
      skid_header <= row_header;
    end else if (!core_rst_sync_n) begin
      skid_data   <= skid_kept;
      skid_header <= '0;
    end
  end

  // The synchronous reset term also covers the first host cycle after a block
  // reset, when out_valid has not yet seen a reset edge.
  assign host_out_valid = out_valid & host_rst_async_n & host_rst_sync_n;
  assign host_out_data  = out_data;

  // CHECKS
  // The asynchronous reset terms also cover an unknown or random start state,
  // because they fall before the first clock edge has acted.
  flit_held: assert property (@(posedge clk_host) disable iff ($time < POWER_UP_NS || host_rst_async_n !== 1'b1 || host_rst_sync_n !== 1'b1)
    host_out_valid && !host_out_ready |=> host_out_valid && $stable(host_out_data));

  take_seen: assert property (@(posedge clk_core) disable iff ($time < POWER_UP_NS || host_rst_async_n !== 1'b1 || host_rst_sync_n !== 1'b1)
    take |=> out_valid || skid_valid);

  queue_free: assert property (@(posedge clk_core) disable iff ($time < POWER_UP_NS || host_rst_async_n !== 1'b1 || host_rst_sync_n !== 1'b1)
    write_count != 2'd0 |-> (!queue_valid[slot_first] || take && slot_first[3] == read_row[0])
                            && (write_count == 2'd1 || !queue_valid[slot_second] || take && slot_second[3] == read_row[0]));

endmodule
