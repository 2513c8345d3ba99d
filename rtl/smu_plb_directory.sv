// PLB slot directory: owner, transaction and pin count of each slot, and the rotating allocator.
module smu_plb_directory
  import smu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // owner compare
  input  logic [9:0]                  query_line,
  output logic [PLB_SLOTS-1:0]        query_match,

  // state seen by the crossbar
  output logic [PLB_SLOTS-1:0]        slot_valid,
  output logic [PLB_SLOTS-1:0]        slot_pinned,
  output logic [PLB_SLOTS-1:0]        slot_pin_full,
  output logic [PLB_SLOTS-1:0]        slot_open,        // owned by the open transaction
  output logic [PLB_SLOTS-1:0][2:0]   slot_owner_lane,
  output logic                        free_valid,
  output logic [SLOT_BITS-1:0]        free_slot,
  output logic [6:0]                  slots_in_use,

  // updates
  input  logic                        alloc_valid,
  input  logic [SLOT_BITS-1:0]        alloc_slot,
  input  logic [9:0]                  alloc_line,
  input  logic                        close_transaction,
  input  logic                        pin_valid,
  input  logic [SLOT_BITS-1:0]        pin_slot,
  input  logic                        unpin_valid,
  input  logic [SLOT_BITS-1:0]        unpin_slot,
  input  logic                        release_valid,
  input  logic [SLOT_BITS-1:0]        release_slot,

  // owner read for the commit sequencer
  input  logic [SLOT_BITS-1:0]        owner_slot,
  output logic [9:0]                  owner_line
);

  logic [PLB_SLOTS-1:0][9:0]  owner;
  logic [PLB_SLOTS-1:0]       open_owner;
  logic [PLB_SLOTS-1:0][3:0]  pins;
  logic [PLB_SLOTS-1:0]       valid;
  logic [PLB_SLOTS-1:0]       free;
  logic [PLB_SLOTS-1:0]       free_above;
  logic [PLB_SLOTS-1:0]       in_use_vector;
  logic [PLB_SLOTS-1:0]       pin_up;
  logic [PLB_SLOTS-1:0]       pin_down;
  logic [6:0]                 in_use_count;
  logic [SLOT_BITS-1:0]       rotation;
  logic [SLOT_BITS-1:0]       pick;
  logic                       pick_valid;
  logic                       free_valid_q;
  logic                       alloc_last;

  // OWNER COMPARE AND STATE
  for (genvar slot = 0; slot < PLB_SLOTS; slot++) begin : g_view
    assign query_match[slot]     = owner[slot] == query_line;
    assign slot_pinned[slot]     = pins[slot] != 4'd0;
    assign slot_pin_full[slot]   = pins[slot] == 4'd15;
    assign slot_owner_lane[slot] = owner[slot][2:0];
    assign free[slot]            = ~valid[slot] & ~slot_pinned[slot];
    assign pin_up[slot]          = pin_valid & (pin_slot == SLOT_BITS'(slot));
    assign pin_down[slot]        = unpin_valid & (unpin_slot == SLOT_BITS'(slot));
  end

  assign slot_valid = valid;
  assign slot_open  = open_owner;
  assign owner_line = owner[owner_slot];

  // OWNER
  always_ff @(posedge clk) begin
    if (alloc_valid) owner[alloc_slot] <= alloc_line;
  end

  // VALID AND PIN COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      pins       <= '0;
      open_owner <= '0;
    end else begin
      for (int slot = 0; slot < PLB_SLOTS; slot++) begin
        if (alloc_valid && alloc_slot == SLOT_BITS'(slot)) open_owner[slot] <= 1'b1;
        else if (close_transaction) open_owner[slot] <= 1'b0;
        if (pin_up[slot] && !pin_down[slot]) pins[slot] <= pins[slot] + 4'd1;
        else if (pin_down[slot] && !pin_up[slot]) pins[slot] <= pins[slot] - 4'd1;
        if (alloc_valid && alloc_slot == SLOT_BITS'(slot)) valid[slot] <= 1'b1;
        else if (release_valid && release_slot == SLOT_BITS'(slot)) valid[slot] <= 1'b0;
      end
    end
  end

  // ALLOCATOR
  // Slots are handed out in rotation from the one after the last allocated. The pick is
  // registered, so it is withheld for the cycle after an allocation, when it is stale.
  always_comb begin
    for (int slot = 0; slot < PLB_SLOTS; slot++) begin
      free_above[slot] = free[slot] & (SLOT_BITS'(slot) >= rotation);
    end
    pick       = '0;
    pick_valid = 1'b0;
    for (int slot = PLB_SLOTS - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        pick       = SLOT_BITS'(slot);
        pick_valid = 1'b1;
      end
    end
    for (int slot = PLB_SLOTS - 1; slot >= 0; slot--) begin
      if (free_above[slot]) pick = SLOT_BITS'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation     <= '0;
      free_valid_q <= 1'b0;
      alloc_last   <= 1'b0;
    end else begin
      free_valid_q <= pick_valid;
      alloc_last   <= alloc_valid;
      if (alloc_valid) rotation <= alloc_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= pick;
  end

  assign free_valid = free_valid_q & ~alloc_last;

  // SLOTS IN USE
  always_comb begin
    in_use_count = '0;
    for (int slot = 0; slot < PLB_SLOTS; slot++) begin
      in_use_count = in_use_count + 7'(in_use_vector[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_vector <= '0;
      slots_in_use  <= '0;
    end else begin
      in_use_vector <= ~free;
      slots_in_use  <= in_use_count;
    end
  end

endmodule
