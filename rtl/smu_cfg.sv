// Configuration registers: flip threshold, status, error counters and tag error injection.
module smu_cfg
  import smu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register access from the crossbar
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [5:0]  write_value,           // bits [5:0] of the data codeword
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  output logic        read_known,            // address decodes to a register

  // events
  input  logic        error_valid,
  input  logic [5:0]  error_count,           // failing codewords of one response or retire
  input  logic        error_tag,             // PLB tag mismatch in that response or retire
  input  logic        refused,               // one WRITE refused
  input  logic        inject_used,           // the PLB wrote the inverted tag

  // status sources
  input  logic [6:0]  slots_in_use,
  input  logic [3:0]  open_epoch,
  input  logic        commit_active,
  input  logic        sweep_running,

  output logic [5:0]  flip_threshold,
  output logic        inject_armed
);

  logic [31:0] codeword_errors;
  logic [31:0] tag_errors;
  logic [31:0] refused_writes;
  logic [31:0] codeword_increment;
  logic [31:0] tag_increment;
  logic [31:0] refused_increment;
  logic [31:0] codeword_base;
  logic [31:0] tag_base;
  logic [31:0] refused_base;
  logic [63:0] status;

  // WRITE STROBES
  logic write_threshold;
  logic write_codeword;
  logic write_tag;
  logic write_refused;
  logic write_inject;

  assign write_threshold = write_valid & (write_address == CFG_FLIP_THRESHOLD);
  assign write_codeword  = write_valid & (write_address == CFG_CODEWORD_ERRORS);
  assign write_tag       = write_valid & (write_address == CFG_TAG_ERRORS);
  assign write_refused   = write_valid & (write_address == CFG_REFUSED_WRITES);
  assign write_inject    = write_valid & (write_address == CFG_INJECT);

  // FLIP THRESHOLD
  always_ff @(posedge clk) begin
    if (!rst_n) flip_threshold <= 6'(FLIP_DEFAULT);
    else if (write_threshold) flip_threshold <= write_value;
  end

  // ERROR COUNTERS
  // A write clears a counter, and an event in the same cycle is counted after the clear.
  assign codeword_increment = error_valid ? 32'(error_count) : 32'd0;
  assign tag_increment      = (error_valid & error_tag) ? 32'd1 : 32'd0;
  assign refused_increment  = refused ? 32'd1 : 32'd0;
  assign codeword_base      = write_codeword ? 32'd0 : codeword_errors;
  assign tag_base           = write_tag ? 32'd0 : tag_errors;
  assign refused_base       = write_refused ? 32'd0 : refused_writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codeword_errors <= '0;
      tag_errors      <= '0;
      refused_writes  <= '0;
    end else begin
      codeword_errors <= codeword_base + codeword_increment;
      tag_errors      <= tag_base + tag_increment;
      refused_writes  <= refused_base + refused_increment;
    end
  end

  // INJECT
  always_ff @(posedge clk) begin
    if (!rst_n) inject_armed <= 1'b0;
    else if (write_inject) inject_armed <= write_value[0];
    else if (inject_used) inject_armed <= 1'b0;
  end

  // READ MUX
  assign status = {50'd0, sweep_running, commit_active, open_epoch, 1'b0, slots_in_use};

  always_comb begin
    read_known = 1'b1;
    case (read_address)
      CFG_FLIP_THRESHOLD:  read_data = {58'd0, flip_threshold};
      CFG_STATUS:          read_data = status;
      CFG_CODEWORD_ERRORS: read_data = {32'd0, codeword_errors};
      CFG_TAG_ERRORS:      read_data = {32'd0, tag_errors};
      CFG_REFUSED_WRITES:  read_data = {32'd0, refused_writes};
      CFG_INJECT:          read_data = {63'd0, inject_armed};
      CFG_HOME_POINTER:    read_data = '0;
      CFG_SHADOW_POINTER:  read_data = '0;
      default: begin
        read_data  = '0;
        read_known = 1'b0;
      end
    endcase
  end

endmodule
