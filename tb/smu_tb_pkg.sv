`timescale 1ns / 1ps

package smu_tb_pkg;
  import smu_ref_pkg::*;

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a seed gives the same traffic
  // in every simulator.
  class smu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed) | 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low) return low;
      value = next();
      return low + int'(value[62:32] % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function codeword_t good_word();
      return encode(next());
    endfunction
  endclass

  // MEDIA BACK END STATE
  // Shared between the link model of one channel and the test: the store,
  // the back end's settings and what the link has seen.
  class smu_media_store;
    int        lane;
    stored_line_t store[int];

    int        latency;          // media cycles from request to answer
    int        jitter;           // extra media cycles, keeping the order
    int        buffers;          // flit buffers, one credit each after reset
    int        credit_delay;     // media cycles a flit holds its buffer
    bit        hold_acks;
    bit        hold_reads;
    bit        hold_credits;     // keep freed buffers, except credits_spare of them
    int        credits_spare;
    int        gap_percent;      // idle media cycles between answer flits

    int        read_requests;
    int        write_frames;
    int        aborts;
    int        merged_beats;
    int        answers_sent;
    int        dut_credits;      // credits the unit has given us
    int        credits_owed;     // credits we still owe the unit
    int        pending_answers;
    bit        frame_open;
    int        frame_flits;      // data flits of the open write frame
    int        flits_received;
    int        flits_sent;
    bit        link_ready;       // out of media reset, credits returned

    int unsigned beat_cycle[$];          // one entry per write data flit (two beats)
    int unsigned request_cycle[$];
    int          request_pointer[$];
    bit          request_write[$];
    int          request_slot[$];          // identifier bits [4:0]

    function new(int lane_number);
      lane         = lane_number;
      latency      = 12;
      jitter       = 0;
      buffers      = 8;
      credit_delay = 1;
      hold_acks    = 0;
      hold_reads   = 0;
      hold_credits = 0;
      credits_spare = 0;
      gap_percent  = 0;
      read_requests = 0;
      write_frames  = 0;
      aborts        = 0;
      merged_beats  = 0;
      answers_sent  = 0;
      dut_credits   = 0;
      credits_owed  = 0;
      pending_answers = 0;
      frame_open    = 0;
      frame_flits   = 0;
      flits_received = 0;
      flits_sent    = 0;
      link_ready    = 0;
    endfunction

    function line_t get(int pointer);
      line_t result;
      if (store.exists(pointer)) result = unpack_line(store[pointer]);
      else result = initial_line(lane, pointer);
      return result;
    endfunction

    function void put(int pointer, line_t data);
      store[pointer] = pack_line(data);
    endfunction

    function int beats_between(int unsigned first, int unsigned last);
      int count;
      count = 0;
      foreach (beat_cycle[i]) if (beat_cycle[i] >= first && beat_cycle[i] < last) count += 2;
      return count;
    endfunction

    function bit idle();
      return !frame_open && pending_answers == 0;
    endfunction
  endclass

  // REQUEST RECORD
  class smu_outstanding;
    smu_request     request;
    smu_response    expected;
    smu_commit_line lines[$];
    bit             optional;       // a reset may have lost the response
    bit             dropped;        // a host reset cut the packet
    bit             silenced;       // a reset took its response
    int unsigned    accept_cycle;
  endclass

  // BENCH ENVIRONMENT AND SCOREBOARD
  class smu_bench_env;
    smu_ref_model   model;
    smu_random      random;
    smu_media_store media[LANES];

    // Host side
    smu_request     host_queue[$];
    smu_outstanding outstanding[int];
    bit             tag_busy[256];
    int             next_tag;
    int             serial;
    int             idle_percent;     // idle codewords before a packet
    int             gap_percent;      // host cycles with host_in_valid low
    int             stall_percent;    // host cycles with host_out_ready low
    bit             hold_egress;
    int             egress_budget;    // flits still taken while hold_egress is set
    bit             hold_ingress;

    bit             armed;            // checks start once the first reset is asserted
    int             requests_sent;
    int             requests_taken;
    int             flits_in;         // request flits taken by the unit
    int             flits_out;        // response flits taken by the bench
    int             ready_kept;       // samples of host_in_ready high between rst_core_n and the next clk_host edge

    // Results
    int unsigned    cycle;
    int             checks;
    int             errors;
    int             max_errors;
    int             responses;
    int             optional_seen;
    int             cut_responses;
    int unsigned    accepted_cycle[int];   // by serial
    int unsigned    completed_cycle[int];  // by serial
    smu_response    completed[int];        // by serial, kept for tests that ask
    int             completion_order[$];   // sequences in arrival order
    bit             keep_completions;
    int unsigned    last_progress;
    int unsigned    deadline;

    function new(bit [63:0] seed);
      model  = new();
      random = new(seed);
      foreach (media[n]) media[n] = new(n);
      foreach (tag_busy[t]) tag_busy[t] = 0;
      next_tag        = 0;
      serial        = 0;
      idle_percent    = 0;
      gap_percent     = 0;
      stall_percent   = 0;
      hold_egress     = 0;
      egress_budget   = 0;
      hold_ingress    = 0;
      armed           = 0;
      requests_sent   = 0;
      requests_taken  = 0;
      flits_in        = 0;
      flits_out       = 0;
      ready_kept      = 0;
      cycle           = 0;
      checks          = 0;
      errors          = 0;
      max_errors      = 20;
      responses       = 0;
      optional_seen   = 0;
      cut_responses   = 0;
      keep_completions = 0;
      last_progress   = 0;
      deadline        = 200000;
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      $display("ERROR at %0t cycle %0d: %s", $realtime, cycle, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $finish;
      end
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition) fail(message);
    endfunction

    // TAGS
    function int tags_free();
      int count;
      count = 0;
      foreach (tag_busy[t]) if (!tag_busy[t]) count++;
      return count;
    endfunction

    function int alloc_tag();
      for (int i = 0; i < 256; i++) begin
        int tag;
        tag = (next_tag + i) % 256;
        if (!tag_busy[tag]) begin
          tag_busy[tag] = 1;
          next_tag = (tag + 1) % 256;
          return tag;
        end
      end
      return -1;
    endfunction

    // HOST EVENTS
    function void accepted(smu_request request);
      smu_outstanding entry;
      requests_taken++;
      entry = new();
      entry.request      = request;
      entry.expected     = model.process(request);
      entry.lines        = model.last_commit;
      entry.accept_cycle = cycle;
      if (request.observe_only) begin
        entry.expected.ignore_words = '1;
        entry.expected.value_mask   = '0;
        entry.expected.check_error  = 0;
      end
      if (model.last_note != "") fail({"bench: ", model.last_note, " (", request.describe(), ")"});
      if (outstanding.exists(request.tag)) fail($sformatf("bench: tag %0d reused while outstanding", request.tag));
      outstanding[request.tag] = entry;
      accepted_cycle[request.serial] = cycle;
      last_progress = cycle;
    endfunction

    function void dropped(smu_request request);
      smu_outstanding entry;
      requests_taken++;
      entry = new();
      entry.request  = request;
      entry.optional = 1;
      entry.dropped  = 1;
      outstanding[request.tag] = entry;
    endfunction

    function void response(smu_response got);
      smu_outstanding entry;
      smu_response expected;
      string where;
      responses++;
      last_progress = cycle;
      if (!outstanding.exists(got.tag)) begin
        fail($sformatf("response with no request waiting for its tag: %s", got.describe()));
        return;
      end
      entry = outstanding[got.tag];
      if (entry.dropped || entry.silenced) begin
        fail($sformatf("response to a request that a reset left unanswered: %s", got.describe()));
        outstanding.delete(got.tag);
        return;
      end
      expected = entry.expected;
      where = $sformatf("response to %s (lane %0d)", entry.request.describe(), lane_of(entry.request.line));
      check(got.opcode == expected.opcode, $sformatf("%s: opcode %0d, expected %0d", where, got.opcode, expected.opcode));
      if (expected.check_line)
        check(got.line == expected.line, $sformatf("%s: line %0d, expected %0d", where, got.line, expected.line));
      if (expected.check_error)
        check(got.error == expected.error, $sformatf("%s: error flag %0d, expected %0d", where, got.error, expected.error));
      check(got.refused == expected.refused, $sformatf("%s: refused flag %0d, expected %0d", where, got.refused, expected.refused));
      check(got.data.size() == expected.data.size(),
            $sformatf("%s: %0d data codewords, expected %0d", where, got.data.size(), expected.data.size()));
      // A response that a core reset cut on its way out ends in fill codewords
      if (entry.optional) begin
        bit cut;
        cut = 0;
        foreach (got.data[i]) begin
          if (got.data[i] == FILL_CODEWORD) cut = 1;
          if (cut) begin
            check(got.data[i] == FILL_CODEWORD, $sformatf("%s: codeword %0d after fill codewords is not a fill codeword", where, i));
            if (expected.opcode == OP_READ && i < WORDS) expected.ignore_words[i] = 1;
            if (expected.opcode == OP_CFG_READ) expected.value_mask = '0;
          end
        end
        if (cut) cut_responses++;
      end
      if (got.data.size() == expected.data.size()) begin
        if (expected.opcode == OP_READ) begin
          int wrong;
          wrong = 0;
          for (int w = 0; w < WORDS; w++) begin
            if (!expected.ignore_words[w] && got.data[w] != expected.data[w]) begin
              if (wrong < 4)
                fail($sformatf("%s: word %0d is %018h, expected %018h", where, w, got.data[w], expected.data[w]));
              wrong++;
            end
          end
          checks++;
          if (wrong > 4) fail($sformatf("%s: %0d words wrong in all", where, wrong));
        end else if (expected.opcode == OP_CFG_READ) begin
          if (expected.value_mask != 0)
            check(got.data[0][71:64] == 8'h00, $sformatf("%s: check byte %02h of a register value", where, got.data[0][71:64]));
          check((got.data[0][63:0] & expected.value_mask) == (expected.data[0][63:0] & expected.value_mask),
                $sformatf("%s: value %0h, expected %0h (compared bits %0h)", where, got.data[0][63:0],
                          expected.data[0][63:0], expected.value_mask));
        end
      end
      if (entry.optional) optional_seen++;
      completed_cycle[entry.request.serial] = cycle;
      if (keep_completions) begin
        completed[entry.request.serial] = got;
        completion_order.push_back(entry.request.serial);
      end
      outstanding.delete(got.tag);
      tag_busy[got.tag] = 0;
    endfunction

    function void report_outstanding(string when);
      int shown;
      shown = 0;
      foreach (outstanding[tag]) begin
        if (!outstanding[tag].optional && shown < 6) begin
          fail($sformatf("%s: missing response to %s, taken at cycle %0d", when,
                         outstanding[tag].request.describe(), outstanding[tag].accept_cycle));
          shown++;
        end
      end
      if (requests_taken < requests_sent) fail($sformatf("%s: %0d requests never taken by the unit", when, requests_sent - requests_taken));
    endfunction

    function int mandatory_outstanding();
      int count;
      count = 0;
      foreach (outstanding[tag]) if (!outstanding[tag].optional) count++;
      return count;
    endfunction

    function bit commit_outstanding();
      foreach (outstanding[tag]) begin
        if (!outstanding[tag].optional && outstanding[tag].request.opcode == OP_COMMIT) return 1;
      end
      return 0;
    endfunction

    function bit done(int serial_number);
      return completed_cycle.exists(serial_number);
    endfunction

    // RESET EVENTS
    // No request taken before a host reset is answered after it.
    function void host_reset();
      foreach (outstanding[tag]) begin
        outstanding[tag].optional = 1;
        outstanding[tag].silenced = 1;
      end
      model.host_reset();
    endfunction

    // A response whose header host egress offered before a core reset took
    // hold is still sent; the host model names these tags.
    function void started(int tag);
      if (outstanding.exists(tag) && !outstanding[tag].dropped) outstanding[tag].silenced = 0;
    endfunction

    function void media_reset();
      model.media_reset();
    endfunction

    // Commits still waiting at a core reset are sorted by when the unit took
    // them, so that the chain of each line is applied oldest first.
    function void core_reset(bit block);
      smu_commit_line pending[$];
      smu_outstanding waiting[$];
      foreach (outstanding[tag]) begin
        if (!outstanding[tag].dropped) waiting.push_back(outstanding[tag]);
        outstanding[tag].optional = 1;
        outstanding[tag].silenced = 1;
      end
      waiting.sort() with (item.request.serial);
      foreach (waiting[i]) begin
        if (waiting[i].request.opcode == OP_COMMIT) begin
          foreach (waiting[i].lines[k]) pending.push_back(waiting[i].lines[k]);
        end
      end
      model.core_reset(block, pending);
    endfunction

    // Responses that a reset made optional can no longer come once the unit
    // has been quiet for a while, so their tags are freed.
    function void release_optional();
      int tags[$];
      foreach (outstanding[tag]) if (outstanding[tag].optional) tags.push_back(tag);
      foreach (tags[i]) begin
        outstanding.delete(tags[i]);
        tag_busy[tags[i]] = 0;
      end
    endfunction

    // MEDIA AGAINST THE MODEL
    // Every line that the back end has stored must equal the model's image,
    // and every line that the model has written must be stored.
    function void compare_media(string when);
      int wrong;
      wrong = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (media[lane].store[pointer]) begin
          line_t stored;
          line_t expected;
          bit [31:0] unknown;
          stored   = unpack_line(media[lane].store[pointer]);
          expected = model.media_line(lane, pointer);
          unknown  = model.media_unknown(lane, pointer);
          checks++;
          for (int w = 0; w < WORDS; w++) begin
            if (!unknown[w] && get_word(stored, w) != get_word(expected, w)) begin
              if (wrong < 6)
                fail($sformatf("media %s: lane %0d pointer %0d word %0d is %018h, expected %018h",
                               when, lane, pointer, w, get_word(stored, w), get_word(expected, w)));
              wrong++;
            end
          end
        end
      end
      foreach (model.image[index]) begin
        int lane;
        int pointer;
        lane    = index / 8192;
        pointer = index % 8192;
        checks++;
        if (!media[lane].store.exists(pointer) && model.image[index] != pack_line(initial_line(lane, pointer))) begin
          if (wrong < 6) fail($sformatf("media %s: lane %0d pointer %0d was never written", when, lane, pointer));
          wrong++;
        end
      end
      if (wrong > 6) fail($sformatf("media %s: %0d words or lines wrong in all", when, wrong));
    endfunction

    // Lines whose merge a reset left undecided take the back end's contents
    function void adopt_media(int lane, int pointer);
      model.set_media(lane, pointer, media[lane].get(pointer), '0);
    endfunction
  endclass

  smu_bench_env env;

endpackage
