package smu_ref_pkg;

  // UNITS
  localparam int LINES     = 1024;
  localparam int WORDS     = 32;
  localparam int BEATS     = 16;
  localparam int LANES     = 8;
  localparam int PLB_SLOTS = 64;
  localparam int THRESHOLD_RESET = 24;

  typedef bit [71:0]       codeword_t;
  typedef codeword_t       line_t [WORDS];
  typedef bit [2303:0]     stored_line_t;    // a line kept in an associative array

  // OPCODES
  localparam bit [3:0] OP_IDLE      = 4'd0;
  localparam bit [3:0] OP_WRITE     = 4'd1;
  localparam bit [3:0] OP_COMMIT    = 4'd2;
  localparam bit [3:0] OP_READ      = 4'd3;
  localparam bit [3:0] OP_CFG_WRITE = 4'd4;
  localparam bit [3:0] OP_CFG_READ  = 4'd5;
  localparam bit [3:0] OP_UNKNOWN   = 4'd15;

  // REGISTERS
  localparam bit [7:0] REG_THRESHOLD  = 8'h00;
  localparam bit [7:0] REG_HOME       = 8'h01;
  localparam bit [7:0] REG_SHADOW     = 8'h02;
  localparam bit [7:0] REG_STATUS     = 8'h03;
  localparam bit [7:0] REG_CW_ERRORS  = 8'h04;
  localparam bit [7:0] REG_TAG_ERRORS = 8'h05;
  localparam bit [7:0] REG_REFUSED    = 8'h06;
  localparam bit [7:0] REG_INJECT     = 8'h07;

  // Codeword that completes a response cut by a core reset; it fails its check
  localparam bit [71:0] FILL_CODEWORD = {8'hff, 64'h0};

  // MEDIA FRAMES
  localparam bit [3:0] FRAME_READ  = 4'd1;
  localparam bit [3:0] FRAME_WRITE = 4'd2;

  // CHECK CODE AND LINE HELPERS
  // The loops live in static class methods because the simulator expands
  // package functions at every call, which made the model too large to build.
  class smu_code;

    // Kept apart from the RTL package's check on purpose, so that the two
    // are written independently.
    static function bit [7:0] check_byte(bit [63:0] data);
      bit [7:0] check;
      int position;
      check = '0;
      position = 3;
      for (int index = 0; index < 64; index++) begin
        while ((position & (position - 1)) == 0) position++;
        for (int j = 0; j < 7; j++) begin
          if (((position >> j) & 1) == 1) check[j] = check[j] ^ data[index];
        end
        position++;
      end
      check[7] = (^data) ^ (^check[6:0]);
      return check;
    endfunction

    static function bit [63:0] mix64(bit [63:0] value);
      bit [63:0] x;
      x = value + 64'h9e3779b97f4a7c15;
      x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
      x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
      return x ^ (x >> 31);
    endfunction

    // Every pointer of every channel starts with good codewords that depend
    // on lane, pointer and word, so that the back end and the model agree
    // without a table.
    static function line_t initial_line(int lane, int pointer);
      line_t line;
      for (int w = 0; w < WORDS; w++) begin
        bit [63:0] data;
        data = mix64({32'h5a17, 8'(lane), 16'(pointer), 8'(w)});
        line[w] = {check_byte(data), data};
      end
      return line;
    endfunction

    static function stored_line_t pack_line(line_t line);
      stored_line_t packed_line;
      for (int w = 0; w < WORDS; w++) packed_line[72*w +: 72] = line[w];
      return packed_line;
    endfunction

    static function line_t unpack_line(stored_line_t packed_line);
      line_t line;
      for (int w = 0; w < WORDS; w++) line[w] = packed_line[72*w +: 72];
      return line;
    endfunction

    static function int popcount32(bit [31:0] value);
      int count;
      count = 0;
      for (int i = 0; i < 32; i++) count += value[i];
      return count;
    endfunction

  endclass

  function automatic bit [7:0] check_byte(bit [63:0] data);
    return smu_code::check_byte(data);
  endfunction

  function automatic bit codeword_ok(codeword_t word);
    return smu_code::check_byte(word[63:0]) == word[71:64];
  endfunction

  function automatic codeword_t encode(bit [63:0] data);
    return {smu_code::check_byte(data), data};
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    return smu_code::mix64(value);
  endfunction

  function automatic line_t initial_line(int lane, int pointer);
    return smu_code::initial_line(lane, pointer);
  endfunction

  function automatic stored_line_t pack_line(line_t line);
    return smu_code::pack_line(line);
  endfunction

  function automatic line_t unpack_line(stored_line_t packed_line);
    return smu_code::unpack_line(packed_line);
  endfunction

  function automatic int popcount32(bit [31:0] value);
    return smu_code::popcount32(value);
  endfunction

  // LINE ACCESS
  function automatic codeword_t get_word(line_t line, int word);
    return line[word];
  endfunction

  function automatic line_t put_word(line_t line, int word, codeword_t value);
    line_t result;
    result = line;
    result[word] = value;
    return result;
  endfunction

  function automatic line_t blank_line();
    line_t line;
    foreach (line[w]) line[w] = '0;
    return line;
  endfunction

  function automatic int lane_of(int line);
    return line & 7;
  endfunction

  function automatic bit [31:0] beat_words(bit [15:0] beats);
    bit [31:0] words;
    words = '0;
    for (int b = 0; b < 16; b++) begin
      if (beats[b]) words[2*b +: 2] = 2'b11;
    end
    return words;
  endfunction

  // REQUESTS
  class smu_request;
    bit [3:0]  opcode;
    bit [7:0]  tag;
    bit [9:0]  line;
    bit [31:0] mask;
    bit [7:0]  address;
    bit [63:0] value;
    bit [7:0]  header_check;      // ignored by the unit, so the bench fills it
    codeword_t data[$];           // WRITE words in ascending order, or the CFG_WRITE value
    int        serial;          // order of issue, for messages
    bit        observe_only;      // the bench wants the value, not a comparison

    function codeword_t header();
      bit [63:0] fields;
      fields = '0;
      fields[3:0]   = opcode;
      fields[11:4]  = tag;
      fields[21:12] = line;
      if (opcode == OP_WRITE) fields[53:22] = mask;
      if (opcode == OP_CFG_WRITE || opcode == OP_CFG_READ) fields[29:22] = address;
      return {header_check, fields};
    endfunction

    function int length();
      return 1 + data.size();
    endfunction

    function codeword_t codeword(int index);
      if (index == 0) return header();
      return data[index - 1];
    endfunction

    function string describe();
      case (opcode)
        OP_WRITE:     return $sformatf("WRITE tag %0d line %0d mask %08h", tag, line, mask);
        OP_COMMIT:    return $sformatf("COMMIT tag %0d", tag);
        OP_READ:      return $sformatf("READ tag %0d line %0d", tag, line);
        OP_CFG_WRITE: return $sformatf("CFG_WRITE tag %0d address %0d line %0d value %0h", tag, address, line, value);
        OP_CFG_READ:  return $sformatf("CFG_READ tag %0d address %0d line %0d", tag, address, line);
        default:      return $sformatf("opcode %0d tag %0d", opcode, tag);
      endcase
    endfunction
  endclass

  // RESPONSES
  class smu_response;
    bit [3:0]  opcode;
    bit [7:0]  tag;
    bit [9:0]  line;
    bit        error;
    bit        refused;
    codeword_t data[$];

    // What the comparison may ignore
    bit        check_line;
    bit        check_error;
    bit [31:0] ignore_words;       // READ words that are not predicted
    bit [63:0] value_mask;         // CFG_READ bits that are compared

    function new();
      check_line  = 1;
      check_error = 1;
      ignore_words = '0;
      value_mask  = '1;
    endfunction

    function string describe();
      return $sformatf("opcode %0d tag %0d line %0d error %0d refused %0d words %0d",
                       opcode, tag, line, error, refused, data.size());
    endfunction
  endclass

  // One line of a COMMIT, as kept for reset handling
  class smu_commit_line;
    int        line;
    bit        flip;
    bit [12:0] home_before;
    bit [12:0] shadow_before;
    line_t     old_data;
    line_t     new_data;
  endclass

  // A state that a line may be found in after a core reset
  class smu_candidate;
    bit [12:0] home;
    bit [12:0] shadow;
    line_t     data;
  endclass

  class smu_uncertain_line;
    smu_candidate candidates[$];
  endclass

  // BLOCK MODEL
  class smu_ref_model;

    // Registers
    int unsigned threshold;
    bit [31:0]   codeword_errors;
    bit [31:0]   tag_errors;
    bit [31:0]   refused_writes;
    bit          inject;
    bit          registers_known;
    int unsigned epoch;
    bit          epoch_known;

    // Table pointers
    bit [12:0] home[LINES];
    bit [12:0] shadow[LINES];
    bit        home_loaded[LINES];
    bit        shadow_loaded[LINES];

    // Media image, keyed by lane * 8192 + pointer
    stored_line_t image[int];
    bit [31:0] image_unknown[int];

    // Open transaction
    bit [31:0] open_mask[LINES];
    line_t     open_data[LINES];
    bit [15:0] open_bad_tag[LINES];
    int        open_lines;

    // Reset bookkeeping
    smu_uncertain_line uncertain[int];
    smu_commit_line    last_commit[$];
    string             last_note;

    function new();
      threshold       = THRESHOLD_RESET;
      codeword_errors = '0;
      tag_errors      = '0;
      refused_writes  = '0;
      inject          = 0;
      registers_known = 1;
      epoch           = 0;
      epoch_known     = 0;
      open_lines      = 0;
      for (int l = 0; l < LINES; l++) begin
        home[l]          = '0;
        shadow[l]        = '0;
        home_loaded[l]   = 0;
        shadow_loaded[l] = 0;
        open_mask[l]     = '0;
        open_data[l]     = blank_line();
        open_bad_tag[l]  = '0;
      end
    endfunction

    // MEDIA IMAGE
    function int key(int lane, int pointer);
      return lane * 8192 + pointer;
    endfunction

    function line_t media_line(int lane, int pointer);
      line_t result;
      if (image.exists(key(lane, pointer))) result = unpack_line(image[key(lane, pointer)]);
      else result = initial_line(lane, pointer);
      return result;
    endfunction

    function bit [31:0] media_unknown(int lane, int pointer);
      if (image_unknown.exists(key(lane, pointer))) return image_unknown[key(lane, pointer)];
      return '0;
    endfunction

    function void set_media(int lane, int pointer, line_t data, bit [31:0] unknown);
      image[key(lane, pointer)] = pack_line(data);
      image_unknown[key(lane, pointer)] = unknown;
    endfunction

    function line_t line_value(int line);
      return media_line(lane_of(line), home[line]);
    endfunction

    // Line as a READ sees it: home with the open transaction's words over it
    function line_t visible_line(int line);
      line_t value;
      value = line_value(line);
      for (int w = 0; w < WORDS; w++) begin
        if (open_mask[line][w]) value[w] = open_data[line][w];
      end
      return value;
    endfunction

    function bit pointers_loaded(int line);
      return home_loaded[line] && shadow_loaded[line];
    endfunction

    // REQUEST PROCESSING
    // Requests are applied in the order the unit received them. The result is
    // the response that the unit must send for it.
    function smu_response process(smu_request request);
      smu_response response;
      response = new();
      response.opcode = request.opcode;
      response.tag    = request.tag;
      response.line   = request.line;
      last_note = "";
      last_commit.delete();
      case (request.opcode)
        OP_WRITE:     do_write(request, response);
        OP_COMMIT:    do_commit(request, response);
        OP_READ:      do_read(request, response);
        OP_CFG_WRITE: do_cfg_write(request, response);
        OP_CFG_READ:  do_cfg_read(request, response);
        default: begin
          response.opcode     = OP_UNKNOWN;
          response.error      = 1;
          response.check_line = 0;
        end
      endcase
      return response;
    endfunction

    function void do_write(smu_request request, smu_response response);
      int line;
      int index;
      bit [15:0] beats_written;
      line = request.line;
      if (request.mask == 0 || (open_mask[line] == 0 && open_lines >= PLB_SLOTS)) begin
        response.refused = 1;
        refused_writes++;
        return;
      end
      if (!pointers_loaded(line)) last_note = $sformatf("WRITE of line %0d before its pointers were loaded", line);
      if (open_mask[line] == 0) open_lines++;
      index = 0;
      beats_written = '0;
      for (int w = 0; w < WORDS; w++) begin
        if (request.mask[w]) begin
          open_data[line][w] = request.data[index];
          index++;
          beats_written[w / 2] = 1;
        end
      end
      open_mask[line] |= request.mask;

      // A rewritten beat gets a fresh tag; the inject register spoils the
      // tag of the first beat that this WRITE stores.
      for (int b = 0; b < BEATS; b++) begin
        if (beats_written[b]) begin
          open_bad_tag[line][b] = inject;
          inject = 0;
        end
      end
    endfunction

    function void do_commit(smu_request request, smu_response response);
      response.check_line = 0;
      for (int line = 0; line < LINES; line++) begin
        if (open_mask[line] != 0) begin
          smu_commit_line record;
          line_t merged;
          bit [31:0] unknown;
          int lane;
          lane = lane_of(line);
          record = new();
          record.line          = line;
          record.home_before   = home[line];
          record.shadow_before = shadow[line];
          record.old_data        = line_value(line);
          record.flip          = popcount32(open_mask[line]) >= int'(threshold);
          merged  = visible_line(line);
          unknown = media_unknown(lane, home[line]) & ~open_mask[line];
          for (int w = 0; w < WORDS; w++) begin
            if (!codeword_ok(get_word(merged, w))) begin
              codeword_errors++;
              response.error = 1;
            end
          end
          for (int b = 0; b < BEATS; b++) begin
            if (open_bad_tag[line][b] && open_mask[line][2*b +: 2] != 0) begin
              tag_errors++;
              response.error = 1;
              unknown |= open_mask[line] & beat_words(16'(1) << b);
            end
          end
          record.new_data = merged;
          if (record.flip) begin
            set_media(lane, shadow[line], merged, unknown);
            home[line]   = record.shadow_before;
            shadow[line] = record.home_before;
          end else begin
            set_media(lane, home[line], merged, unknown);
          end
          last_commit.push_back(record);
          open_mask[line]    = '0;
          open_bad_tag[line] = '0;
        end
      end
      open_lines = 0;
      epoch = (epoch + 1) % 16;
    endfunction

    function void do_read(smu_request request, smu_response response);
      int line;
      line_t value;
      bit [31:0] ignore;
      line = request.line;
      if (!pointers_loaded(line)) last_note = $sformatf("READ of line %0d before its pointers were loaded", line);
      value  = visible_line(line);
      ignore = media_unknown(lane_of(line), home[line]) & ~open_mask[line];
      if (line_uncertain(line)) ignore = '1;
      for (int w = 0; w < WORDS; w++) begin
        response.data.push_back(get_word(value, w));
        if (!codeword_ok(get_word(value, w))) begin
          codeword_errors++;
          response.error = 1;
        end
      end
      for (int b = 0; b < BEATS; b++) begin
        if (open_bad_tag[line][b] && open_mask[line][2*b +: 2] != 0) begin
          tag_errors++;
          response.error = 1;
          ignore |= open_mask[line] & beat_words(16'(1) << b);
        end
      end
      response.ignore_words = ignore;
    endfunction

    function bit known_address(bit [7:0] address);
      return address <= REG_INJECT;
    endfunction

    function void do_cfg_write(smu_request request, smu_response response);
      response.check_line = request.address == REG_HOME || request.address == REG_SHADOW;
      case (request.address)
        REG_THRESHOLD:  threshold = request.value[5:0];
        REG_HOME: begin
          home[request.line] = request.value[12:0];
          home_loaded[request.line] = 1;
        end
        REG_SHADOW: begin
          shadow[request.line] = request.value[12:0];
          shadow_loaded[request.line] = 1;
        end
        REG_STATUS:     last_note = "CFG_WRITE of the read-only status register";
        REG_CW_ERRORS:  codeword_errors = '0;
        REG_TAG_ERRORS: tag_errors = '0;
        REG_REFUSED:    refused_writes = '0;
        REG_INJECT:     inject = request.value[0];
        default:        response.error = 1;
      endcase
    endfunction

    // Status is predicted for a quiet unit only: no commit in flight, no
    // sweep and every slot held by the open transaction.
    function bit [63:0] status_value();
      bit [63:0] value;
      value = '0;
      value[6:0]  = 7'(open_lines);
      value[11:8] = 4'(epoch);
      return value;
    endfunction

    function void do_cfg_read(smu_request request, smu_response response);
      bit [63:0] value;
      response.check_line = request.address == REG_HOME || request.address == REG_SHADOW;
      value = '0;
      case (request.address)
        REG_THRESHOLD: begin
          value[5:0] = threshold[5:0];
          response.value_mask = 64'h3f;
        end
        REG_HOME: begin
          value[12:0] = home[request.line];
          response.value_mask = 64'h1fff;
        end
        REG_SHADOW: begin
          value[12:0] = shadow[request.line];
          response.value_mask = 64'h1fff;
        end
        REG_STATUS: begin
          value = status_value();
          response.value_mask = epoch_known ? 64'h3f7f : 64'h307f;
        end
        REG_CW_ERRORS: begin
          value[31:0] = codeword_errors;
          response.value_mask = 64'hffff_ffff;
        end
        REG_TAG_ERRORS: begin
          value[31:0] = tag_errors;
          response.value_mask = 64'hffff_ffff;
        end
        REG_REFUSED: begin
          value[31:0] = refused_writes;
          response.value_mask = 64'hffff_ffff;
        end
        REG_INJECT: begin
          value[0] = inject;
          response.value_mask = 64'h1;
        end
        default: begin
          response.error = 1;
          response.value_mask = '0;
        end
      endcase
      if (!registers_known && request.address != REG_HOME && request.address != REG_SHADOW) response.value_mask = '0;
      if ((request.address == REG_HOME || request.address == REG_SHADOW) && line_uncertain(request.line))
        response.value_mask = '0;
      response.data.push_back({8'h00, value});
    endfunction

    // RESETS
    // A host or media reset alone changes nothing that the model holds: the
    // requests that the unit had received all take effect, and merges in
    // flight start again from their home reads.
    function void host_reset();
    endfunction

    function void media_reset();
    endfunction

    // A core reset loses the open transaction and the PLB. Every COMMIT not
    // yet answered leaves its lines in one of the states of its chain. A
    // request taken before the reset never acts after it: complete packets
    // still queued in the ingress are dropped.
    function void core_reset(bit block, smu_commit_line pending[$]);
      for (int line = 0; line < LINES; line++) begin
        open_mask[line]    = '0;
        open_bad_tag[line] = '0;
      end
      open_lines  = 0;
      epoch_known = 0;
      if (block) begin
        threshold       = THRESHOLD_RESET;
        codeword_errors = '0;
        tag_errors      = '0;
        refused_writes  = '0;
        inject          = 0;
        registers_known = 1;
      end else begin
        registers_known = 0;
      end

      // Commit chains, oldest first
      foreach (pending[i]) begin
        smu_commit_line record;
        smu_candidate candidate;
        record = pending[i];
        if (!uncertain.exists(record.line)) begin
          uncertain[record.line] = new();
          candidate = new();
          candidate.home   = record.home_before;
          candidate.shadow = record.shadow_before;
          candidate.data   = record.old_data;
          uncertain[record.line].candidates.push_back(candidate);
        end
        candidate = new();
        candidate.home   = record.flip ? record.shadow_before : record.home_before;
        candidate.shadow = record.flip ? record.home_before : record.shadow_before;
        candidate.data   = record.new_data;
        uncertain[record.line].candidates.push_back(candidate);
      end
    endfunction


    // Registers after a core reset alone: each holds its old value or its
    // reset value. The bench reads them back and the model takes what it read.
    function string resolve_register(bit [7:0] address, bit [63:0] value);
      case (address)
        REG_THRESHOLD: begin
          if (value[5:0] != threshold[5:0] && value[5:0] != THRESHOLD_RESET)
            return $sformatf("flip_threshold %0d after core reset, expected %0d or %0d", value[5:0], threshold, THRESHOLD_RESET);
          threshold = value[5:0];
        end
        REG_CW_ERRORS: begin
          if (value[31:0] != codeword_errors && value[31:0] != 0)
            return $sformatf("codeword_errors %0d after core reset, expected %0d or 0", value[31:0], codeword_errors);
          codeword_errors = value[31:0];
        end
        REG_TAG_ERRORS: begin
          if (value[31:0] != tag_errors && value[31:0] != 0)
            return $sformatf("tag_errors %0d after core reset, expected %0d or 0", value[31:0], tag_errors);
          tag_errors = value[31:0];
        end
        REG_REFUSED: begin
          if (value[31:0] != refused_writes && value[31:0] != 0)
            return $sformatf("refused_writes %0d after core reset, expected %0d or 0", value[31:0], refused_writes);
          refused_writes = value[31:0];
        end
        REG_INJECT: begin
          if (value[0] != inject && value[0] != 0)
            return $sformatf("inject %0d after core reset, expected %0d or 0", value[0], inject);
          inject = value[0];
        end
        default: ;
      endcase
      return "";
    endfunction

    function void registers_resolved();
      registers_known = 1;
    endfunction

    function void learn_epoch(int unsigned value);
      epoch = value % 16;
      epoch_known = 1;
    endfunction

    // A line that a core reset left uncertain is read back (pointers and
    // data). The read must match one state of its chain.
    function string resolve_line(int line, bit [12:0] home_read, bit [12:0] shadow_read,
                                 line_t data, line_t shadow_stored);
      smu_uncertain_line entry;
      bit found;
      int lane;
      lane = lane_of(line);
      if (!uncertain.exists(line)) begin
        if (home_read != home[line] || shadow_read != shadow[line])
          return $sformatf("line %0d pointers home %0d shadow %0d after reset, expected %0d %0d",
                           line, home_read, shadow_read, home[line], shadow[line]);
        return "";
      end
      entry = uncertain[line];
      found = 0;
      foreach (entry.candidates[i]) begin
        smu_candidate candidate;
        bit match;
        candidate = entry.candidates[i];
        match = candidate.home == home_read && candidate.shadow == shadow_read;
        for (int w = 0; w < WORDS && match; w++) match = data[w] == candidate.data[w];
        if (match) found = 1;
      end
      if (!found) begin
        string states;
        states = "";
        foreach (entry.candidates[i])
          states = {states, $sformatf(" (home %0d shadow %0d word0 %018h)", entry.candidates[i].home,
                                      entry.candidates[i].shadow, get_word(entry.candidates[i].data, 0))};
        return $sformatf("line %0d after reset: home %0d shadow %0d word0 %018h matches none of%s",
                         line, home_read, shadow_read, get_word(data, 0), states);
      end
      home[line]   = home_read;
      shadow[line] = shadow_read;
      set_media(lane, home_read, data, '0);
      set_media(lane, shadow_read, shadow_stored, '0);
      uncertain.delete(line);
      return "";
    endfunction

    function bit line_uncertain(int line);
      return uncertain.exists(line);
    endfunction

  endclass

endpackage
