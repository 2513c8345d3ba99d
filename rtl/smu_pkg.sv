// Shared sizes, field positions and codes of the shadow merge unit.
package smu_pkg;

  // SIZES
  localparam int LANES          = 8;
  localparam int LINES          = 1024;
  localparam int WORDS          = 32;            // codewords per line
  localparam int BEATS          = 16;            // beats per line
  localparam int CW_BITS        = 72;            // SEC-DED codeword
  localparam int BEAT_BITS      = 144;           // two codewords
  localparam int FLIT_BITS      = 288;           // media flit, two beats
  localparam int HOST_BITS      = 576;           // host flit, eight codewords
  localparam int PTR_BITS       = 13;            // media line pointer
  localparam int TAG_BITS       = 8;             // host request tag
  localparam int EPOCH_BITS     = 4;             // transaction epoch
  localparam int PLB_SLOTS      = 64;
  localparam int SLOT_BITS      = 6;
  localparam int PLB_TAG_BITS   = 18;            // {epoch, line, beat}
  localparam int LANE_SCAN      = 4;             // scan chains per lane
  localparam int TOP_SCAN       = 8;             // scan chains of the top's own logic
  localparam int SCAN_CHAINS    = LANES * LANE_SCAN + TOP_SCAN;
  localparam int SHD_CREDITS    = 8;             // PLB reads a lane may have outstanding
  localparam int FLIP_DEFAULT   = 24;
  localparam int POWER_UP_NS    = 40;            // minimum reset length; checks start after it

  // HOST REQUEST OPCODES
  localparam logic [3:0] OP_IDLE      = 4'd0;
  localparam logic [3:0] OP_WRITE     = 4'd1;
  localparam logic [3:0] OP_COMMIT    = 4'd2;
  localparam logic [3:0] OP_READ      = 4'd3;
  localparam logic [3:0] OP_CFG_WRITE = 4'd4;
  localparam logic [3:0] OP_CFG_READ  = 4'd5;
  localparam logic [3:0] OP_MALFORMED = 4'd15;   // response to an unknown opcode

  // HEADER FIELDS
  localparam int HDR_OP_LSB    = 0;
  localparam int HDR_TAG_LSB   = 4;
  localparam int HDR_LINE_LSB  = 12;
  localparam int HDR_MASK_LSB  = 22;             // WRITE word mask
  localparam int HDR_ADDR_LSB  = 22;             // configuration register address
  localparam int HDR_ERR_BIT   = 22;             // response: error flag
  localparam int HDR_REFUSE_BIT = 23;            // response: WRITE refused

  // CONFIGURATION REGISTERS
  localparam logic [7:0] CFG_FLIP_THRESHOLD = 8'h00;
  localparam logic [7:0] CFG_HOME_POINTER   = 8'h01;
  localparam logic [7:0] CFG_SHADOW_POINTER = 8'h02;
  localparam logic [7:0] CFG_STATUS         = 8'h03;
  localparam logic [7:0] CFG_CODEWORD_ERRORS = 8'h04;
  localparam logic [7:0] CFG_TAG_ERRORS     = 8'h05;
  localparam logic [7:0] CFG_REFUSED_WRITES = 8'h06;
  localparam logic [7:0] CFG_INJECT         = 8'h07;

  // MEDIA FRAME HEADER
  localparam logic [3:0] MEDIA_READ      = 4'd1;  // tx: read request; rx: read data
  localparam logic [3:0] MEDIA_WRITE     = 4'd2;  // tx: write frame; rx: write acknowledgement
  localparam int MEDIA_PTR_LSB   = 4;
  localparam int MEDIA_ID_LSB    = 17;
  localparam int MEDIA_ID_BITS   = 16;

  // MASK TABLE ENTRY
  localparam int ENTRY_MASK_LSB   = 0;
  localparam int ENTRY_SLOT_LSB   = 32;
  localparam int ENTRY_HOME_LSB   = 38;
  localparam int ENTRY_SHADOW_LSB = 51;

  // SEC-DED check bits of a 64-bit word (extended Hamming, position code)
  function automatic logic [7:0] cw_check(input logic [63:0] data);
    logic [7:0] check;
    int position;
    int index;
    check = '0;
    index = 0;
    for (position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          if (position[bit_index]) check[bit_index] ^= data[index];
        end
        index++;
      end
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic logic cw_ok(input logic [71:0] codeword);
    return cw_check(codeword[63:0]) == codeword[71:64];
  endfunction

endpackage
