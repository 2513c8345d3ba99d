// Command register, dirty count, flip decision and merge slot allocation.
module smu_lane_ingress #(
  parameter int MERGE_SLOTS = 16
) (
  input  logic                   clk,
  input  logic                   run,
  input  logic                   stop,             // core reset at its first clocked stage

  // COMMAND PORT
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic                   cmd_read,
  input  logic [9:0]             cmd_line,
  input  logic [31:0]            cmd_mask,
  input  logic [5:0]             cmd_slot,
  input  logic [3:0]             cmd_epoch,
  input  logic [12:0]            cmd_home,
  input  logic [12:0]            cmd_shadow,
  input  logic [7:0]             cmd_tag,
  input  logic                   cmd_pin,
  input  logic [5:0]             cfg_flip_threshold,

  // SLOT ALLOCATION
  input  logic [MERGE_SLOTS-1:0] slot_free,
  output logic                   alloc_valid,
  output logic [4:0]             alloc_slot,

  // INGRESS REGISTER
  output logic                   in_valid,
  output logic [4:0]             in_slot,
  output logic                   in_read,
  output logic [9:0]             in_line,
  output logic [31:0]            in_mask,
  output logic [5:0]             in_plb,
  output logic [3:0]             in_epoch,
  output logic [12:0]            in_home,
  output logic [12:0]            in_shadow,
  output logic [7:0]             in_tag,
  output logic                   in_pin,
  output logic                   flip              // one cycle after in_valid
);

  logic                   accept;
  logic                   ready_q;
  logic [4:0]             free_slot;
  logic [MERGE_SLOTS-1:0] free_others;
  logic [3:0]             byte_count [4];
  logic [3:0]             byte_count_q [4];
  logic [5:0]             dirty_count;

  function automatic logic [4:0] first_index(input logic [MERGE_SLOTS-1:0] vector);
    logic [4:0] index;
    index = '0;
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      if (vector[slot] && (vector & ((MERGE_SLOTS'(1) << slot) - MERGE_SLOTS'(1))) == '0) index = index | 5'(slot);
    end
    return index;
  endfunction

  function automatic logic [3:0] count_byte(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int index = 0; index < 8; index++) begin
      count = count + 4'(bits[index]);
    end
    return count;
  endfunction

  // SLOT ALLOCATION
  // The free slot is chosen a cycle ahead. When a command takes it, the next
  // choice leaves it out, because the table marks it only at this edge. Both
  // choices are made before cmd_valid arrives, which then only selects one.
  assign accept      = cmd_valid && cmd_ready;
  assign alloc_valid = accept;
  assign alloc_slot  = free_slot;

  always_comb begin
    for (int slot = 0; slot < MERGE_SLOTS; slot++) begin
      free_others[slot] = slot_free[slot] && free_slot != 5'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!run || stop) begin
      ready_q   <= 1'b0;
      free_slot <= '0;
    end else if (accept) begin
      ready_q   <= free_others != '0;
      free_slot <= first_index(free_others);
    end else begin
      ready_q   <= slot_free != '0;
      free_slot <= first_index(slot_free);
    end
  end

  assign cmd_ready = ready_q;

  // INGRESS REGISTER
  // The fields load in every cycle and in_valid tells when they hold a
  // command, which keeps cmd_valid off their enables.
  always_ff @(posedge clk) begin
    if (!run) in_valid <= 1'b0;
    else in_valid <= accept;
  end

  always_ff @(posedge clk) begin
    in_slot   <= free_slot;
    in_read   <= cmd_read;
    in_line   <= cmd_line;
    in_mask   <= cmd_mask;
    in_plb    <= cmd_slot;
    in_epoch  <= cmd_epoch;
    in_home   <= cmd_home;
    in_shadow <= cmd_shadow;
    in_tag    <= cmd_tag;
    in_pin    <= cmd_pin;
  end

  // DIRTY COUNT
  // Four byte counts are registered and added in the next cycle, where
  // the threshold compare also falls.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      byte_count[part] = count_byte(in_mask[8*part +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) byte_count_q <= byte_count;
  end

  assign dirty_count = 6'(byte_count_q[0]) + 6'(byte_count_q[1]) + 6'(byte_count_q[2]) + 6'(byte_count_q[3]);
  assign flip        = dirty_count >= cfg_flip_threshold;

endmodule
