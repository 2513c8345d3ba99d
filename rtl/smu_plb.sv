// Partial-line buffer: four single-port banks, the lane read arbiter, the host write engine and the slot directory.
module smu_plb
  import smu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // shadow beat reads of the lanes
  input  logic [LANES-1:0]               shd_req_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] shd_req_slot,
  input  logic [LANES-1:0][3:0]          shd_req_beat,
  output logic [LANES-1:0]               shd_rsp_valid,
  output logic [LANES-1:0][BEAT_BITS-1:0] shd_rsp_data,
  output logic [LANES-1:0][PLB_TAG_BITS-1:0] shd_rsp_tag,

  // host beat writes
  input  logic                           write_valid,
  output logic                           write_ready,
  input  logic [SLOT_BITS-1:0]           write_slot,
  input  logic [3:0]                     write_beat,
  input  logic [9:0]                     write_line,
  input  logic [3:0]                     write_epoch,
  input  logic [1:0]                     write_halves,     // codewords of the beat carried
  input  logic                           write_pair,       // a second beat of a fresh slot in another bank
  input  logic [3:0]                     write_pair_beat,
  input  logic                           write_fresh,      // the WRITE allocated the slot
  input  logic [BEAT_BITS-1:0]           write_data,
  input  logic                           write_last,       // last beat of a WRITE
  output logic                           write_done_last,  // that beat is in the macros
  input  logic                           inject_armed,
  output logic                           inject_used,

  // slot directory
  input  logic [9:0]                     query_line,
  output logic [PLB_SLOTS-1:0]           query_match,
  output logic [PLB_SLOTS-1:0]           slot_valid,
  output logic [PLB_SLOTS-1:0]           slot_pinned,
  output logic [PLB_SLOTS-1:0]           slot_pin_full,
  output logic [PLB_SLOTS-1:0]           slot_open,
  output logic [PLB_SLOTS-1:0][2:0]      slot_owner_lane,
  output logic                           free_valid,
  output logic [SLOT_BITS-1:0]           free_slot,
  output logic [6:0]                     slots_in_use,
  input  logic                           alloc_valid,
  input  logic [SLOT_BITS-1:0]           alloc_slot,
  input  logic [9:0]                     alloc_line,
  input  logic                           close_transaction,
  input  logic                           pin_valid,
  input  logic [SLOT_BITS-1:0]           pin_slot,
  input  logic                           unpin_valid,
  input  logic [SLOT_BITS-1:0]           unpin_slot,
  input  logic                           release_valid,
  input  logic [SLOT_BITS-1:0]           release_slot,
  input  logic [SLOT_BITS-1:0]           owner_slot,
  output logic [9:0]                     owner_line
);

  localparam int BANKS       = 4;
  localparam int QUEUE_DEPTH = SHD_CREDITS;

  // Beat b of slot s is in bank (s + b + b / 4) mod 4. The b / 4 term spreads every fourth
  // beat of a line over all four banks. The crossbar pairs beats by the same rule.
  function automatic logic [1:0] bank_of(input logic [SLOT_BITS-1:0] slot, input logic [3:0] beat);
    return slot[1:0] + beat[1:0] + beat[3:2];
  endfunction

  // Banks 2 and 3 store a beat with its two codewords exchanged. The two beats of a pair lie
  // two banks apart, so one of them stores exchanged and one codeword bus serves both: every
  // bank's data pins take the engine's data as it is.
  function automatic logic [BEAT_BITS-1:0] exchange(input logic [BEAT_BITS-1:0] beat);
    return {beat[71:0], beat[143:72]};
  endfunction

  typedef enum logic [1:0] {
    ENGINE_WRITE,
    ENGINE_READ,
    ENGINE_WAIT,
    ENGINE_MERGE
  } engine_phase_t;

  // LANE REQUEST PIPELINE
  // One register at the lane boundary and one half way to the centre.
  logic [LANES-1:0]                request_valid_edge;
  logic [LANES-1:0][SLOT_BITS-1:0] request_slot_edge;
  logic [LANES-1:0][3:0]           request_beat_edge;
  logic [LANES-1:0]                request_valid_mid;
  logic [LANES-1:0][SLOT_BITS-1:0] request_slot_mid;
  logic [LANES-1:0][3:0]           request_beat_mid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_edge <= '0;
      request_valid_mid  <= '0;
    end else begin
      request_valid_edge <= shd_req_valid;
      request_valid_mid  <= request_valid_edge;
    end
  end

  always_ff @(posedge clk) begin
    request_slot_edge <= shd_req_slot;
    request_beat_edge <= shd_req_beat;
    request_slot_mid  <= request_slot_edge;
    request_beat_mid  <= request_beat_edge;
  end

  // LANE QUEUES
  // In-order queues with the head in fixed registers, so the arbiter starts from flops.
  logic [LANES-1:0]                head_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] head_slot;
  logic [LANES-1:0][3:0]           head_beat;
  logic [LANES-1:0][1:0]           head_bank;
  logic [LANES-1:0]                lane_granted;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic [QUEUE_DEPTH-1:0]                entry_valid;
    logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] entry_slot;
    logic [QUEUE_DEPTH-1:0][3:0]           entry_beat;
    logic [QUEUE_DEPTH-1:0][1:0]           entry_bank;
    logic [QUEUE_DEPTH-1:0]                next_valid;
    logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] next_slot;
    logic [QUEUE_DEPTH-1:0][3:0]           next_beat;
    logic [QUEUE_DEPTH-1:0][1:0]           next_bank;
    logic [1:0]                            push_bank;

    assign push_bank = bank_of(request_slot_mid[lane], request_beat_mid[lane]);

    always_comb begin
      next_valid = entry_valid;
      next_slot  = entry_slot;
      next_beat  = entry_beat;
      next_bank  = entry_bank;
      if (lane_granted[lane]) begin
        for (int index = 0; index < QUEUE_DEPTH - 1; index++) begin
          next_valid[index] = entry_valid[index + 1];
          next_slot[index]  = entry_slot[index + 1];
          next_beat[index]  = entry_beat[index + 1];
          next_bank[index]  = entry_bank[index + 1];
        end
        next_valid[QUEUE_DEPTH-1] = 1'b0;
      end
      if (request_valid_mid[lane]) begin
        for (int index = QUEUE_DEPTH - 1; index >= 0; index--) begin
          if (!next_valid[index] && (index == 0 || next_valid[index - 1])) begin
            next_valid[index] = 1'b1;
            next_slot[index]  = request_slot_mid[lane];
            next_beat[index]  = request_beat_mid[lane];
            next_bank[index]  = push_bank;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) entry_valid <= '0;
      else entry_valid <= next_valid;
    end

    always_ff @(posedge clk) begin
      entry_slot <= next_slot;
      entry_beat <= next_beat;
      entry_bank <= next_bank;
    end

    assign head_valid[lane] = entry_valid[0];
    assign head_slot[lane]  = entry_slot[0];
    assign head_beat[lane]  = entry_beat[0];
    assign head_bank[lane]  = entry_bank[0];
  end

  // WRITE ENGINE
  logic                 engine_valid;
  engine_phase_t        engine_phase;
  logic [SLOT_BITS-1:0] engine_slot;
  logic [3:0]           engine_beat;
  logic [9:0]           engine_line;
  logic [3:0]           engine_epoch;
  logic [1:0]           engine_halves;
  logic [BEAT_BITS-1:0] engine_data;
  logic                 engine_last;
  logic [1:0]           engine_bank;
  logic                 engine_pair;
  logic [3:0]           engine_pair_beat;
  logic [1:0]           engine_pair_bank;
  logic [1:0]           write_bank;
  logic [1:0]           write_pair_bank;
  logic [7:0]           engine_address;
  logic                 engine_access;
  logic                 engine_writing;
  logic                 write_accept;
  logic                 read_modify_write;
  logic [PLB_TAG_BITS-1:0] engine_tag;
  logic [BEAT_BITS-1:0] merged_data;
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_beat;      // in the beat's own order
  logic [BANKS-1:0][BEAT_BITS-1:0] bank_stored;    // in the bank's order
  logic [BANKS-1:0][PLB_TAG_BITS-1:0] bank_tag;

  assign engine_address = {engine_slot, engine_beat[3:2]};
  assign engine_writing = engine_valid & (engine_phase == ENGINE_WRITE);
  assign engine_access  = engine_writing | (engine_valid & (engine_phase == ENGINE_READ));
  assign write_ready    = ~engine_valid | (engine_phase == ENGINE_WRITE);
  assign write_accept   = write_valid & write_ready;
  assign write_bank      = bank_of(write_slot, write_beat);
  assign write_pair_bank = bank_of(write_slot, write_pair_beat);

  // A WRITE fills every beat that it touches, so only a half beat of a slot that an earlier
  // WRITE owns can hold a partner word. It is read, merged and rewritten. The other half of
  // a beat never stored is not dirty, so whatever it merges is never read.
  assign read_modify_write = (write_halves != 2'b11) & ~write_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_phase <= ENGINE_WRITE;
    end else if (write_accept) begin
      engine_valid <= 1'b1;
      engine_phase <= read_modify_write ? ENGINE_READ : ENGINE_WRITE;
    end else begin
      case (engine_phase)
        ENGINE_WRITE: engine_valid <= 1'b0;
        ENGINE_READ:  engine_phase <= ENGINE_WAIT;
        ENGINE_WAIT:  engine_phase <= ENGINE_MERGE;
        default:      engine_phase <= ENGINE_WRITE;
      endcase
    end
  end

  // The engine holds its data and halves in the order of the bank that it writes, so the
  // merge of a read-modify-write takes the bank's stored beat as it is.
  always_comb begin
    merged_data[71:0]   = engine_halves[0] ? engine_data[71:0] : bank_stored[engine_bank][71:0];
    merged_data[143:72] = engine_halves[1] ? engine_data[143:72] : bank_stored[engine_bank][143:72];
  end

  // A pair stores its second beat two banks on, in the same cycle. The crossbar sends the
  // pair's second codeword in the other half of the data, which is that bank's order. Pairs
  // come only for a fresh slot, so they never need a read-modify-write.
  always_ff @(posedge clk) begin
    if (write_accept) begin
      engine_slot   <= write_slot;
      engine_beat   <= write_beat;
      engine_bank   <= write_bank;
      engine_line   <= write_line;
      engine_epoch  <= write_epoch;
      engine_halves <= write_bank[1] ? {write_halves[0], write_halves[1]} : write_halves;
      engine_data   <= write_bank[1] ? exchange(write_data) : write_data;
      engine_last   <= write_last;
      engine_pair   <= write_pair;
      engine_pair_beat <= write_pair_beat;
      engine_pair_bank <= write_pair_bank;
    end else if (engine_phase == ENGINE_MERGE) begin
      engine_halves <= 2'b11;
      engine_data   <= merged_data;
    end
  end

  assign engine_tag      = {engine_epoch, engine_line, engine_beat} ^ PLB_TAG_BITS'(inject_armed);
  assign inject_used     = engine_writing & inject_armed;
  assign write_done_last = engine_writing & engine_last;

  // READ ARBITER
  // The write engine owns its bank outright, and both banks of a pair. Lanes share what is
  // left in rotation.
  logic [BANKS-1:0][LANES-1:0] grant;
  logic [BANKS-1:0][2:0]       rotation;
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][7:0]       bank_address;
  logic [BANKS-1:0]            read_issued;
  logic [BANKS-1:0][127:0]     macro_data;
  logic [BANKS-1:0][33:0]      macro_check;
  logic [BANKS-1:0][127:0]     bank_data_q;
  logic [BANKS-1:0][33:0]      bank_check_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] lane_request;
    logic             engine_claim;
    logic             pair_claim;
    logic [PLB_TAG_BITS-1:0] bank_write_tag;
    logic [2:0]       grant_lane;
    logic             grant_any;
    logic [7:0]       grant_address;

    assign pair_claim   = engine_writing & engine_pair & (engine_pair_bank == 2'(bank));
    assign engine_claim = (engine_access & (engine_bank == 2'(bank))) | pair_claim;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign lane_request[lane] = head_valid[lane] & (head_bank[lane] == 2'(bank));
    end

    always_comb begin
      grant[bank]   = '0;
      grant_lane    = '0;
      grant_any     = 1'b0;
      grant_address = '0;
      for (int offset = 0; offset < LANES; offset++) begin
        logic [2:0] lane;
        lane = rotation[bank] + 3'(offset);
        if (!grant_any && lane_request[lane] && !engine_claim) begin
          grant[bank][lane] = 1'b1;
          grant_lane        = lane;
          grant_any         = 1'b1;
          grant_address     = {head_slot[lane], head_beat[lane][3:2]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) rotation[bank] <= '0;
      else if (grant_any) rotation[bank] <= grant_lane + 3'd1;
    end

    assign bank_enable[bank]  = engine_claim | grant_any;
    assign bank_write[bank]   = engine_claim & engine_writing;
    assign bank_address[bank] = pair_claim ? {engine_slot, engine_pair_beat[3:2]}
                                : engine_claim ? engine_address : grant_address;

    // The second beat of a pair takes no injected tag error, which spoils only the first
    // beat that a WRITE stores.
    assign bank_write_tag  = pair_claim ? {engine_epoch, engine_line, engine_pair_beat} : engine_tag;

    // MACROS
    smu_sram_plb_data u_data (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   ({engine_data[135:72], engine_data[63:0]}),
      .read_data    (macro_data[bank])
    );

    smu_sram_plb_check u_check (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   ({bank_write_tag, engine_data[143:136], engine_data[71:64]}),
      .read_data    (macro_check[bank])
    );

    // READ DATA BESIDE THE MACRO
    always_ff @(posedge clk) begin
      if (!rst_n) read_issued[bank] <= 1'b0;
      else read_issued[bank] <= bank_enable[bank] & ~bank_write[bank];
    end

    always_ff @(posedge clk) begin
      if (read_issued[bank]) begin
        bank_data_q[bank]  <= macro_data[bank];
        bank_check_q[bank] <= macro_check[bank];
      end
    end

    assign bank_stored[bank] = {bank_check_q[bank][15:8], bank_data_q[bank][127:64],
                                bank_check_q[bank][7:0], bank_data_q[bank][63:0]};
    assign bank_beat[bank]   = bank[1] ? exchange(bank_stored[bank]) : bank_stored[bank];
    assign bank_tag[bank]  = bank_check_q[bank][33:16];
  end

  always_comb begin
    lane_granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_granted = lane_granted | grant[bank];
    end
  end

  // RESPONSES TO THE LANES
  // Two cycles after the grant the beat sits beside its macro. The last cycle to the lane
  // carries only the 4:1 bank select, because that wire is the longest of the block.
  logic [LANES-1:0]      return_valid_macro;
  logic [LANES-1:0][1:0] return_bank_macro;
  logic [LANES-1:0]      return_valid;
  logic [LANES-1:0][1:0] return_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_macro <= '0;
      return_valid       <= '0;
    end else begin
      return_valid_macro <= lane_granted;
      return_valid       <= return_valid_macro;
    end
  end

  always_ff @(posedge clk) begin
    return_bank_macro <= head_bank;
    return_bank       <= return_bank_macro;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    assign shd_rsp_valid[lane] = return_valid[lane];
    assign shd_rsp_data[lane]  = bank_beat[return_bank[lane]];
    assign shd_rsp_tag[lane]   = bank_tag[return_bank[lane]];
  end

  // SLOT DIRECTORY
  smu_plb_directory u_directory (
    .clk              (clk),
    .rst_n            (rst_n),
    .query_line       (query_line),
    .query_match      (query_match),
    .slot_valid       (slot_valid),
    .slot_pinned      (slot_pinned),
    .slot_pin_full    (slot_pin_full),
    .slot_open        (slot_open),
    .slot_owner_lane  (slot_owner_lane),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .slots_in_use     (slots_in_use),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_line       (alloc_line),
    .close_transaction (close_transaction),
    .pin_valid        (pin_valid),
    .pin_slot         (pin_slot),
    .unpin_valid      (unpin_valid),
    .unpin_slot       (unpin_slot),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .owner_slot       (owner_slot),
    .owner_line       (owner_line)
  );

endmodule
