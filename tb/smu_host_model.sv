`timescale 1ns / 1ps

module smu_host_model (
  input  logic         clk_core,
  input  logic         strobe,            // samples, a quarter period before each core edge
  input  logic         host_edge,         // the core edge after the last strobe is a clk_host edge
  input  logic         rst_core_n,
  input  logic         rst_media_n,
  input  logic         rst_host_n,
  output logic         host_in_valid,
  input  logic         host_in_ready,
  output logic [575:0] host_in_data,
  input  logic         host_out_valid,
  output logic         host_out_ready,
  input  logic [575:0] host_out_data
);

  import smu_ref_pkg::*;
  import smu_tb_pkg::*;

  // CODEWORD STREAM
  // Codewords waiting to go out, with the packet that owns each one (null
  // for an idle codeword) and its place in that packet.
  smu_request  stream_owner[$];
  int          stream_index[$];
  int          presented = 0;
  smu_request  partial = null;

  // SAMPLES
  logic         s_in_valid     = 0;
  logic         s_in_ready     = 0;
  logic         s_out_valid    = 0;
  logic         s_out_ready    = 0;
  logic [575:0] s_out_data     = '0;
  logic         s_rst_host_n   = 1;

  // RESPONSE PARSER
  smu_response  current = null;
  int           remaining = 0;
  logic         held_valid = 0;
  logic [575:0] held_data = '0;

  // RESET TRACKING
  logic         last_rst_core_n  = 1;
  logic         last_rst_host_n  = 1;
  logic         last_rst_media_n = 1;
  int           sweep_cycles_left = 0;     // core cycles the table sweep holds host_in_ready low
  logic         core_reset_due    = 0;     // rst_core_n fell, and no clk_host edge has passed since
  logic         edge_was_host     = 0;     // the core edge before the last falling edge was a clk_host edge
  logic         ready_known       = 0;     // s_in_ready holds the last sample with rst_host_n high
  int           core_window = 0;           // samples until a core reset has taken hold in host egress
  bit           out_taken = 0;             // the sampled flit moved at the core edge just past
  int           offered_tags[$];           // responses offered when the last core reset took hold

  initial begin
    host_in_valid  = 0;
    host_in_data   = '0;
    host_out_ready = 0;
  end

  // PORT CHECKS AT EACH SAMPLE
  always @(posedge strobe) begin
    if (env != null && env.armed) begin
      if (ready_known && rst_host_n && !edge_was_host)
        env.check(host_in_ready === s_in_ready, "host_in_ready changed between clk_host edges");
      if (core_reset_due && rst_host_n && host_in_ready === 1'b1) env.ready_kept++;
    end
    ready_known  = rst_host_n;
    s_in_valid   = host_in_valid;
    s_in_ready   = host_in_ready;
    s_out_valid  = host_out_valid;
    s_out_ready  = host_out_ready;
    s_out_data   = host_out_data;
    s_rst_host_n = rst_host_n;
    if (env != null && env.armed) begin
      if (!rst_host_n || (!rst_core_n && !core_reset_due))
        env.check(host_in_ready === 1'b0, "host_in_ready is not low during a host or core reset");
      else if (sweep_cycles_left > 0)
        env.check(host_in_ready === 1'b0,
                  $sformatf("host_in_ready high %0d core cycles after the core reset, before the table sweep can end",
                            512 - sweep_cycles_left));
      if (!rst_host_n)
        env.check(host_out_valid === 1'b0, "host_out_valid is not low during a host reset");
      if (rst_host_n && rst_core_n && $isunknown(host_in_ready)) env.fail("host_in_ready is unknown");
      if (rst_host_n && $isunknown(host_out_valid)) env.fail("host_out_valid is unknown");
    end
  end

  // FLIT BUILDING
  function automatic void fill_stream();
    while (stream_owner.size() < 16 && env.host_queue.size() > 0 && !env.hold_ingress) begin
      smu_request request;
      request = env.host_queue.pop_front();
      if (env.random.chance(env.idle_percent)) begin
        int idles;
        idles = env.random.range(1, 3);
        repeat (idles) begin
          stream_owner.push_back(null);
          stream_index.push_back(0);
        end
      end
      for (int i = 0; i < request.length(); i++) begin
        stream_owner.push_back(request);
        stream_index.push_back(i);
      end
    end
  endfunction

  function automatic void present();
    logic [575:0] flit;
    fill_stream();
    flit = '0;
    presented = stream_owner.size() < 8 ? stream_owner.size() : 8;
    for (int k = 0; k < presented; k++) begin
      if (stream_owner[k] != null) flit[72*k +: 72] = stream_owner[k].codeword(stream_index[k]);
    end
    host_in_data  = presented > 0 ? flit : junk_flit();
    host_in_valid = presented > 0;
  endfunction

  function automatic logic [575:0] junk_flit();
    logic [575:0] junk;
    for (int k = 0; k < 9; k++) junk[64*k +: 64] = env.random.next();
    return junk;
  endfunction

  function automatic void flit_taken();
    for (int k = 0; k < presented; k++) begin
      smu_request owner;
      int index;
      owner = stream_owner.pop_front();
      index = stream_index.pop_front();
      if (owner != null) begin
        if (index == owner.length() - 1) begin
          env.accepted(owner);
          partial = null;
        end else begin
          partial = owner;
        end
      end
    end
    presented = 0;
  endfunction

  // A host reset drops the packet that was partly taken; the rest of the
  // stream is sent again from a packet boundary.
  function automatic void drop_partial();
    if (partial != null) begin
      while (stream_owner.size() > 0 && stream_owner[0] == partial) begin
        void'(stream_owner.pop_front());
        void'(stream_index.pop_front());
      end
      env.dropped(partial);
      partial = null;
    end
    presented = 0;
  endfunction

  // RESPONSE PARSING
  function automatic void take_codeword(logic [71:0] word);
    if (remaining == 0) begin
      if (word[3:0] == OP_IDLE) begin
        env.check(word == '0, $sformatf("idle codeword in a response flit is not zero: %018h", word));
        return;
      end
      current = new();
      current.opcode  = word[3:0];
      current.tag     = word[11:4];
      current.line    = word[21:12];
      current.error   = word[22];
      current.refused = word[23];
      env.check(word[63:24] == '0 && word[71:64] == '0,
                $sformatf("response header %018h has bits set outside its fields", word));
      case (current.opcode)
        OP_READ:     remaining = WORDS;
        OP_CFG_READ: remaining = 1;
        OP_WRITE, OP_COMMIT, OP_CFG_WRITE, OP_UNKNOWN: remaining = 0;
        default: begin
          env.fail($sformatf("response header with opcode %0d: %018h", current.opcode, word));
          remaining = 0;
        end
      endcase
    end else begin
      current.data.push_back(word);
      remaining--;
    end
    if (remaining == 0) begin
      env.response(current);
      current = null;
    end
  endfunction

  function automatic void note_offered(int tag);
    env.started(tag);
    offered_tags.push_back(tag);
  endfunction

  // A core reset keeps every response whose header is offered on
  // host_out_data up to the second core edge after assertion.
  function automatic void mark_offered();
    int left;
    left = remaining;
    for (int k = 0; k < 8; k++) begin
      logic [71:0] word;
      word = s_out_data[72*k +: 72];
      if (left > 0) left--;
      else if (word[3:0] != OP_IDLE) begin
        note_offered(word[11:4]);
        left = word[3:0] == OP_READ ? WORDS : (word[3:0] == OP_CFG_READ ? 1 : 0);
      end
    end
  endfunction

  // HOST CYCLE
  always @(negedge clk_core) begin
    if (env != null && env.armed) begin

      // Transfers at the core edge just past
      edge_was_host = host_edge;
      out_taken = 0;
      if (host_edge) begin
        if (s_in_valid && s_in_ready) begin
          env.flits_in++;
          flit_taken();
        end
        if (s_out_valid === 1'b1 && s_out_ready) begin
          if ($isunknown(s_out_data)) env.fail("host_out_data has unknown bits in a valid flit");
          env.flits_out++;
          out_taken = 1;
          if (env.hold_egress && env.egress_budget > 0) env.egress_budget--;
          for (int k = 0; k < 8; k++) take_codeword(s_out_data[72*k +: 72]);
        end
        if (held_valid && s_rst_host_n)
          env.check(s_out_valid === 1'b1 && s_out_data === held_data,
                    "host_out_valid or host_out_data changed while host_out_ready was low");
        held_valid = s_out_valid === 1'b1 && !s_out_ready && s_rst_host_n;
        held_data  = s_out_data;
      end

      // Reset events, after the transfers that came before them. A core reset
      // alone reaches host_in_ready at the first clk_host edge after it, so
      // the flit taken at that edge comes before it. The responses offered by
      // then are named again once the reset is applied.
      if (core_reset_due && (host_edge || !rst_host_n)) begin
        env.core_reset(0);
        foreach (offered_tags[i]) env.started(offered_tags[i]);
        core_reset_due = 0;
      end
      if (!rst_core_n && last_rst_core_n) begin
        offered_tags.delete();
        if (rst_host_n) core_reset_due = 1;
        else env.core_reset(!rst_media_n);
        if (current != null) note_offered(current.tag);
        core_window = 4;
      end
      if (!rst_media_n && last_rst_media_n) env.media_reset();
      if (!rst_host_n && last_rst_host_n) begin
        env.host_reset();
        drop_partial();
        current    = null;
        remaining  = 0;
        held_valid = 0;
      end
      if (core_window > 0) begin
        if (rst_host_n && s_out_valid === 1'b1 && !out_taken) mark_offered();
        core_window--;
      end
      // The sweep takes 128 clk_host cycles after the release; one is left as
      // margin for where the count starts.
      if (sweep_cycles_left > 0) sweep_cycles_left--;
      if (rst_core_n && !last_rst_core_n) sweep_cycles_left = 508;
      last_rst_core_n  = rst_core_n;
      last_rst_host_n  = rst_host_n;
      last_rst_media_n = rst_media_n;

      // Next flit and egress ready, changed only after a clk_host edge
      if (host_edge || !rst_host_n) begin
        if (presented == 0) begin
          if (!env.random.chance(env.gap_percent) || !rst_host_n) present();
          else begin
            host_in_valid = 0;
            host_in_data  = junk_flit();
          end
        end
        host_out_ready = !(env.hold_egress && env.egress_budget == 0) && !env.random.chance(env.stall_percent);
      end
    end
  end

endmodule
