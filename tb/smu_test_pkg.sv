`timescale 1ns / 1ps

package smu_test_pkg;
  import smu_ref_pkg::*;
  import smu_tb_pkg::*;

  class smu_test;

    // READ latency check: host flit to lane input, then the lane's own budget
    localparam int INGRESS_ALLOWANCE = 13;
    localparam int LANE_READ_BUDGET  = 8;
    // Acknowledgement header at the lane to the retire's table write
    localparam int RETIRE_WINDOW     = 17;
    localparam int STREAM_LIMIT      = 2000;   // clk_core cycles a COMMIT may wait behind READs

    virtual smu_tb_if vif;
    real   period_ns;
    int    reset_cycles;              // minimum reset length, 40 ns and ten clk_host cycles
    string test_name;
    int unsigned wait_start;
    int          probe;               // a line that the last reset left decided

    function new(virtual smu_tb_if bench_if, real period, string name);
      vif          = bench_if;
      period_ns    = period;
      test_name    = name;
      reset_cycles = 40;
      while (real'(reset_cycles) * period_ns < 40.0) reset_cycles++;
      foreach (pointer_used[lane, pointer]) pointer_used[lane][pointer] = 0;
    endfunction

    // BASIC STEPS
    task cycles(int count);
      repeat (count) @(negedge vif.clk_core);
    endtask

    function smu_request new_request(bit [3:0] opcode, int line);
      smu_request request;
      request = new();
      request.opcode = opcode;
      request.line   = 10'(line);
      request.header_check = 8'(env.random.next());
      return request;
    endfunction

    task send(smu_request request);
      while (env.tags_free() < 4 || env.requests_sent - env.requests_taken > 64) @(negedge vif.clk_core);
      request.tag    = 8'(env.alloc_tag());
      request.serial = env.serial;
      env.serial++;
      env.requests_sent++;
      env.host_queue.push_back(request);
    endtask

    function smu_request make_write(int line, bit [31:0] mask);
      smu_request request;
      request = new_request(OP_WRITE, line);
      request.mask = mask;
      for (int w = 0; w < WORDS; w++) begin
        if (mask[w]) request.data.push_back(env.random.good_word());
      end
      return request;
    endfunction

    task write(int line, bit [31:0] mask);
      send(make_write(line, mask));
    endtask

    task commit();
      smu_request request;
      request = new_request(OP_COMMIT, env.random.range(0, 1023));
      send(request);
    endtask

    task read(int line);
      send(new_request(OP_READ, line));
    endtask

    function smu_request make_cfg_write(bit [7:0] address, int line, bit [63:0] value);
      smu_request request;
      request = new_request(OP_CFG_WRITE, line);
      request.address = address;
      request.value   = value;
      request.data.push_back({8'(env.random.next()), value});
      return request;
    endfunction

    task cfg_write(bit [7:0] address, int line, bit [63:0] value);
      send(make_cfg_write(address, line, value));
    endtask

    task cfg_read(bit [7:0] address, int line);
      smu_request request;
      request = new_request(OP_CFG_READ, line);
      request.address = address;
      send(request);
    endtask

    task wait_done(smu_request request, int limit, string what);
      int unsigned start;
      start = env.cycle;
      while (!env.done(request.serial) && env.cycle - start < limit) @(negedge vif.clk_core);
      if (!env.done(request.serial)) env.fail($sformatf("%s: no response to %s within %0d cycles", what, request.describe(), limit));
    endtask

    // Register value as the unit reports it, for steps that act on it
    task observe(bit [7:0] address, int line, output bit [63:0] value);
      smu_request request;
      request = new_request(OP_CFG_READ, line);
      request.address = address;
      request.observe_only = 1;
      env.keep_completions = 1;
      send(request);
      wait_done(request, 20000, "register read");
      value = env.done(request.serial) && env.completed.exists(request.serial) ?
              env.completed[request.serial].data[0][63:0] : '0;
    endtask

    task observe_line(int line, output line_t data);
      smu_request request;
      request = new_request(OP_READ, line);
      request.observe_only = 1;
      env.keep_completions = 1;
      send(request);
      wait_done(request, 20000, "line read");
      data = blank_line();
      if (env.done(request.serial) && env.completed.exists(request.serial)) begin
        for (int w = 0; w < WORDS; w++) data = put_word(data, w, env.completed[request.serial].data[w]);
      end
    endtask

    // WAITING FOR THE UNIT
    task drain(int limit, string when);
      int unsigned start;
      start = env.cycle;
      while ((env.requests_taken < env.requests_sent || env.mandatory_outstanding() > 0) && env.cycle - start < limit)
        @(negedge vif.clk_core);
      if (env.requests_taken < env.requests_sent || env.mandatory_outstanding() > 0) env.report_outstanding(when);
    endtask

    function bit media_idle();
      for (int n = 0; n < LANES; n++) if (!env.media[n].idle()) return 0;
      return 1;
    endfunction

    task quiet(int limit, string when);
      int unsigned start;
      drain(limit, when);
      start = env.cycle;
      while (!media_idle() && env.cycle - start < limit) @(negedge vif.clk_core);
      if (!media_idle()) env.fail($sformatf("%s: media links still busy after %0d cycles", when, limit));
      cycles(24);
    endtask

    // Registers, status and media contents at a quiet point
    task settle(string when);
      bit [63:0] status;
      quiet(40000, when);
      $display("cycle %0d: settling, %s", env.cycle, when);
      if (!env.model.epoch_known) begin
        observe(REG_STATUS, 0, status);
        env.model.learn_epoch(status[11:8]);
      end
      cfg_read(REG_STATUS, 0);
      cfg_read(REG_CW_ERRORS, 0);
      cfg_read(REG_TAG_ERRORS, 0);
      cfg_read(REG_REFUSED, 0);
      cfg_read(REG_THRESHOLD, 0);
      cfg_read(REG_INJECT, 0);
      quiet(20000, when);
      env.compare_media(when);
      for (int n = 0; n < LANES; n++) begin
        if (env.media[n].link_ready)
          env.check(env.media[n].dut_credits == 8,
                    $sformatf("%s: lane %0d holds %0d of its 8 receive credits while quiet", when, n, 8 - env.media[n].dut_credits));
      end
    endtask

    // POINTERS
    bit pointer_used [LANES][8192];

    function int fresh_pointer(int lane);
      int pointer;
      pointer = env.random.range(0, 8191);
      while (pointer_used[lane][pointer]) pointer = env.random.range(0, 8191);
      pointer_used[lane][pointer] = 1;
      return pointer;
    endfunction

    task load_pointers(int lines[$]);
      foreach (lines[i]) begin
        cfg_write(REG_HOME, lines[i], 64'(fresh_pointer(lane_of(lines[i]))));
        cfg_write(REG_SHADOW, lines[i], 64'(fresh_pointer(lane_of(lines[i]))));
      end
    endtask

    // Lines of a lane, by table index
    function int line_at(int lane, int index);
      return index * 8 + lane;
    endfunction

    function void pick_lines(int per_lane, ref int lines[$]);
      bit taken [128];
      lines.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (taken[i]) taken[i] = 0;
        for (int k = 0; k < per_lane; k++) begin
          int index;
          index = env.random.range(0, 127);
          while (taken[index]) index = env.random.range(0, 127);
          taken[index] = 1;
          lines.push_back(line_at(lane, index));
        end
      end
    endfunction

    // RESETS
    // A reset is asserted and released between a core edge and the falling
    // edge that follows it (offset as a fraction of the period), so that the
    // port samples taken before each edge stay valid.
    task reset_pulse(bit core, bit media, bit host, int length, real offset);
      @(posedge vif.clk_core);
      #(offset * period_ns);
      if (core) vif.rst_core_n = 0;
      if (media) vif.rst_media_n = 0;
      if (host) vif.rst_host_n = 0;
      repeat (length) @(posedge vif.clk_core);
      #(offset * period_ns);
      if (core) vif.rst_core_n = 1;
      if (media) vif.rst_media_n = 1;
      if (host) vif.rst_host_n = 1;
    endtask

    function real random_offset();
      return 0.05 + 0.40 * real'(env.random.range(0, 100)) / 100.0;
    endfunction

    task power_up();
      #(0.3 * period_ns);
      vif.rst_core_n  = 0;
      vif.rst_media_n = 0;
      vif.rst_host_n  = 0;
      env.armed   = 1;
      repeat (reset_cycles + 20) @(posedge vif.clk_core);
      #(0.3 * period_ns);
      vif.rst_core_n  = 1;
      vif.rst_media_n = 1;
      vif.rst_host_n  = 1;
    endtask

    // After a core or block reset: the first request waits at the port while
    // the sweep runs, a COMMIT then closes whatever reached the new
    // transaction, and every line that the reset left undecided is read back.
    task recover_core(bit block, int probe_line, string when);
      smu_request first;
      smu_request flush;
      bit [63:0] value;
      int lines[$];
      first = new_request(OP_READ, probe_line);
      send(first);
      flush = new_request(OP_COMMIT, 0);
      send(flush);
      wait_done(flush, 20000, {when, ", flush"});
      if (!block) begin
        bit [7:0] registers[$] = '{REG_THRESHOLD, REG_CW_ERRORS, REG_TAG_ERRORS, REG_REFUSED, REG_INJECT};
        foreach (registers[i]) begin
          string message;
          observe(registers[i], 0, value);
          message = env.model.resolve_register(registers[i], value);
          env.check(message == "", {when, ": ", message});
        end
        env.model.registers_resolved();
      end
      foreach (env.model.uncertain[line]) lines.push_back(line);
      foreach (lines[i]) begin
        bit [63:0] home;
        bit [63:0] shadow;
        line_t data;
        string message;
        int lane;
        lane = lane_of(lines[i]);
        observe(REG_HOME, lines[i], home);
        observe(REG_SHADOW, lines[i], shadow);
        observe_line(lines[i], data);
        message = env.model.resolve_line(lines[i], home[12:0], shadow[12:0], data, env.media[lane].get(shadow[12:0]));
        env.check(message == "", {when, ": ", message});
      end
      settle_after_reset(when);
    endtask

    // Responses that a reset may have lost can come until the unit is quiet.
    task settle_after_reset(string when);
      bit [63:0] status;
      int unsigned start;
      start = env.cycle;
      status = '1;
      while ((status[12] || !media_idle()) && env.cycle - start < 30000) begin
        cycles(50);
        observe(REG_STATUS, 0, status);
      end
      env.check(!status[12], {when, ": commit still in flight long after the reset"});
      quiet(20000, when);
      cycles(100);
      env.release_optional();
      settle(when);
    endtask

    // THROUGHPUT
    function real lowest_rate(int unsigned first, int unsigned last, output int lane);
      real lowest;
      lowest = 1.0e9;
      lane = 0;
      for (int n = 0; n < LANES; n++) begin
        real rate;
        rate = real'(env.media[n].beats_between(first, last)) / real'(last - first);
        if (rate < lowest) begin
          lowest = rate;
          lane = n;
        end
      end
      return lowest;
    endfunction

    // RANDOM TRAFFIC
    int pool[$];
    int recent[$];           // lines of the last COMMIT, for READs that meet merges
    int open_lines[$];

    function bit [31:0] random_mask();
      bit [31:0] mask;
      int start;
      mask = '0;
      case (env.random.range(0, 9))
        0, 1: mask[env.random.range(0, 31)] = 1;
        2: mask[2*env.random.range(0, 15) +: 2] = 2'b11;
        3, 4: begin
          start = 8 * env.random.range(0, 3);
          mask[start +: 8] = 8'hff;
        end
        5: mask = '1;
        6: for (int w = 0; w < 32; w++) mask[w] = env.random.chance(25);
        7: mask = 32'h0101_0101 << env.random.range(0, 7);
        8: for (int w = 0; w < 32; w++) mask[w] = env.random.chance(85);
        default: mask[2*env.random.range(0, 15) + 1] = 1;
      endcase
      if (mask == 0) mask[0] = 1;
      return mask;
    endfunction

    function int pick(ref int lines[$]);
      return lines[env.random.range(0, lines.size() - 1)];
    endfunction

    task random_request();
      int choice;
      choice = env.random.range(0, 99);
      if (choice < 48) begin
        int line;
        line = pick(pool);
        write(line, random_mask());
        open_lines.push_back(line);
      end else if (choice < 58) begin
        commit();
        recent = open_lines;
        open_lines.delete();
      end else if (choice < 95) begin
        if (recent.size() > 0 && env.random.chance(50)) read(pick(recent));
        else if (open_lines.size() > 0 && env.random.chance(40)) read(pick(open_lines));
        else read(pick(pool));
      end else if (choice < 97) begin
        cfg_read(REG_THRESHOLD, 0);
      end else if (choice < 98) begin
        send(new_request(4'(env.random.range(6, 15)), pick(pool)));
      end else if (choice < 99) begin
        cfg_read(8'(env.random.range(8, 255)), 0);
      end else begin
        cfg_write(8'(env.random.range(8, 255)), 0, env.random.next());
      end
    endtask

    task random_burst(int count, int pause_percent);
      repeat (count) begin
        random_request();
        if (env.random.chance(pause_percent)) cycles(env.random.range(1, 40));
      end
    endtask

    task random_setup(bit calm);
      for (int n = 0; n < LANES; n++) begin
        env.media[n].latency      = env.random.range(2, calm ? 30 : 120);
        env.media[n].jitter       = env.random.range(0, 6);
        env.media[n].gap_percent  = calm ? 0 : env.random.range(0, 25);
        env.media[n].credit_delay = env.random.range(1, calm ? 2 : 8);
      end
      env.idle_percent  = env.random.range(0, 30);
      env.gap_percent   = calm ? 0 : env.random.range(0, 30);
      env.stall_percent = calm ? 0 : env.random.range(0, 40);
    endtask

    // The lanes take the threshold when they decide, so it changes only
    // while no commit is in flight.
    task set_threshold(int value);
      smu_request request;
      quiet(20000, "before a threshold change");
      request = make_cfg_write(REG_THRESHOLD, 0, 64'(value));
      send(request);
      wait_done(request, 5000, "threshold write");
    endtask

    task start_pool(int per_lane);
      pick_lines(per_lane, pool);
      load_pointers(pool);
      recent.delete();
      open_lines.delete();
      settle("pointers loaded");
    endtask

    // WORKLOAD AND STRIDED
    // Transactions of 32 lines, four in each lane, each line written by one
    // WRITE, with the COMMIT sent right behind the last WRITE so that merges
    // overlap the next transaction. Four groups of lines rotate, so a line
    // comes back only after three other transactions. The strided run's back
    // end answers after 17 clk_media cycles, the latency up to which the
    // target must hold.
    task test_stream(bit strided);
      int transactions;
      int depth;
      int groups;
      int sequences[$];
      int lines[$];
      int lane;
      real rate;
      transactions = 16;
      if (!$value$plusargs("depth=%d", depth)) depth = 4;
      if (!$value$plusargs("groups=%d", groups)) groups = 4;
      if (!$value$plusargs("transactions=%d", transactions)) transactions = 16;
      for (int index = 0; index < depth * groups; index++)
        for (int n = 0; n < LANES; n++) lines.push_back(line_at(n, index));
      load_pointers(lines);
      pool = lines;
      settle("pointers loaded");
      for (int n = 0; n < LANES; n++) begin
        if (!$value$plusargs("latency=%d", env.media[n].latency)) env.media[n].latency = strided ? 17 : 16;
        env.media[n].credit_delay = 1;
      end
      env.idle_percent = 0;
      env.gap_percent  = 0;
      env.stall_percent = 0;

      for (int t = 0; t < transactions; t++) begin
        smu_request request;
        int group;
        group = t % groups;
        for (int i = 0; i < depth; i++) begin
          for (int n = 0; n < LANES; n++) begin
            bit [31:0] mask;
            mask = strided ? (32'h1111_1111 << env.random.range(0, 3)) : (32'hff << (8 * env.random.range(0, 3)));
            write(line_at(n, depth * group + i), mask);
          end
        end
        request = new_request(OP_COMMIT, 0);
        send(request);
        sequences.push_back(request.serial);
      end
      settle("end of stream");

      if (env.accepted_cycle.exists(sequences[1]) && env.accepted_cycle.exists(sequences[transactions - 2])) begin
        int unsigned first;
        int unsigned last;
        first = env.accepted_cycle[sequences[1]];
        last  = env.accepted_cycle[sequences[transactions - 2]];
        rate  = lowest_rate(first, last, lane);
        $display("window cycles %0d to %0d, lowest lane %0d", first, last, lane);
        for (int n = 0; n < LANES; n++)
          $display("lane %0d merged beats in window %0d", n, env.media[n].beats_between(first, last));
        if (strided) begin
          $display("FIGURE strided_lane_beats_per_cycle %0.3f", rate);
          env.check(rate >= 0.3, $sformatf("strided writes give %0.3f merged beats per cycle in lane %0d, below 0.3", rate, lane));
        end else begin
          $display("FIGURE lane_beats_per_cycle %0.3f", rate);
        end
      end else begin
        env.fail("throughput window: COMMITs never taken");
      end
    endtask

    // RANDOM
    task test_random();
      start_pool(6);
      for (int segment = 0; segment < 4; segment++) begin
        random_setup(0);
        set_threshold(env.random.chance(40) ? 24 : env.random.range(0, 33));
        random_burst(140, 20);
        commit();
        settle($sformatf("random segment %0d", segment));
      end
    endtask

    // DIRECTED
    int per_lane = 20;

    function int lane_line(int lane, int k);
      return pool[lane * per_lane + k];
    endfunction

    // A wait that gives up after a limit, failing the run
    function bit expired(int unsigned start, int limit, string what);
      if (env.cycle - start < limit) return 0;
      env.fail($sformatf("%s: still waiting after %0d cycles", what, limit));
      return 1;
    endfunction

    task at_strobe(int count);
      repeat (count) @(posedge vif.strobe);
    endtask

    // Two WRITEs to the two words of one beat, in separate flits and in one
    // flit, then READ and COMMIT; a WRITE, READ and WRITE of one line back to
    // back.
    task directed_beats();
      smu_request first;
      smu_request second;
      int line;
      line = lane_line(0, 0);
      first = make_write(line, 32'h0000_0040);
      send(first);
      wait_done(first, 2000, "beat write");
      second = make_write(line, 32'h0000_0080);
      send(second);
      wait_done(second, 2000, "beat write");
      read(line);
      commit();
      read(line);
      settle("two WRITEs of one beat");

      write(lane_line(1, 0), 32'h0000_0001);
      write(lane_line(1, 0), 32'h0000_0002);
      write(lane_line(2, 0), 32'h0000_0030);
      write(lane_line(2, 0), 32'h0000_0020);
      read(lane_line(2, 0));
      write(lane_line(3, 0), 32'h0000_0100);
      read(lane_line(3, 0));
      write(lane_line(3, 0), 32'h0000_0200);
      read(lane_line(3, 0));
      write(lane_line(4, 0), 32'h0000_00f0);
      read(lane_line(4, 0));
      write(lane_line(4, 0), 32'h0000_00f0);
      read(lane_line(4, 0));
      commit();
      read(lane_line(1, 0));
      read(lane_line(2, 0));
      read(lane_line(3, 0));
      read(lane_line(4, 0));
      settle("WRITEs of one line in one flit");
    endtask

    // A line that retires early is written again before its COMMIT answers
    task directed_early_retire();
      smu_request done_commit;
      smu_request again;
      int early;
      int frames;
      early = lane_line(0, 1);
      env.media[1].hold_acks = 1;
      frames = env.media[0].write_frames;
      write(early, 32'h0000_0f00);
      for (int k = 1; k <= 4; k++) write(lane_line(1, k), 32'h00ff_0000);
      done_commit = new_request(OP_COMMIT, 0);
      send(done_commit);
      wait_start = env.cycle;
      while ((env.media[0].write_frames == frames || !env.media[0].idle()) && !expired(wait_start, 20000, "lane 0 line write and acknowledgement")) @(negedge vif.clk_core);
      cycles(60);
      env.check(!env.done(done_commit.serial), "COMMIT answered while lane 1 still waits for its write acknowledgements");
      again = make_write(early, 32'h0000_3000);
      send(again);
      wait_done(again, 3000, "WRITE of a line retired ahead of its COMMIT");
      env.check(!env.done(done_commit.serial), "COMMIT answered before lane 1's acknowledgements were let through");
      env.media[1].hold_acks = 0;
      wait_done(done_commit, 5000, "COMMIT after the held acknowledgements");
      read(early);
      commit();
      read(early);
      settle("line retired ahead of its COMMIT");
    endtask

    // READs pin PLB slots: a full PLB of flipping lines, READs of those lines
    // while they retire, and a WRITE that waits for a slot
    task directed_pinned_reads();
      int spare;
      set_threshold(1);
      for (int n = 0; n < LANES; n++) env.media[n].latency = 60;
      for (int k = 0; k < 8; k++)
        for (int n = 0; n < LANES; n++) write(lane_line(n, k), 32'h1 << env.random.range(0, 31));
      commit();
      read(lane_line(0, 0));
      read(lane_line(5, 3));
      read(lane_line(7, 7));
      spare = lane_line(2, 8);
      write(spare, 32'h0000_0004);
      read(lane_line(3, 2));
      read(spare);
      write(lane_line(6, 6), 32'h8000_0000);
      read(lane_line(6, 6));
      commit();
      read(spare);
      settle("READs across flips with the PLB full");
      set_threshold(24);

      // Several READs pin one slot in every lane; a WRITE of the same words
      // must wait for all of them, so they return the old words
      for (int n = 0; n < LANES; n++) write(lane_line(n, 9), 32'h0f0f_0f0f);
      quiet(5000, "before the pinned slot case");
      for (int n = 0; n < LANES; n++) begin
        for (int k = 0; k < 6; k++) read(lane_line(n, 9));
      end
      for (int n = 0; n < LANES; n++) begin
        write(lane_line(n, 9), 32'h0f0f_0f0f);
        read(lane_line(n, 9));
      end
      commit();
      settle("a WRITE behind READs that pin its slot");
      for (int n = 0; n < LANES; n++) env.media[n].latency = 10;
    endtask

    // Completion order: lane 0 waits on slow media, lane 1 answers first
    task directed_completion_order();
      smu_request slow;
      smu_request fast;
      env.keep_completions = 1;
      env.media[0].latency = 400;
      write(lane_line(0, 2), 32'h0000_000f);
      commit();
      cycles(20);
      slow = new_request(OP_READ, lane_line(0, 3));
      send(slow);
      fast = new_request(OP_READ, lane_line(1, 3));
      send(fast);
      wait_done(fast, 3000, "READ of lane 1 behind a READ of a busy lane 0");
      env.check(!env.done(slow.serial), "READ of the busy lane 0 answered before the READ of lane 1");
      wait_done(slow, 5000, "READ of the busy lane 0");
      env.media[0].latency = 10;
      settle("completion order");

      // More lines in one lane than it has merge slots, then READs to it
      for (int k = 0; k < 17; k++) write(lane_line(0, k), 32'h1 << k);
      commit();
      env.stall_percent = 60;
      for (int k = 0; k < 8; k++) read(lane_line(0, k));
      settle("COMMIT of 17 lines in one lane with READs behind it");
      env.stall_percent = 0;
    endtask

    // A line retires only on its write acknowledgement
    task directed_ack_hold();
      smu_request held_commit;
      smu_request held_write;
      bit [63:0] status;
      int line;
      int frames;
      int unsigned released;
      line = lane_line(3, 5);
      env.media[3].hold_acks = 1;
      frames = env.media[3].write_frames;
      write(line, 32'h0f0f_0000);
      held_commit = new_request(OP_COMMIT, 0);
      send(held_commit);
      wait_start = env.cycle;
      while ((env.media[3].write_frames == frames) && !expired(wait_start, 20000, "lane 3 line write")) @(negedge vif.clk_core);
      cycles(300);
      env.check(!env.done(held_commit.serial), "COMMIT answered before its line's write acknowledgement");
      observe(REG_STATUS, 0, status);
      env.check(status[12] == 1'b1, "status shows no commit in flight while an acknowledgement is held");
      read(line);
      held_write = make_write(line, 32'h0000_0011);
      send(held_write);
      cycles(300);
      env.check(!env.done(held_write.serial), "WRITE to a line whose merge has not retired was not held");
      released = env.cycle;
      env.media[3].hold_acks = 0;
      wait_done(held_commit, 3000, "COMMIT after its acknowledgement");
      wait_done(held_write, 3000, "WRITE held on a merging line");
      commit();
      read(line);
      settle("retire waits for the acknowledgement");
    endtask

    // READ that meets a merge: from the host flit to its read request frame
    function int read_frame_after(int lane, int unsigned after, int pointer);
      for (int i = 0; i < env.media[lane].request_cycle.size(); i++) begin
        if (env.media[lane].request_cycle[i] > after && !env.media[lane].request_write[i] &&
            env.media[lane].request_pointer[i] == pointer)
          return int'(env.media[lane].request_cycle[i] - after);
      end
      return -1;
    endfunction

    task directed_read_latency();
      smu_request miss;
      smu_request hit;
      int plain_line;
      int merge_line;
      int miss_latency;
      int hit_latency;
      int requests;
      plain_line = lane_line(2, 6);
      merge_line = lane_line(2, 7);
      env.media[2].latency = 150;
      quiet(5000, "before the READ latency check");
      miss = new_request(OP_READ, plain_line);
      send(miss);
      wait_done(miss, 3000, "READ for the latency check");
      miss_latency = read_frame_after(2, env.accepted_cycle[miss.serial], env.model.home[plain_line]);

      write(merge_line, 32'h0000_0300);
      requests = env.media[2].read_requests;
      commit();
      wait_start = env.cycle;
      while ((env.media[2].read_requests == requests) && !expired(wait_start, 20000, "lane 2 home read of the merge")) @(negedge vif.clk_core);
      cycles(40);
      hit = new_request(OP_READ, merge_line);
      send(hit);
      wait_done(hit, 3000, "READ of a merging line");
      hit_latency = read_frame_after(2, env.accepted_cycle[hit.serial], env.model.home[merge_line]);
      $display("READ from host flit to media read request: %0d core cycles clean, %0d meeting a merge", miss_latency, hit_latency);
      env.check(miss_latency > 0 && hit_latency > 0, "READ latency check found no read request frame");
      env.check(hit_latency <= INGRESS_ALLOWANCE + LANE_READ_BUDGET,
                $sformatf("READ meeting a merge took %0d core cycles to its media link, limit %0d",
                          hit_latency, INGRESS_ALLOWANCE + LANE_READ_BUDGET));
      env.check(hit_latency <= miss_latency + 1,
                $sformatf("READ meeting a merge took %0d core cycles, a clean READ %0d", hit_latency, miss_latency));
      env.media[2].latency = 10;
      settle("READ latency");
    endtask

    // Core reset just before the last flit of a merge's line write. The back
    // end returns one credit only, so the frame stops with its last flit
    // owed and the reset must cut it.
    task directed_abort();
      int line;
      int aborts;
      line = lane_line(4, 8);
      aborts = env.media[4].aborts;
      quiet(5000, "before the abort case");
      env.media[4].hold_credits  = 1;
      env.media[4].credits_spare = 1;
      write(line, 32'h000f_ffff);
      commit();
      wait_start = env.cycle;
      while (!(env.media[4].frame_open && env.media[4].frame_flits == 7) && !expired(wait_start, 5000, "seventh data flit of the lane 4 line write"))
        @(negedge vif.clk_core);
      cycles(40);
      env.check(env.media[4].frame_open && env.media[4].frame_flits == 7, "lane 4 line write did not stop before its last flit");
      reset_pulse(1, 0, 0, reset_cycles, 0.1);
      cycles(20);
      env.check(env.media[4].aborts == aborts + 1, "write frame cut by a core reset was not aborted on the media link");
      env.media[4].hold_credits = 0;
      probe = lane_line(0, 9);
      recover_core(0, probe, "core reset before the last flit of a write frame");
    endtask

    // Home reads issued before a core reset return after it, while a new merge
    // of another line in the same lane waits for its own home read
    task directed_stale_reads();
      int old_line;
      int new_line;
      int requests;
      old_line = lane_line(5, 8);
      new_line = lane_line(5, 9);
      env.media[5].latency = 500;
      requests = env.media[5].read_requests;
      write(old_line, 32'h0000_f00f);
      commit();
      wait_start = env.cycle;
      while ((env.media[5].read_requests == requests) && !expired(wait_start, 20000, "lane 5 home read of the merge")) @(negedge vif.clk_core);
      cycles(10);
      reset_pulse(1, 0, 0, reset_cycles, 0.3);
      read(lane_line(5, 10));
      write(new_line, 32'h0f00_0000);
      commit();
      probe = lane_line(0, 10);
      recover_core(0, probe, "home reads across a core reset");
      read(new_line);
      env.media[5].latency = 10;
      settle("home reads across a core reset");
    endtask

    // PROTOCOL MODEL CASES
    // A READ, then a WRITE and COMMIT of its line, all queued in a lane whose
    // transmit credits are withheld: home reads must leave in command order,
    // so the READ returns the old line.
    task directed_read_overtaken();
      int line;
      int flits;
      line = lane_line(3, 11);
      quiet(5000, "before the overtaken READ case");
      flits = env.media[3].flits_received;
      env.media[3].hold_credits  = 1;
      env.media[3].credits_spare = 0;
      for (int k = 0; k < 8; k++) read(lane_line(3, 12 + k % 4));
      wait_start = env.cycle;
      while ((env.media[3].flits_received < flits + 8) && !expired(wait_start, 5000, "lane 3 home reads"))
        @(negedge vif.clk_core);
      read(line);
      write(line, 32'h0000_0c00);
      commit();
      cycles(100);
      env.media[3].hold_credits = 0;
      settle("READ ahead of a merge of its line, link stalled");
    endtask

    // Media resets: one between a line write and its acknowledgement, one
    // with a READ's and a merge's home reads outstanding
    task directed_media_resets();
      smu_request held_commit;
      int line;
      int frames;
      int requests;
      line = lane_line(6, 11);
      env.media[6].hold_acks = 1;
      frames = env.media[6].write_frames;
      write(line, 32'h00f0_0000);
      held_commit = new_request(OP_COMMIT, 0);
      send(held_commit);
      wait_start = env.cycle;
      while ((env.media[6].write_frames == frames) && !expired(wait_start, 5000, "lane 6 line write"))
        @(negedge vif.clk_core);
      cycles(20);
      env.check(!env.done(held_commit.serial), "COMMIT answered before its write acknowledgement");
      reset_pulse(0, 1, 0, reset_cycles, 0.2);
      env.media[6].hold_acks = 0;
      wait_done(held_commit, 5000, "COMMIT whose acknowledgement a media reset lost");
      read(line);

      env.media[6].latency = 200;
      requests = env.media[6].read_requests;
      read(lane_line(6, 12));
      write(lane_line(6, 13), 32'h0000_ff00);
      commit();
      wait_start = env.cycle;
      while ((env.media[6].read_requests < requests + 2) && !expired(wait_start, 5000, "lane 6 home reads"))
        @(negedge vif.clk_core);
      cycles(10);
      reset_pulse(0, 1, 0, reset_cycles, 0.3);
      env.media[6].latency = 10;
      settle("media resets with home reads and a line write outstanding");
    endtask

    // A read answer held across seven core resets must still be dropped; the
    // generation count wraps at eight.
    task directed_generation();
      int requests;
      env.media[6].hold_reads = 1;
      requests = env.media[6].read_requests;
      read(lane_line(6, 14));
      wait_start = env.cycle;
      while ((env.media[6].read_requests == requests) && !expired(wait_start, 5000, "lane 6 home read"))
        @(negedge vif.clk_core);
      for (int k = 0; k < 7; k++) begin
        reset_pulse(1, 0, 0, reset_cycles, 0.2);
        cycles(150);
      end
      cycles(500);
      env.media[6].hold_reads = 0;
      read(lane_line(6, 15));
      probe = lane_line(0, 11);
      recover_core(0, probe, "read answer held across seven core resets");
    endtask

    // An answer held across eight core resets, each after the previous sweep,
    // then a new home read of the same lane with the same identifier. The
    // old answer, read data or a write acknowledgement, comes first and must
    // be dropped.
    localparam int SWEEP_CYCLES = 600;

    task held_answer_wrap(int lane, bit acknowledgement);
      smu_request second;
      int requests;
      int frames;
      int held;
      string what;
      what = acknowledgement ? "write acknowledgement" : "read answer";
      requests = env.media[lane].read_requests;
      frames   = env.media[lane].write_frames;
      if (acknowledgement) begin
        env.media[lane].hold_acks = 1;
        write(lane_line(lane, 0), 32'h0000_0f00);
        commit();
        wait_start = env.cycle;
        while ((env.media[lane].write_frames == frames) && !expired(wait_start, 5000, "first write frame"))
          @(negedge vif.clk_core);
        requests = env.media[lane].read_requests;
      end else begin
        env.media[lane].hold_reads = 1;
        read(lane_line(lane, 0));
        wait_start = env.cycle;
        while ((env.media[lane].read_requests == requests) && !expired(wait_start, 5000, "first home read"))
          @(negedge vif.clk_core);
        requests++;
      end
      held = env.media[lane].request_slot.size() - 1;

      for (int k = 0; k < 8; k++) begin
        reset_pulse(1, 0, 0, reset_cycles, 0.2);
        cycles(SWEEP_CYCLES);
      end

      if (acknowledgement) begin
        write(lane_line(lane, 1), 32'h00f0_0000);
        second = new_request(OP_COMMIT, 0);
      end else begin
        second = new_request(OP_READ, lane_line(lane, 1));
      end
      send(second);
      wait_start = env.cycle;
      while ((env.media[lane].read_requests == requests) && !expired(wait_start, 5000, "second home read"))
        @(negedge vif.clk_core);
      env.check(env.media[lane].request_slot[held] == env.media[lane].request_slot[held + 1],
                $sformatf("lane %0d: held %s for slot %0d, new home read for slot %0d, so the identifiers differ",
                          lane, what, env.media[lane].request_slot[held], env.media[lane].request_slot[held + 1]));

      env.media[lane].hold_acks  = 0;
      env.media[lane].hold_reads = 0;
      wait_done(second, 5000, $sformatf("lane %0d after eight core resets", lane));
      probe = lane_line(0, 0);
      recover_core(0, probe, $sformatf("%s held across eight core resets", what));
    endtask

    task test_reset_core_wrap();
      per_lane = 2;
      pool.delete();
      for (int n = 0; n < LANES; n++) begin
        pool.push_back(line_at(n, 11));
        pool.push_back(line_at(n, 65));
      end
      load_pointers(pool);
      settle("pointers loaded");
      env.idle_percent  = 0;
      env.gap_percent   = 0;
      env.stall_percent = 0;
      for (int n = 0; n < LANES; n++) env.media[n].latency = 10;
      held_answer_wrap(7, 0);
      held_answer_wrap(6, 1);
    endtask

    // Core resets around a flip's commit response: once the response has
    // left, the line must read back committed after the sweep. A flip without
    // a reset first gives the time from acknowledgement to response.
    task flip_to_ack(int line, int bit_number, output smu_request flip_commit, output int unsigned ack_cycle);
      int answers;
      answers = env.media[7].answers_sent;
      write(line, 32'h0000_0001 << bit_number);
      flip_commit = new_request(OP_COMMIT, 0);
      send(flip_commit);
      wait_start = env.cycle;
      at_strobe(1);
      while ((env.media[7].answers_sent < answers + 2) && !expired(wait_start, 5000, "lane 7 acknowledgement"))
        at_strobe(1);
      ack_cycle = env.cycle;
    endtask

    task directed_response_window();
      smu_request flip_commit;
      int unsigned ack_cycle;
      int delay;
      set_threshold(1);
      flip_to_ack(lane_line(7, 11), 0, flip_commit, ack_cycle);
      wait_done(flip_commit, 2000, "flip for the response window");
      delay = int'(env.completed_cycle[flip_commit.serial] - ack_cycle);
      $display("flip commit response %0d core cycles after its acknowledgement", delay);
      for (int step = 0; step < 6; step++) begin
        int offset;
        offset = delay - 12 + 4 * step;
        if (offset < 0) offset = 0;
        flip_to_ack(lane_line(7, 11 + step % 3), step + 1, flip_commit, ack_cycle);
        at_strobe(offset);
        $display("cycle %0d: core reset %0d cycles after the acknowledgement, commit response %0s", env.cycle, offset,
                 env.done(flip_commit.serial) ? "taken" : "not yet taken");
        reset_pulse(1, 0, 0, reset_cycles, 0.3);
        probe = lane_line(0, 12);
        recover_core(0, probe, $sformatf("core reset %0d cycles after a flip's acknowledgement", offset));
      end
      set_threshold(24);
    endtask

    // MERGE SLOTS
    // With its home read answers held, a lane fills every merge slot with
    // READs and puts only the first READ's home read on its link, and the
    // commands behind wait in the crossbar stage. Once the answers flow, the
    // READs send their home reads in turn, one from each merge slot.
    localparam int MERGE_SLOTS = 8;

    function void check_slots(int lane, int first, int expected, bit [31:0] slots, string when);
      bit [31:0] seen;
      int count;
      seen = '0;
      count = 0;
      for (int i = first; i < env.media[lane].request_slot.size(); i++) begin
        if (!env.media[lane].request_write[i]) begin
          count++;
          seen[env.media[lane].request_slot[i]] = 1;
        end
      end
      env.check(count == expected,
                $sformatf("%s: lane %0d sent %0d home reads, %0d expected", when, lane, count, expected));
      env.check(seen == slots, $sformatf("%s: lane %0d home reads used merge slots %0h, expected %0h", when, lane, seen, slots));
    endfunction

    // READs of table indices first to first + 7 fill every slot of every
    // lane. With spoil, the fifth READ of each lane is of index 10, whose
    // PLB beat has a spoiled tag, so that it takes slot 4. Then a READ that
    // pins a PLB slot (index 8) waits with a plain READ (index 9) behind it.
    // The ten READs of a lane then take their turns, and slots 0 and 1 are
    // used again by the last two.
    task fill_slots(int first, bit spoil, string when);
      int reads[LANES];
      int start[LANES];
      bit full;
      for (int n = 0; n < LANES; n++) begin
        env.media[n].hold_reads = 1;
        reads[n] = env.media[n].read_requests;
        start[n] = env.media[n].request_slot.size();
      end
      for (int k = 0; k < MERGE_SLOTS; k++)
        for (int n = 0; n < LANES; n++) read(lane_line(n, spoil && k == 4 ? 10 : first + k));
      wait_start = env.cycle;
      full = 0;
      while (!full && !expired(wait_start, 3000, {when, ": home read of the first READ"})) begin
        @(negedge vif.clk_core);
        full = 1;
        for (int n = 0; n < LANES; n++) if (env.media[n].read_requests == reads[n]) full = 0;
      end
      for (int n = 0; n < LANES; n++) begin
        read(lane_line(n, 8));
        read(lane_line(n, 9));
      end
      cycles(200);
      for (int n = 0; n < LANES; n++) check_slots(n, start[n], 1, 32'h1, {when, ", answers held"});
      for (int n = 0; n < LANES; n++) env.media[n].hold_reads = 0;
      quiet(5000, when);
      for (int n = 0; n < LANES; n++)
        check_slots(n, start[n], MERGE_SLOTS + 2, (32'(1) << MERGE_SLOTS) - 32'(1), {when, ", READs in turn"});
    endtask

    // A merge takes slot 0 and a READ slot 1, and the READ's home data is
    // held until the merge's write frame is out and READs fill slots 2 to 7,
    // waiting for their turn behind slot 1, with one more READ waiting. The READ's response then runs while the
    // merge's acknowledgement arrives, so slot 1 and slot 0 are freed on
    // consecutive edges and the waiting READ takes slot 1 alone.
    function bit all_lanes_above(int counts[LANES], int least[LANES]);
      for (int n = 0; n < LANES; n++) if (counts[n] < least[n]) return 0;
      return 1;
    endfunction

    task slot_handover();
      int reads[LANES];
      int frames[LANES];
      int flits[LANES];
      int counts[LANES];
      int least[LANES];
      int others[6] = '{15, 16, 17, 18, 19, 11};
      bit held;
      int latency;
      latency = 30;
      for (int n = 0; n < LANES; n++) begin
        env.media[n].latency = latency;
        reads[n]  = env.media[n].read_requests;
        frames[n] = env.media[n].write_frames;
        flits[n]  = env.media[n].flits_sent;
        write(lane_line(n, 13), 32'h0000_00f0);
      end
      commit();

      wait_start = env.cycle;
      do begin
        @(negedge vif.clk_core);
        foreach (counts[n]) begin
          counts[n] = env.media[n].read_requests;
          least[n]  = reads[n] + 1;
        end
      end while (!all_lanes_above(counts, least) && !expired(wait_start, 3000, "home reads of the merges in slot 0"));
      for (int n = 0; n < LANES; n++) read(lane_line(n, 14));

      // The merge's home data is under way once its first flit has left
      wait_start = env.cycle;
      do begin
        @(negedge vif.clk_core);
        foreach (counts[n]) begin
          counts[n] = env.media[n].read_requests;
          least[n]  = reads[n] + 2;
          if (env.media[n].flits_sent > flits[n]) env.media[n].hold_reads = 1;
        end
      end while (!all_lanes_above(counts, least) && !expired(wait_start, 3000, "home reads of the READs in slot 1"));
      wait_start = env.cycle;
      do begin
        @(negedge vif.clk_core);
        foreach (counts[n]) begin
          counts[n] = env.media[n].write_frames;
          least[n]  = frames[n] + 1;
          if (env.media[n].flits_sent > flits[n]) env.media[n].hold_reads = 1;
        end
      end while (!all_lanes_above(counts, least) && !expired(wait_start, 3000, "write frames of the merges in slot 0"));
      for (int n = 0; n < LANES; n++) env.check(env.media[n].hold_reads, $sformatf("lane %0d: merge write frame before its home data left", n));

      foreach (reads[n]) foreach (others[k]) read(lane_line(n, others[k]));
      cycles(200);
      for (int n = 0; n < LANES; n++)
        env.check(env.media[n].read_requests == reads[n] + 2,
                  $sformatf("lane %0d: %0d home reads with a READ line out, 2 expected", n, env.media[n].read_requests - reads[n]));
      for (int n = 0; n < LANES; n++) read(lane_line(n, 2));
      cycles(4 * latency + 40);

      // The acknowledgement waits behind the READ's home data, then follows
      // it while the READ's response is still leaving the lane
      for (int n = 0; n < LANES; n++) begin
        env.media[n].hold_acks  = 1;
        env.media[n].hold_reads = 0;
        counts[n] = env.media[n].answers_sent;
        least[n]  = 0;
      end
      wait_start = env.cycle;
      do begin
        @(negedge vif.clk_core);
        held = 0;
        foreach (counts[n]) begin
          if (env.media[n].hold_acks) begin
            if (least[n] == 0 && env.media[n].answers_sent > counts[n]) least[n] = env.cycle + 6;
            if (least[n] != 0 && env.cycle >= least[n]) env.media[n].hold_acks = 0;
            else held = 1;
          end
        end
      end while (held && !expired(wait_start, 3000, "home data of the READs in slot 1"));
      for (int n = 0; n < LANES; n++) env.media[n].hold_acks = 0;
      quiet(5000, "slot 0 freed right after slot 1");
      for (int n = 0; n < LANES; n++) env.media[n].latency = 10;
    endtask

    task directed_slots();
      smu_request rewrite[LANES];
      int reads[LANES];
      bit seen;

      // A merge in slot 0 retires right behind the last beat of a READ while
      // more READs wait for slots, so that a slot is taken in the cycle
      // after slot 0 is freed
      for (int n = 0; n < LANES; n++) begin
        write(lane_line(n, 12), 32'h0000_0f00);
        reads[n] = env.media[n].read_requests;
      end
      commit();
      wait_start = env.cycle;
      seen = 0;
      while (!seen && !expired(wait_start, 3000, "home reads of the merges")) begin
        @(negedge vif.clk_core);
        seen = 1;
        for (int n = 0; n < LANES; n++) if (env.media[n].read_requests == reads[n]) seen = 0;
      end
      for (int k = 0; k < 16; k++)
        for (int n = 0; n < LANES; n++) read(lane_line(n, k));
      quiet(5000, "READs queued behind a merge");
      slot_handover();

      for (int n = 0; n < LANES; n++) write(lane_line(n, 8), 32'h1 << (2 * n));
      fill_slots(0, 0, "every merge slot busy");

      for (int n = 0; n < LANES; n++) begin
        smu_request request;
        request = make_cfg_write(REG_INJECT, 0, 64'h1);
        send(request);
        wait_done(request, 2000, "inject write");
        request = make_write(lane_line(n, 10), 32'h0000_0100);
        send(request);
        wait_done(request, 2000, "WRITE with a spoiled tag");
      end
      fill_slots(0, 1, "every merge slot busy again, spoiled READ in slot 4");

      // The pinning READs are done, so a WRITE of the same words goes ahead
      for (int n = 0; n < LANES; n++) begin
        rewrite[n] = make_write(lane_line(n, 8), 32'h1 << (2 * n));
        send(rewrite[n]);
      end
      for (int n = 0; n < LANES; n++) wait_done(rewrite[n], 3000, "WRITE to a line whose READs have completed");
      for (int n = 0; n < LANES; n++) read(lane_line(n, 8));
      commit();
      settle("merge slots");
    endtask

    // Pointer reads of a lane's lines keep coming while a READ of that lane
    // sends its data, and none may land queued the READ response.
    task directed_pointer_reads();
      for (int n = 0; n < LANES; n++) begin
        read(lane_line(n, 11));
        for (int k = 0; k < 32; k++) cfg_read(k % 2 == 0 ? REG_HOME : REG_SHADOW, lane_line(n, k % per_lane));
      end
      settle("pointer reads beside READ responses");
    endtask

    task test_directed();
      per_lane = 20;
      start_pool(per_lane);
      random_setup(1);
      for (int n = 0; n < LANES; n++) env.media[n].latency = 10;
      env.idle_percent = 0;
      env.gap_percent  = 0;
      directed_beats();
      directed_early_retire();
      directed_pinned_reads();
      directed_completion_order();
      directed_ack_hold();
      directed_read_latency();
      directed_abort();
      directed_stale_reads();
      directed_read_overtaken();
      directed_media_resets();
      directed_generation();
      directed_response_window();

      // The slot cases come last, so that the cases above keep the PLB
      // slots they have always had
      commit();
      settle("before the merge slot cases");
      directed_slots();
      directed_pointer_reads();
    endtask

    // ERRORS
    function void corrupt_media(int line, int word, bit [71:0] flips);
      int lane;
      int pointer;
      line_t data;
      lane    = lane_of(line);
      pointer = env.model.home[line];
      data    = env.media[lane].get(pointer);
      data    = put_word(data, word, get_word(data, word) ^ flips);
      env.media[lane].put(pointer, data);
      env.model.set_media(lane, pointer, data, env.model.media_unknown(lane, pointer));
    endfunction

    task test_errors();
      smu_request request;
      int line;
      per_lane = 6;
      start_pool(per_lane);
      random_setup(1);
      env.stall_percent = 0;

      // Failing codewords in WRITE data, in every lane and with a COMMIT of
      // its own so that each lane's error flag counts: one check bit, one
      // data bit, two data bits and the overall parity bit
      for (int n = 0; n < LANES; n++) begin
        line = lane_line(n, 0);
        request = make_write(line, n % 2 == 0 ? 32'h0000_0008 : 32'h0000_00f0);
        request.data[0] = request.data[0] ^ (72'h1 << (64 + env.random.range(0, 7)));
        if (n % 2 == 1) begin
          request.data[1] = request.data[1] ^ (72'h1 << env.random.range(0, 63));
          request.data[2] = request.data[2] ^ (72'h1 << 5) ^ (72'h1 << 40);
          request.data[3] = request.data[3] ^ (72'h1 << 71);
        end
        send(request);
        read(line);
        commit();
        read(line);
      end
      settle("failing codewords in WRITE data");

      // Failing codewords in media data, kept by a merge in every lane
      for (int n = 0; n < LANES; n++) begin
        line = lane_line(n, 1);
        corrupt_media(line, 5 + n, 72'h1 << env.random.range(0, 71));
        read(line);
        write(line, 32'h0000_0003);
        commit();
        read(line);
      end
      settle("failing codewords kept by merges");

      // and by a flip in every lane
      set_threshold(1);
      for (int n = 0; n < LANES; n++) begin
        line = lane_line(n, 2);
        corrupt_media(line, 30 - n, 72'h3 << env.random.range(0, 60));
        write(line, 32'h0000_0001);
        commit();
        read(line);
      end
      settle("failing codewords in media data");
      set_threshold(24);

      // PLB tag mismatch through the inject register
      line = lane_line(4, 0);
      request = make_cfg_write(REG_INJECT, 0, 64'h1);
      send(request);
      wait_done(request, 2000, "inject write");
      cfg_read(REG_INJECT, 0);
      request = make_write(line, 32'h0010_0000);
      send(request);
      wait_done(request, 2000, "WRITE with a spoiled tag");
      cfg_read(REG_INJECT, 0);
      write(lane_line(5, 0), 32'h0000_0001);
      request = new_request(OP_READ, line);
      send(request);
      wait_done(request, 2000, "READ of a spoiled beat");
      request = new_request(OP_COMMIT, 0);
      send(request);
      wait_done(request, 4000, "COMMIT of a spoiled beat");
      read(line);
      read(lane_line(5, 0));
      settle("PLB tag mismatch");

      // Unknown opcodes and addresses, and an empty WRITE
      for (int opcode = 6; opcode < 16; opcode++) send(new_request(4'(opcode), lane_line(6, 0)));
      cfg_read(8'h08, 0);
      cfg_read(8'hff, 0);
      cfg_write(8'h09, 0, 64'h1234);
      cfg_write(8'h80, 0, 64'h1);
      write(lane_line(6, 1), 32'h0);
      settle("unknown requests");

      // Counters clear on any write
      cfg_write(REG_CW_ERRORS, 0, env.random.next());
      cfg_write(REG_TAG_ERRORS, 0, env.random.next());
      cfg_write(REG_REFUSED, 0, env.random.next());
      settle("counters cleared");
    endtask

    // LIMITS
    task test_limits();
      smu_request request;
      int extra[$];
      per_lane = 10;
      start_pool(per_lane);
      random_setup(1);
      for (int n = 0; n < LANES; n++) env.media[n].latency = 10;
      env.stall_percent = 0;

      // Every PLB slot in use and no commit in flight: the next new line is refused
      for (int k = 0; k < 8; k++)
        for (int n = 0; n < LANES; n++) write(lane_line(n, k), 32'h1 << (k + n));
      quiet(5000, "PLB full");
      cfg_read(REG_STATUS, 0);
      write(lane_line(0, 8), 32'h0000_0001);
      write(lane_line(3, 9), 32'h0000_ff00);
      write(lane_line(0, 0), 32'h8000_0000);
      read(lane_line(0, 8));
      commit();
      settle("WRITE refused with the PLB full");

      // Every PLB slot in use with a commit in flight: the WRITE waits
      for (int n = 0; n < LANES; n++) env.media[n].latency = 80;
      for (int k = 0; k < 8; k++)
        for (int n = 0; n < LANES; n++) write(lane_line(n, k), 32'h3 << (2 * k));
      commit();
      write(lane_line(0, 8), 32'h0000_0001);
      write(lane_line(1, 9), 32'h0000_0002);
      commit();
      settle("WRITE held with the PLB full and a commit in flight");

      // All merge slots of lane 0 busy, READs of other lanes go on
      for (int index = 0; index < 128 && extra.size() < 30; index++) begin
        bit used;
        used = 0;
        foreach (pool[i]) if (pool[i] == line_at(0, index)) used = 1;
        if (!used) extra.push_back(line_at(0, index));
      end
      load_pointers(extra);
      quiet(5000, "extra lines");
      env.media[0].latency = 200;
      foreach (extra[i]) write(extra[i], 32'h1 << (i % 32));
      commit();
      cycles(60);
      request = new_request(OP_READ, lane_line(1, 2));
      send(request);
      wait_done(request, 400, "READ of lane 1 while every merge slot of lane 0 is busy");
      read(extra[0]);
      read(lane_line(5, 2));
      settle("merge slots busy");
      for (int n = 0; n < LANES; n++) env.media[n].latency = 10;

      // Transmit credits scarce: the lane stops between flits, frames stay whole
      env.media[2].credit_delay = 40;
      for (int k = 0; k < 6; k++) write(lane_line(2, k), 32'hffff_0000 >> k);
      commit();
      read(lane_line(2, 0));
      settle("transmit credits exhausted");
      env.media[2].credit_delay = 1;

      env.media[6].buffers = 1;
      reset_pulse(0, 1, 0, reset_cycles, 0.2);
      for (int k = 0; k < 4; k++) write(lane_line(6, k), 32'h0000_00ff << (4 * k));
      commit();
      read(lane_line(6, 1));
      settle("one transmit credit after a media reset");
      env.media[6].buffers = 8;
      reset_pulse(0, 1, 0, reset_cycles, 0.2);

      // Fifteen READs in flight on one PLB slot, the next waits for one of them
      begin
        int line;
        int requests;
        smu_request first;
        line = lane_line(4, 3);
        env.media[4].latency = 300;
        write(line, 32'h0000_0100);
        quiet(5000, "before the READ pin limit");
        requests = env.media[4].read_requests;
        first = new_request(OP_READ, line);
        send(first);
        for (int k = 0; k < 16; k++) read(line);
        wait_done(first, 5000, "first of seventeen READs on one slot");
        env.check(env.media[4].read_requests - requests <= 15,
                  $sformatf("%0d READs of one slot reached the media link while the first was in flight, at most 15 may",
                            env.media[4].read_requests - requests));
        settle("seventeen READs on one slot");
        env.media[4].latency = 10;
        commit();
      end

      // Host egress stalled: responses queue, read data and merges stop, none is lost
      env.hold_egress = 1;
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < LANES; n++) write(lane_line(n, k), 32'h0000_f000);
      commit();
      for (int k = 0; k < 5; k++)
        for (int n = 0; n < LANES; n++) read(lane_line(n, k));
      cycles(3000);
      env.hold_egress = 0;
      settle("host egress stalled");
    endtask

    // SLOT REUSE
    // Lane 0 sends a READ from merge slot 4 while its merges in slots 0 to 3
    // wait to retire and nine more READs wait for slots. With host egress
    // stalled behind a READ of lane 4, the egress then takes one flit at a
    // time, so that lane 0's response path stops at each point near the end
    // of that READ and the retires behind it. The CFG_READs of a round move
    // those stops by one codeword pair.
    localparam int REUSE_STEPS = 8;
    localparam int REUSE_HOLD  = 24;

    task slot_reuse_round(int offset);
      int reads;
      int answers;
      int blocker;
      int flits;
      $display("cycle %0d: slot reuse, offset %0d", env.cycle, offset);
      reads   = env.media[0].read_requests;
      answers = env.media[0].answers_sent;
      blocker = env.media[4].answers_sent;

      // Merges in slots 0 to 3, home data held
      env.hold_egress = 1;
      env.media[0].hold_reads = 1;
      for (int k = 0; k < 4; k++) write(lane_line(0, k), 32'h0000_0f00 >> k);
      commit();
      for (int k = 0; k < offset; k++) cfg_read(REG_THRESHOLD, 0);

      // Egress filled by lane 4
      read(lane_line(4, 0));
      wait_start = env.cycle;
      while (env.media[4].answers_sent == blocker && !expired(wait_start, 2000, "home data of the READ of lane 4"))
        @(negedge vif.clk_core);
      cycles(40);

      // READ in slot 4, answered ahead of the merges' acknowledgements
      wait_start = env.cycle;
      while (env.media[0].read_requests < reads + 4 && !expired(wait_start, 2000, "home reads of the merges"))
        @(negedge vif.clk_core);
      read(lane_line(0, 4));
      wait_start = env.cycle;
      while (env.media[0].read_requests < reads + 5 && !expired(wait_start, 2000, "home read of the READ in slot 4"))
        @(negedge vif.clk_core);
      env.media[0].hold_acks  = 1;
      env.media[0].hold_reads = 0;
      wait_start = env.cycle;
      while (env.media[0].answers_sent < answers + 5 && !expired(wait_start, 2000, "home data of the READ in slot 4"))
        @(negedge vif.clk_core);
      cycles(30);

      // READs behind it, more than the free slots
      for (int k = 5; k < 14; k++) read(lane_line(0, k));
      env.media[0].hold_acks = 0;
      cycles(100);

      // Egress one flit at a time
      repeat (REUSE_STEPS) begin
        flits = env.flits_out;
        env.egress_budget = 1;
        wait_start = env.cycle;
        while (env.flits_out == flits && !expired(wait_start, 200, "response flit through the stalled egress"))
          @(negedge vif.clk_core);
        cycles(REUSE_HOLD);
      end
      env.egress_budget = 0;
      env.hold_egress   = 0;
      quiet(5000, $sformatf("slot reuse, offset %0d", offset));
    endtask

    // The slot reuse and bank contention cases follow the limit cases in
    // one run, and start from the back end's and host's power-up settings.
    task calm_defaults();
      for (int n = 0; n < LANES; n++) begin
        env.media[n].latency      = 12;
        env.media[n].jitter       = 0;
        env.media[n].gap_percent  = 0;
        env.media[n].credit_delay = 1;
      end
      env.idle_percent  = 0;
      env.gap_percent   = 0;
      env.stall_percent = 0;
      settle("back to calm settings");
    endtask

    task test_slot_reuse();
      int lines[$];
      per_lane = 14;
      pick_lines(per_lane, pool);
      foreach (pool[i]) if (lane_of(pool[i]) == 0 || lane_of(pool[i]) == 4) lines.push_back(pool[i]);
      load_pointers(lines);
      settle("pointers loaded");
      for (int n = 0; n < LANES; n++) env.media[n].latency = 10;
      env.idle_percent  = 0;
      env.gap_percent   = 0;
      env.stall_percent = 0;
      for (int offset = 0; offset < 4; offset++) slot_reuse_round(offset);
      settle("slot reuse");
    endtask

    // RESETS
    // Core and block resets come with the host ingress idle, so that every
    // request the unit holds was taken before the reset; merges, READs and
    // responses are still in flight.
    task ingress_idle();
      int unsigned start;
      start = env.cycle;
      while (env.requests_taken < env.requests_sent && env.cycle - start < 20000) @(negedge vif.clk_core);
    endtask

    function int definite_line();
      foreach (pool[i]) begin
        int line;
        line = pool[(i + env.random.range(0, pool.size() - 1)) % pool.size()];
        if (!env.model.line_uncertain(line)) return line;
      end
      return pool[0];
    endfunction

    task test_reset_core();
      per_lane = 6;
      start_pool(per_lane);
      for (int round = 0; round < 4; round++) begin
        random_setup(1);
        random_burst(50, 5);
        ingress_idle();
        cycles(env.random.range(0, 60));
        reset_pulse(1, 0, 0, reset_cycles, random_offset());
        probe = definite_line();
        recover_core(0, probe, $sformatf("core reset %0d", round));
      end
      begin
        smu_request spanning;
        int flits;
        env.idle_percent = 0;
        env.gap_percent  = 0;
        spanning = make_write(pick(pool), 32'h000f_ffff);
        flits = env.flits_in;
        send(spanning);
        wait_start = env.cycle;
        at_strobe(1);
        while ((env.flits_in == flits) && !expired(wait_start, 20000, "request flit taken")) at_strobe(1);
        reset_pulse(1, 0, 0, reset_cycles, 0.2);
        probe = definite_line();
        recover_core(0, probe, "core reset between the flits of a WRITE");
      end
    endtask

    // rst_core_n falls a core cycle after the clk_host edge that took the
    // first flit of a WRITE, at a new offset each round. host_in_ready must
    // stay high until the next clk_host edge, which takes the second flit, and
    // the WRITE is delivered once its last flit arrives after the reset.
    task test_reset_core_ready();
      if (pool.size() == 0) begin
        per_lane = 4;
        start_pool(per_lane);
      end
      env.idle_percent = 0;
      env.gap_percent  = 0;
      for (int round = 0; round < 4; round++) begin
        smu_request spanning;
        int flits;
        int kept;
        spanning = make_write(pick(pool), 32'h000f_ffff);
        flits = env.flits_in;
        kept  = env.ready_kept;
        send(spanning);
        wait_start = env.cycle;
        at_strobe(1);
        while ((env.flits_in == flits) && !expired(wait_start, 20000, "request flit taken")) at_strobe(1);
        reset_pulse(1, 0, 0, reset_cycles, 0.1 + 0.1 * round);
        env.check(env.ready_kept > kept, $sformatf("round %0d: host_in_ready not seen high between rst_core_n and the next clk_host edge", round));
        probe = definite_line();
        recover_core(0, probe, $sformatf("core reset %0d between clk_host edges", round));
        wait_done(spanning, 2000, $sformatf("round %0d, WRITE taken across the core reset", round));
      end
    endtask

    // ACKNOWLEDGED FLIPS AT A CORE RESET
    // With host egress held, READs of the seven other lanes fill the egress
    // and both response chains. Two lines of one lane then flip and are
    // acknowledged, and a core reset follows. After the sweep both lines must
    // read back flipped, with the old shadow pointer as their home pointer.
    // The core reset may return flip_threshold to 24, so every round sets it.
    task flip_behind_egress(int lane, int wait_cycles);
      smu_request flip_commit;
      int lines[2];
      int answers;
      string when;
      when = $sformatf("lane %0d, core reset %0d cycles after the acknowledgements", lane, wait_cycles);
      $display("cycle %0d: flips behind a held egress, %s", env.cycle, when);
      lines[0] = lane_line(lane, 0);
      lines[1] = lane_line(lane, 1);
      set_threshold(1);
      env.hold_egress = 1;
      foreach (lines[i]) write(lines[i], 32'h0000_1000);
      for (int k = 0; k < 5; k++)
        for (int n = 0; n < LANES; n++) if (n != lane) read(lane_line(n, k));
      ingress_idle();
      cycles(1500);

      answers = env.media[lane].answers_sent;
      flip_commit = new_request(OP_COMMIT, 0);
      send(flip_commit);
      wait_start = env.cycle;
      while ((env.media[lane].answers_sent < answers + 4) && !expired(wait_start, 5000, {when, ", acknowledgements"}))
        @(negedge vif.clk_core);
      cycles(wait_cycles);
      env.check(!env.done(flip_commit.serial), {when, ": COMMIT answered through the held egress"});
      reset_pulse(1, 0, 0, reset_cycles, 0.3);
      env.hold_egress = 0;

      foreach (lines[i]) begin
        smu_candidate flipped;
        bit [63:0] home;
        line_t data;
        bit same;
        if (!env.model.line_uncertain(lines[i])) begin
          env.fail($sformatf("%s: line %0d was not pending at the reset", when, lines[i]));
          continue;
        end
        flipped = env.model.uncertain[lines[i]].candidates[$];
        observe(REG_HOME, lines[i], home);
        observe_line(lines[i], data);
        same = 1;
        for (int w = 0; w < WORDS; w++) if (data[w] != flipped.data[w]) same = 0;
        env.check(home[12:0] == flipped.home,
                  $sformatf("%s: line %0d home_pointer %0d, expected %0d after its flip", when, lines[i], home[12:0],
                            flipped.home));
        env.check(same, $sformatf("%s: line %0d read back without its acknowledged words", when, lines[i]));
      end
      probe = lane_line(lane, 2);
      recover_core(0, probe, when);
    endtask

    task test_reset_core_retire();
      per_lane = 5;
      start_pool(per_lane);
      for (int lane = 0; lane < LANES; lane++) flip_behind_egress(lane, 400);
      flip_behind_egress(3, 4000);
      set_threshold(24);
    endtask

    // ACKNOWLEDGED FLIP BEHIND A HELD READ OF ITS OWN LANE
    // As above, but a READ of a second line of the same lane is taken after
    // the flip's home read, so the back end answers the flip's home data,
    // the READ's home data and then the flip's acknowledgement. Host egress
    // holds the READ's response, and the core reset follows the
    // acknowledgement by wait_cycles. The flipped line must read back with
    // its new data from the old shadow pointer.
    task flip_behind_read(int lane, int wait_cycles);
      smu_request flip_commit;
      smu_request held_read;
      smu_candidate flipped;
      bit [63:0] home;
      line_t data;
      bit same;
      int line;
      int answers;
      int requests;
      int latency;
      string when;
      when = $sformatf("lane %0d, READ of the lane held by egress, core reset %0d cycles after the acknowledgement",
                       lane, wait_cycles);
      $display("cycle %0d: flip behind a held READ, %s", env.cycle, when);
      line = lane_line(lane, 0);
      set_threshold(1);
      write(line, 32'h0000_1000);
      quiet(20000, {when, ", WRITE"});
      latency = env.media[lane].latency;
      env.media[lane].latency = 60;
      env.hold_egress = 1;
      for (int k = 0; k < 5; k++)
        for (int n = 0; n < LANES; n++) if (n != lane) read(lane_line(n, k));
      ingress_idle();
      cycles(1500);

      answers  = env.media[lane].answers_sent;
      requests = env.media[lane].read_requests;
      flip_commit = new_request(OP_COMMIT, 0);
      send(flip_commit);
      wait_start = env.cycle;
      while ((env.media[lane].read_requests == requests) && !expired(wait_start, 5000, {when, ", home read of the flip"}))
        @(negedge vif.clk_core);
      held_read = new_request(OP_READ, lane_line(lane, 1));
      send(held_read);
      while ((env.media[lane].answers_sent < answers + 3) && !expired(wait_start, 5000, {when, ", acknowledgement"}))
        @(negedge vif.clk_core);
      cycles(wait_cycles);
      env.check(env.media[lane].read_requests == requests + 2, {when, ": the READ's home read did not follow the flip's"});
      env.check(!env.done(held_read.serial), {when, ": READ answered through the held egress"});
      env.check(!env.done(flip_commit.serial), {when, ": COMMIT answered through the held egress"});
      reset_pulse(1, 0, 0, reset_cycles, 0.3);
      env.hold_egress = 0;
      env.media[lane].latency = latency;

      if (!env.model.line_uncertain(line)) begin
        env.fail($sformatf("%s: line %0d was not pending at the reset", when, line));
      end else begin
        flipped = env.model.uncertain[line].candidates[$];
        observe(REG_HOME, line, home);
        observe_line(line, data);
        same = 1;
        for (int w = 0; w < WORDS; w++) if (data[w] != flipped.data[w]) same = 0;
        env.check(home[12:0] == flipped.home,
                  $sformatf("%s: line %0d home_pointer %0d, expected %0d after its flip", when, line, home[12:0],
                            flipped.home));
        env.check(same, $sformatf("%s: line %0d read back without its acknowledged words", when, line));
      end
      probe = lane_line(lane, 2);
      recover_core(0, probe, when);
    endtask

    // A READ of the lane has its line complete in the line buffer, held by
    // host egress, and a second READ of the lane is taken after the flip's
    // home read. The flip's acknowledgement must still reach the table.
    task flip_behind_line(int lane, int wait_cycles);
      smu_request flip_commit;
      smu_request first_read;
      smu_request second_read;
      smu_candidate flipped;
      bit [63:0] home;
      line_t data;
      bit same;
      int line;
      int answers;
      int requests;
      int frames;
      int ack_count;
      int latency;
      string when;
      when = $sformatf("lane %0d, READ line of the lane held by egress, core reset %0d cycles after the acknowledgement",
                       lane, wait_cycles);
      $display("cycle %0d: flip behind a held READ line, %s", env.cycle, when);
      line = lane_line(lane, 0);
      set_threshold(1);
      write(line, 32'h0000_2000);
      quiet(20000, {when, ", WRITE"});
      latency = env.media[lane].latency;
      env.media[lane].latency = 60;
      env.hold_egress = 1;
      for (int k = 0; k < 5; k++)
        for (int n = 0; n < LANES; n++) if (n != lane) read(lane_line(n, k));
      ingress_idle();
      cycles(1500);

      // First READ, its line complete in the buffer
      answers = env.media[lane].answers_sent;
      first_read = new_request(OP_READ, lane_line(lane, 1));
      send(first_read);
      wait_start = env.cycle;
      while ((env.media[lane].answers_sent == answers) && !expired(wait_start, 5000, {when, ", home data of the first READ"}))
        @(negedge vif.clk_core);
      cycles(100);

      // COMMIT, then the second READ behind the flip's home read
      requests = env.media[lane].read_requests;
      frames   = env.media[lane].write_frames;
      flip_commit = new_request(OP_COMMIT, 0);
      send(flip_commit);
      wait_start = env.cycle;
      while ((env.media[lane].read_requests == requests) && !expired(wait_start, 5000, {when, ", home read of the flip"}))
        @(negedge vif.clk_core);
      second_read = new_request(OP_READ, lane_line(lane, 3));
      send(second_read);
      while ((env.media[lane].write_frames == frames) && !expired(wait_start, 5000, {when, ", write frame of the flip"}))
        @(negedge vif.clk_core);
      ack_count = env.media[lane].answers_sent + env.media[lane].pending_answers;
      while ((env.media[lane].answers_sent < ack_count) && !expired(wait_start, 5000, {when, ", acknowledgement"}))
        @(negedge vif.clk_core);
      $display("cycle %0d: %s, %0d home reads of the lane after the COMMIT", env.cycle, when,
               env.media[lane].read_requests - requests);
      cycles(wait_cycles);
      env.check(!env.done(first_read.serial), {when, ": first READ answered through the held egress"});
      env.check(!env.done(second_read.serial), {when, ": second READ answered through the held egress"});
      env.check(!env.done(flip_commit.serial), {when, ": COMMIT answered through the held egress"});
      reset_pulse(1, 0, 0, reset_cycles, 0.3);
      env.hold_egress = 0;
      env.media[lane].latency = latency;

      if (!env.model.line_uncertain(line)) begin
        env.fail($sformatf("%s: line %0d was not pending at the reset", when, line));
      end else begin
        flipped = env.model.uncertain[line].candidates[$];
        observe(REG_HOME, line, home);
        observe_line(line, data);
        same = 1;
        for (int w = 0; w < WORDS; w++) if (data[w] != flipped.data[w]) same = 0;
        env.check(home[12:0] == flipped.home,
                  $sformatf("%s: line %0d home_pointer %0d, expected %0d after its flip", when, line, home[12:0],
                            flipped.home));
        env.check(same, $sformatf("%s: line %0d read back without its acknowledged words", when, line));
      end
      probe = lane_line(lane, 2);
      recover_core(0, probe, when);
    endtask

    // A READ of a line waits for its turn behind a READ line of its lane
    // that host egress holds, and a WRITE and COMMIT of the same line follow
    // it. The READ must still return the line as it was before the WRITE,
    // so the merge's write frame must not reach the home line first.
    task read_before_merge(int lane);
      smu_request waiting_read;
      int answers;
      string when;
      when = $sformatf("lane %0d, READ waiting for its turn ahead of a merge of its line", lane);
      $display("cycle %0d: %s", env.cycle, when);
      env.hold_egress = 1;
      for (int k = 0; k < 5; k++)
        for (int n = 0; n < LANES; n++) if (n != lane) read(lane_line(n, k));
      ingress_idle();
      cycles(1500);
      answers = env.media[lane].answers_sent;
      read(lane_line(lane, 1));
      wait_start = env.cycle;
      while ((env.media[lane].answers_sent == answers) && !expired(wait_start, 5000, {when, ", home data of the first READ"}))
        @(negedge vif.clk_core);
      cycles(100);
      waiting_read = new_request(OP_READ, lane_line(lane, 3));
      send(waiting_read);
      cycles(50);
      write(lane_line(lane, 3), 32'h0000_4000);
      commit();
      cycles(1500);
      env.check(!env.done(waiting_read.serial), {when, ": READ answered through the held egress"});
      env.hold_egress = 0;
      wait_done(waiting_read, 5000, when);
      settle(when);
    endtask

    // READs of a lane keep coming, four always outstanding, while a COMMIT
    // of two merges of the same lane waits. The READs' lines meet no merge,
    // so the COMMIT must be answered while they go on.
    task read_stream(int lane);
      smu_request outstanding[$];
      smu_request request;
      smu_request stream_commit;
      int latency;
      int answered;
      int unsigned start;
      string when;
      when = $sformatf("lane %0d, COMMIT while READs of the lane keep coming", lane);
      $display("cycle %0d: %s", env.cycle, when);
      latency = env.media[lane].latency;
      env.media[lane].latency = 16;
      write(lane_line(lane, 0), 32'h0000_0f00);
      write(lane_line(lane, 1), 32'h00f0_0000);
      quiet(5000, {when, ", WRITEs"});
      for (int k = 0; k < 4; k++) begin
        request = new_request(OP_READ, lane_line(lane, 2 + (k == 0 ? 0 : 1)));
        send(request);
        outstanding.push_back(request);
      end
      cycles(20);
      stream_commit = new_request(OP_COMMIT, env.random.range(0, 1023));
      send(stream_commit);
      answered = 0;
      start = env.cycle;
      while (!env.done(stream_commit.serial) && env.cycle - start < STREAM_LIMIT) begin
        @(negedge vif.clk_core);
        for (int i = outstanding.size() - 1; i >= 0; i--) begin
          if (env.done(outstanding[i].serial)) begin
            outstanding.delete(i);
            answered++;
            request = new_request(OP_READ, lane_line(lane, 2 + answered % 2));
            send(request);
            outstanding.push_back(request);
          end
        end
      end
      $display("cycle %0d: %s, COMMIT answered %0d, %0d READs answered in %0d cycles", env.cycle, when,
               env.done(stream_commit.serial), answered, env.cycle - start);
      env.check(env.done(stream_commit.serial),
                $sformatf("%s: COMMIT unanswered %0d cycles after it was sent, while %0d READs were answered", when,
                          env.cycle - start, answered));
      env.check(answered >= 4, $sformatf("%s: only %0d READs answered while the COMMIT waited", when, answered));
      env.media[lane].latency = latency;
      settle(when);
    endtask

    task test_read_stream();
      if (pool.size() == 0 || per_lane < 4) begin
        per_lane = 5;
        start_pool(per_lane);
      end
      calm_defaults();
      for (int lane = 0; lane < LANES; lane++) read_stream(lane);
    endtask

    task test_reset_core_retire_line();
      if (pool.size() == 0 || per_lane < 4) begin
        per_lane = 5;
        start_pool(per_lane);
      end
      for (int lane = 0; lane < LANES; lane++) flip_behind_line(lane, 400);
      set_threshold(24);
      read_before_merge(0);
      read_before_merge(3);
    endtask

    task test_reset_core_retire_read();
      if (pool.size() == 0 || per_lane < 3) begin
        per_lane = 5;
        start_pool(per_lane);
      end
      for (int lane = 0; lane < LANES; lane++) flip_behind_read(lane, 400);
      flip_behind_read(5, RETIRE_WINDOW);
      set_threshold(24);
    endtask

    bit burst_done = 1;

    task test_reset_media();
      per_lane = 6;
      start_pool(per_lane);
      for (int round = 0; round < 5; round++) begin
        random_setup(round > 1);
        burst_done = 0;
        fork
          begin
            random_burst(70, 10);
            burst_done = 1;
          end
        join_none
        cycles(env.random.range(60, 400));
        reset_pulse(0, 1, 0, reset_cycles, random_offset());
        read(pick(pool));
        wait_start = env.cycle;
        while ((!burst_done) && !expired(wait_start, 20000, "random traffic")) @(negedge vif.clk_core);
        commit();
        settle($sformatf("media reset %0d", round));
      end
    endtask

    task test_reset_host();
      per_lane = 6;
      start_pool(per_lane);
      for (int round = 0; round < 5; round++) begin
        random_setup(1);
        burst_done = 0;
        fork
          begin
            random_burst(70, 10);
            burst_done = 1;
          end
        join_none
        cycles(env.random.range(40, 400));
        reset_pulse(0, 0, 1, reset_cycles, random_offset());
        read(pick(pool));
        wait_start = env.cycle;
        while ((!burst_done) && !expired(wait_start, 20000, "random traffic")) @(negedge vif.clk_core);
        commit();
        settle_after_reset($sformatf("host reset %0d", round));
      end
    endtask

    task test_reset_block();
      per_lane = 6;
      start_pool(per_lane);
      for (int round = 0; round < 4; round++) begin
        random_setup(round > 0);
        random_burst(50, 10);
        ingress_idle();
        cycles(env.random.range(0, 200));
        reset_pulse(1, 1, 1, reset_cycles, random_offset());
        probe = definite_line();
        recover_core(1, probe, $sformatf("block reset %0d", round));
      end

      // Media and host resets together are not a block reset, so the
      // dividers must keep their phase
      for (int round = 0; round < 4; round++) begin
        fork
          begin
            burst_done = 0;
            random_burst(40, 10);
            burst_done = 1;
          end
        join_none
        cycles(env.random.range(40, 200) + round);
        reset_pulse(0, 1, 1, reset_cycles, random_offset());
        wait_start = env.cycle;
        while (!burst_done && !expired(wait_start, 20000, "random traffic")) @(negedge vif.clk_core);
        commit();
        settle_after_reset($sformatf("media and host reset %0d", round));
      end
    endtask

    // Resets swept over the core cycles of transfers between clocks
    task test_reset_cross();
      per_lane = 6;
      start_pool(per_lane);
      random_setup(1);
      env.idle_percent  = 0;
      env.gap_percent   = 0;
      env.stall_percent = 0;

      // Host reset in each core cycle after a request flit
      for (int step = 0; step < 4; step++) begin
        int flits;
        flits = env.flits_in;
        write(pick(pool), 32'h000f_ffff);
        read(pick(pool));
        write(pick(pool), 32'h0000_0003);
        wait_start = env.cycle;
        at_strobe(1);
        while ((env.flits_in == flits) && !expired(wait_start, 20000, "request flit taken")) at_strobe(1);
        at_strobe(step);
        reset_pulse(0, 0, 1, reset_cycles, step % 2 == 0 ? 0.1 : 0.4);
        commit();
        settle_after_reset($sformatf("host reset %0d cycles into a request flit", step));
      end

      // Host reset in each core cycle after a response flit
      for (int step = 0; step < 4; step++) begin
        int flits;
        flits = env.flits_out;
        read(pick(pool));
        read(pick(pool));
        wait_start = env.cycle;
        at_strobe(1);
        while ((env.flits_out == flits) && !expired(wait_start, 20000, "response flit taken")) at_strobe(1);
        at_strobe(step);
        reset_pulse(0, 0, 1, reset_cycles, 0.25);
        settle_after_reset($sformatf("host reset %0d cycles into a response flit", step));
      end

      // Core reset in each core cycle after a response flit; the response
      // must then be completed with fill codewords
      for (int step = 0; step < 4; step++) begin
        int flits;
        ingress_idle();
        flits = env.flits_out;
        read(pick(pool));
        read(pick(pool));
        wait_start = env.cycle;
        at_strobe(1);
        while ((env.flits_out == flits) && !expired(wait_start, 20000, "response flit taken")) at_strobe(1);
        at_strobe(step);
        reset_pulse(1, 0, 0, reset_cycles, 0.25);
        probe = definite_line();
        recover_core(0, probe, $sformatf("core reset %0d cycles into a response flit", step));
      end
      env.check(env.cut_responses > 0, "no core reset cut a response on its way out");

      // Core reset in each core cycle after a request flit
      for (int step = 0; step < 4; step++) begin
        int flits;
        ingress_idle();
        flits = env.flits_in;
        write(pick(pool), 32'h0000_0f00);
        read(pick(pool));
        commit();
        wait_start = env.cycle;
        at_strobe(1);
        while ((env.flits_in == flits) && !expired(wait_start, 20000, "request flit taken")) at_strobe(1);
        at_strobe(step);
        reset_pulse(1, 0, 0, reset_cycles, 0.25);
        probe = definite_line();
        recover_core(0, probe, $sformatf("core reset %0d cycles into a request flit", step));
      end

      // Block reset in each core cycle after the first flit of a WRITE that
      // spans three flits
      for (int step = 0; step < 4; step++) begin
        int flits;
        ingress_idle();
        flits = env.flits_in;
        read(pick(pool));
        write(pick(pool), 32'h00ff_ffff);
        write(pick(pool), 32'h0000_0030);
        wait_start = env.cycle;
        at_strobe(1);
        while ((env.flits_in == flits) && !expired(wait_start, 20000, "request flit taken")) at_strobe(1);
        at_strobe(step);
        reset_pulse(1, 1, 1, reset_cycles, 0.25);
        probe = definite_line();
        recover_core(1, probe, $sformatf("block reset %0d cycles into a request flit", step));
      end

      // Core reset in each core cycle of a media flit of a line write
      for (int step = 0; step < 6; step++) begin
        int lane;
        int point;
        lane  = step % LANES;
        point = step / 2 == 0 ? 0 : (step / 2 == 1 ? 3 : 7);
        ingress_idle();
        write(lane_line(lane, 0), 32'h00ff_ff00);
        commit();
        wait_start = env.cycle;
        at_strobe(1);
        while ((!(env.media[lane].frame_open && env.media[lane].frame_flits == point)) && !expired(wait_start, 20000, "line write flit")) at_strobe(1);
        at_strobe(step % 2);
        reset_pulse(1, 0, 0, reset_cycles, 0.25);
        recover_core(0, lane_line((lane + 1) % LANES, 1), $sformatf("core reset in a media flit, step %0d", step));
      end

      // Media reset in each core cycle of a media flit, both directions
      for (int step = 0; step < 4; step++) begin
        int lane;
        lane = step;
        if (step < 2) begin
          write(lane_line(lane, 2), 32'hf000_000f);
          commit();
          wait_start = env.cycle;
          at_strobe(1);
          while ((!(env.media[lane].frame_open && env.media[lane].frame_flits == 3)) && !expired(wait_start, 20000, "line write flit")) at_strobe(1);
        end else begin
          int sent;
          sent = env.media[lane].flits_sent;
          read(lane_line(lane, 3));
          wait_start = env.cycle;
          at_strobe(1);
          while ((env.media[lane].flits_sent < sent + 3) && !expired(wait_start, 20000, "read data flit")) at_strobe(1);
        end
        at_strobe(step % 2);
        reset_pulse(0, 1, 0, reset_cycles, 0.25);
        settle($sformatf("media reset in a media flit, step %0d", step));
      end
    endtask

    // OWED RESPONSES AT RESETS
    // READs whose answers the back end still owes meet one host reset.
    // Then READs still owed, a COMMIT held by its acknowledgements and
    // requests queued behind a second COMMIT meet five host resets in a row. The bench fails on any response to a
    // request taken before a host reset, and the next COMMIT must end.
    task test_reset_host_owed();
      smu_request last_commit;
      per_lane = 2;
      start_pool(per_lane);
      env.idle_percent  = 0;
      env.gap_percent   = 0;
      env.stall_percent = 0;
      for (int n = 0; n < LANES; n++) env.media[n].latency = 200;

      for (int k = 0; k < 6; k++) read(pool[(5 * k) % pool.size()]);
      ingress_idle();
      cycles(20);
      reset_pulse(0, 0, 1, reset_cycles, 0.3);
      read(pool[1]);
      settle_after_reset("host reset with READ answers owed");

      for (int n = 0; n < LANES; n++) begin
        env.media[n].latency   = 300;
        env.media[n].hold_acks = 1;
      end
      for (int k = 0; k < 6; k++) read(pool[(3 * k + 1) % pool.size()]);
      write(pool[2], 32'h0000_00f0);
      write(pool[9], 32'h0300_0000);
      commit();
      cycles(200);
      write(pool[3], 32'h0000_0001);
      commit();
      read(pool[6]);
      cfg_read(REG_HOME, pool[4]);
      cfg_write(REG_THRESHOLD, 0, 64'd3);
      write(pool[5], 32'h0000_0c00);
      cycles(150);
      for (int pulse = 0; pulse < 5; pulse++) begin
        reset_pulse(0, 0, 1, reset_cycles, 0.2 + 0.05 * pulse);
        cycles(10 + 7 * pulse);
      end
      cycles(400);
      for (int n = 0; n < LANES; n++) env.media[n].hold_acks = 0;
      for (int k = 0; k < 4; k++) read(pool[(7 * k + 2) % pool.size()]);
      last_commit = new_request(OP_COMMIT, 0);
      send(last_commit);
      wait_done(last_commit, 20000, "COMMIT after host resets that dropped two COMMIT responses");
      for (int n = 0; n < LANES; n++) env.media[n].latency = 12;
      settle_after_reset("five host resets with answers owed");
    endtask

    // WRITE responses wait in host egress behind a stalled host when a core
    // reset loses the WRITEs. Only a response that egress has already
    // offered on host_out_data may still come.
    task test_reset_core_queued();
      smu_request writes[$];
      int answered;
      per_lane = 2;
      start_pool(per_lane);
      env.idle_percent  = 0;
      env.gap_percent   = 0;
      env.stall_percent = 0;
      env.hold_egress   = 1;
      env.egress_budget = 0;
      for (int k = 0; k < 6; k++) begin
        writes.push_back(make_write(pool[k], 32'h0000_0003 << (2 * k)));
        send(writes[k]);
      end
      ingress_idle();
      cycles(200);
      reset_pulse(1, 0, 0, reset_cycles, 0.3);
      cycles(20);
      env.hold_egress = 0;
      probe = definite_line();
      recover_core(0, probe, "core reset with WRITE responses queued");
      answered = 0;
      foreach (writes[k]) if (env.done(writes[k].serial)) answered++;
      $display("WRITE responses sent after the core reset: %0d of 6", answered);
      env.check(answered <= 1, $sformatf("%0d of 6 WRITEs that the core reset lost were answered", answered));

      // The first response not yet offered is put at each column of both
      // egress rows. A host reset first brings egress to row 0, and every
      // second round one WRITE answered at once moves it to row 1. Two
      // WRITE responses then fill a flit each, j more wait in a row ahead
      // of a READ and two wait behind it. Four flits are let through, so the
      // skid holds READ data and the next header waits at column j + 1 (or
      // at column 0 of the next row).
      for (int round = 0; round < 16; round++) begin
        int queued;
        queued = round / 2;
        reset_pulse(0, 0, 1, reset_cycles, 0.3);
        cycles(20);
        if (round % 2 == 1) begin
          smu_request shift;
          shift = make_write(pool[1], 32'h8000_0000);
          send(shift);
          wait_done(shift, 2000, "WRITE that moves egress to row 1");
        end
        env.hold_egress   = 1;
        env.egress_budget = 0;
        for (int k = 0; k < 2; k++) begin
          write(pool[k], 32'h0000_0001 << k);
          cycles(40);
        end
        for (int k = 0; k < queued; k++) write(pool[k + 4], 32'h0000_0100 << k);
        cycles(100);
        read(pool[round % pool.size()]);
        cycles(300);
        write(pool[2], 32'h0001_0000);
        write(pool[3], 32'h0002_0000);
        ingress_idle();
        cycles(100);
        env.egress_budget = 4;
        cycles(80);
        reset_pulse(1, 0, 0, reset_cycles, 0.3);
        cycles(20);
        env.hold_egress = 0;
        probe = definite_line();
        recover_core(0, probe, $sformatf("core reset with a header at column %0d behind a READ, round %0d", (queued + 1) % 8, round));
      end
    endtask

    // BANK CONTENTION
    // Slots are handed out in rotation and beat b of slot s sits in bank
    // (s + b + b / 4) mod 4, so the bench counts the slots that its WRITEs
    // take and aims whole beats at one bank. The count starts with every slot free
    // but not from a known slot, so the banks it names are relative and
    // the rounds visit all four.
    localparam int GRANT_ALLOWANCE = 8;   // seven other lanes, then the next clk_media edge

    int slots_taken;

    function bit [31:0] bank_mask(int slot, int bank, int beats);
      bit [31:0] mask;
      mask = '0;
      for (int b = 0; b < BEATS && beats > 0; b++) begin
        if ((slot + b + b / 4) % 4 == bank) begin
          mask[2 * b +: 2] = 2'b11;
          beats--;
        end
      end
      return mask;
    endfunction

    task bank_write(int line, int bank, int beats);
      write(line, bank_mask(slots_taken, bank, beats));
      slots_taken++;
    endtask

    // Core cycles from a lane's next home read request to the write data
    // flit that carries a beat
    function int flit_after_read(int lane, int requests, int flits, int beat);
      for (int i = requests; i < env.media[lane].request_cycle.size(); i++) begin
        if (!env.media[lane].request_write[i] && env.media[lane].beat_cycle.size() >= flits + 8)
          return int'(env.media[lane].beat_cycle[flits + beat / 2] - env.media[lane].request_cycle[i]);
      end
      return -1;
    endfunction

    // Lane 0 merges a line with one dirty beat. Alone, its shadow read waits
    // for nothing. Behind three lines of every other lane on the same bank,
    // it may wait for each of them once.
    task lane_alone(int beat, output int elapsed);
      int requests;
      int flits;
      requests = env.media[0].request_cycle.size();
      flits    = env.media[0].beat_cycle.size();
      write(lane_line(0, 0), 32'b11 << (2 * beat));
      slots_taken++;
      commit();
      quiet(5000, "lane 0 alone");
      elapsed = flit_after_read(0, requests, flits, beat);
    endtask

    task lane_behind_others(int bank, int alone[4]);
      int requests;
      int flits;
      int beat;
      int elapsed;
      requests = env.media[0].request_cycle.size();
      flits    = env.media[0].beat_cycle.size();
      for (int k = 0; k < 3; k++)
        for (int n = 1; n < LANES; n++) bank_write(lane_line(n, k), bank, 4);
      beat = ((bank - slots_taken) % 4 + 4) % 4;
      bank_write(lane_line(0, 0), bank, 1);
      commit();
      quiet(5000, "every lane on one bank");
      elapsed = flit_after_read(0, requests, flits, beat);
      $display("bank %0d: lane 0 beat %0d leaves %0d core cycles after its home read, %0d alone",
               bank, beat, elapsed, alone[beat]);
      env.check(elapsed > 0 && alone[beat] > 0, $sformatf("bank %0d: no write frame from lane 0", bank));
      env.check(elapsed <= alone[beat] + GRANT_ALLOWANCE,
                $sformatf("bank %0d: lane 0 shadow read waited %0d core cycles longer than alone, limit %0d",
                          bank, elapsed - alone[beat], GRANT_ALLOWANCE));
    endtask

    // Lane 1 merges a line with every beat dirty, so it requests eight beats
    // back to back, the first on the bank that the other lanes read. Host
    // WRITEs of whole beats on that bank right behind the COMMIT keep the
    // first request waiting until all eight are queued.
    task lane_queue_full();
      int bank;
      bank = (slots_taken + LANES - 1) % 4;
      for (int n = 0; n < LANES; n++) if (n != 1) bank_write(lane_line(n, 0), bank, 4);
      write(lane_line(1, 0), 32'h5555_5555);
      slots_taken++;
      commit();
      for (int n = 0; n < LANES; n++) bank_write(lane_line(n, 1), bank, 4);
      quiet(5000, "lane 1 queue full");
      commit();
      settle($sformatf("lane 1 queue full on bank %0d", bank));
    endtask

    task test_bank_contention();
      int alone[4];
      per_lane = 3;
      start_pool(per_lane);
      env.idle_percent  = 0;
      env.gap_percent   = 0;
      env.stall_percent = 0;
      for (int n = 0; n < LANES; n++) begin
        env.media[n].latency      = 2;
        env.media[n].credit_delay = 1;
      end
      slots_taken = 0;
      for (int beat = 0; beat < 4; beat++) lane_alone(beat, alone[beat]);
      for (int bank = 0; bank < 4; bank++) lane_behind_others(bank, alone);
      repeat (2) lane_queue_full();
    endtask

    // PIN COUNTS
    // Three READs of a line pin its slot together, and host egress is held
    // until the first has sent its home read and the other two have reached
    // the lane, so no unpin comes before the third pin. With the PLB full every slot gets this once. When the
    // READs are done, a WRITE of each line must go ahead and the COMMIT must
    // leave no slot in use.
    localparam int PIN_READS = 3;

    task test_pin_counts();
      smu_request rewrite[$];
      int requests[LANES];
      bit sent;
      per_lane = PLB_SLOTS / LANES;
      start_pool(per_lane);
      for (int k = 0; k < per_lane; k++)
        for (int n = 0; n < LANES; n++) write(lane_line(n, k), 32'h1 << ((k + 4 * n) % WORDS));
      quiet(5000, "PLB full before the pin counts");
      cfg_read(REG_STATUS, 0);

      for (int k = 0; k < per_lane; k++) begin
        env.hold_egress = 1;
        for (int n = 0; n < LANES; n++) begin
          requests[n] = env.media[n].read_requests;
          repeat (PIN_READS) read(lane_line(n, k));
        end
        wait_start = env.cycle;
        do begin
          @(negedge vif.clk_core);
          sent = 1;
          for (int n = 0; n < LANES; n++) if (env.media[n].read_requests == requests[n]) sent = 0;
        end while (!sent && !expired(wait_start, 2000, "home read of the first of three READs on one slot"));
        cycles(100);
        env.hold_egress = 0;
        drain(5000, "three READs on one slot");
      end

      for (int k = 0; k < per_lane; k++) begin
        for (int n = 0; n < LANES; n++) begin
          rewrite.push_back(make_write(lane_line(n, k), 32'h1 << ((k + 4 * n) % WORDS)));
          send(rewrite[$]);
        end
      end
      foreach (rewrite[i]) wait_done(rewrite[i], 3000, "WRITE to a line whose three READs have completed");
      commit();
      settle("three READs on every PLB slot");
    endtask

    // RUN
    task finish_run(int least);
      settle("end of run");
      $display("responses %0d, checks %0d, optional responses seen %0d, cut by a core reset %0d",
               env.responses, env.checks, env.optional_seen, env.cut_responses);
      for (int n = 0; n < LANES; n++)
        $display("lane %0d: %0d read requests, %0d write frames, %0d aborts, %0d merged beats, %0d flits in, %0d answers out", n,
                 env.media[n].read_requests, env.media[n].write_frames, env.media[n].aborts, env.media[n].merged_beats,
                 env.media[n].flits_received, env.media[n].answers_sent);
      env.check(env.responses >= least, $sformatf("run checked only %0d responses, at least %0d expected", env.responses, least));
      if (env.errors == 0 && env.checks > 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors, %0d checks", env.errors, env.checks);
      $finish;
    endtask


    task run();
      power_up();
      case (test_name)
        "workload": begin
          env.deadline = 15000;
          test_stream(0);
          finish_run(500);
        end
        "strided": begin
          env.deadline = 15000;
          test_stream(1);
          finish_run(500);
        end
        "random": begin
          env.deadline = 70000;
          test_random();
          finish_run(600);
        end
        "directed": begin
          env.deadline = 55000;
          test_directed();
          finish_run(300);
        end
        "errors": begin
          env.deadline = 12000;
          test_errors();
          finish_run(60);
        end
        "limits": begin
          env.deadline = 60000;
          test_limits();
          calm_defaults();
          test_slot_reuse();
          calm_defaults();
          test_bank_contention();
          calm_defaults();
          test_pin_counts();
          calm_defaults();
          test_read_stream();
          finish_run(500);
        end
        "read_stream": begin
          env.deadline = 30000;
          test_read_stream();
          finish_run(60);
        end
        "pin_counts": begin
          env.deadline = 15000;
          test_pin_counts();
          finish_run(200);
        end
        "reset_core": begin
          env.deadline = 180000;
          test_reset_core();
          test_reset_core_queued();
          test_reset_core_wrap();
          test_reset_core_ready();
          test_reset_core_retire();
          test_reset_core_retire_read();
          test_reset_core_retire_line();
          finish_run(150);
        end
        "reset_core_wrap": begin
          env.deadline = 25000;
          test_reset_core_wrap();
          finish_run(10);
        end
        "reset_core_ready": begin
          env.deadline = 20000;
          test_reset_core_ready();
          finish_run(8);
        end
        "reset_core_retire": begin
          env.deadline = 40000;
          test_reset_core_retire();
          finish_run(100);
        end
        "reset_core_retire_read": begin
          env.deadline = 40000;
          test_reset_core_retire_read();
          finish_run(100);
        end
        "reset_core_retire_line": begin
          env.deadline = 50000;
          test_reset_core_retire_line();
          finish_run(100);
        end
        "reset_media": begin
          env.deadline = 40000;
          test_reset_media();
          finish_run(300);
        end
        "reset_host": begin
          env.deadline = 30000;
          test_reset_host();
          test_reset_host_owed();
          finish_run(150);
        end
        "reset_block": begin
          env.deadline = 40000;
          test_reset_block();
          finish_run(100);
        end
        "reset_host_owed": begin
          env.deadline = 30000;
          test_reset_host_owed();
          finish_run(40);
        end
        "reset_core_queued": begin
          env.deadline = 40000;
          test_reset_core_queued();
          finish_run(20);
        end
        "reset_cross": begin
          env.deadline = 70000;
          test_reset_cross();
          finish_run(200);
        end
        default: begin
          env.fail($sformatf("unknown test %s", test_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase

    endtask

  endclass

endpackage
