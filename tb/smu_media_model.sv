`timescale 1ns / 1ps

module smu_media_model #(
  parameter int LANE = 0
) (
  input  logic         clk_core,
  input  logic         strobe,
  input  logic         media_edge,        // the core edge after the last strobe is a clk_media edge
  input  logic         rst_media_n,
  input  logic         rst_core_n,
  input  logic         tx_valid,
  input  logic         tx_last,
  input  logic [287:0] tx_data,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic         rx_last,
  output logic [287:0] rx_data,
  input  logic         rx_credit
);

  import smu_ref_pkg::*;
  import smu_tb_pkg::*;

  smu_media_store st;

  // SAMPLES
  logic         s_tx_valid  = 0;
  logic         s_tx_last   = 0;
  logic [287:0] s_tx_data   = '0;
  logic         s_rx_credit = 0;

  // WRITE FRAME BEING RECEIVED
  bit [12:0]    frame_pointer = '0;
  bit [15:0]    frame_id      = '0;
  line_t        frame_line;

  // ANSWERS IN ORDER
  bit [3:0]     answer_kind[$];
  bit [12:0]    answer_pointer[$];
  bit [15:0]    answer_id[$];
  int unsigned  answer_due[$];
  stored_line_t answer_line[$];
  int unsigned  last_due = 0;
  int           send_flit = -1;        // flit of the head answer being sent, -1 when none

  // CREDITS
  int unsigned  credit_due[$];         // when each received flit frees its buffer
  int           credits_to_unit = 0;   // transmit credits the unit holds
  logic         credit_driven = 0;

  // RESET AND GENERATION
  logic         in_reset = 0;
  int           since_release = -1;    // core cycles since rst_media_n was released
  int           generation = -1;
  int unsigned  generation_grace = 0;
  int           previous_generation = -1;
  logic         last_rst_core_n = 1;

  initial begin
    tx_credit = 0;
    rx_valid  = 0;
    rx_last   = 0;
    rx_data   = '0;
  end

  // PORT CHECKS AT EACH SAMPLE
  always @(posedge strobe) begin
    s_tx_valid  = tx_valid;
    s_tx_last   = tx_last;
    s_tx_data   = tx_data;
    s_rx_credit = rx_credit;
    if (env != null && env.armed) begin
      if (!rst_media_n) begin
        env.check(tx_valid === 1'b0, $sformatf("media%0d_tx_valid is not low during a media reset", LANE));
        env.check(rx_credit === 1'b0, $sformatf("media%0d_rx_credit is not low during a media reset", LANE));
      end else begin
        if ($isunknown({tx_valid, tx_last, rx_credit}))
          env.fail($sformatf("media%0d tx_valid, tx_last or rx_credit is unknown", LANE));
      end
    end
  end

  // RESET OF THE BACK END
  // The back end shares rst_media_n with the unit's link end: open frames,
  // answers not yet sent and credits are all dropped, stored lines are kept.
  function automatic void link_reset();
    st.frame_open = 0;
    st.frame_flits   = 0;
    answer_kind.delete();
    answer_pointer.delete();
    answer_id.delete();
    answer_due.delete();
    answer_line.delete();
    st.pending_answers = 0;
    send_flit        = -1;
    credit_due.delete();
    credits_to_unit  = 0;
    st.dut_credits   = 0;
    st.credits_owed  = 0;
    st.link_ready    = 0;
    credit_driven    = 0;
    generation       = -1;
    tx_credit = 0;
    rx_valid  = 0;
    rx_last   = 0;
    rx_data   = '0;
  endfunction

  // IDENTIFIER CHECKS
  function automatic void check_id(bit [15:0] id);
    int gen;
    gen = id[7:5];
    env.check(id[15:8] == 0 && id[4:0] < 24,
              $sformatf("media%0d frame identifier %04h: bits 15:8 not zero or slot out of range", LANE, id));
    if (generation < 0) begin
      generation = gen;
    end else if (gen != generation) begin
      env.check(env.cycle <= generation_grace && gen == previous_generation,
                $sformatf("media%0d frame generation %0d, expected %0d", LANE, gen, generation));
    end
  endfunction

  // FLITS FROM THE UNIT
  function automatic void take_flit(logic last, logic [287:0] data);
    if ($isunknown({last, data})) env.fail($sformatf("media%0d_tx_data or tx_last unknown in a valid flit", LANE));
    env.check(credits_to_unit > 0, $sformatf("media%0d flit sent without a transmit credit", LANE));
    credits_to_unit--;
    st.flits_received++;
    credit_due.push_back(env.cycle + 2 * st.credit_delay);
    if (!st.frame_open) begin
      bit [3:0] kind;
      bit [12:0] pointer;
      bit [15:0] id;
      kind    = data[3:0];
      pointer = data[16:4];
      id      = data[32:17];
      env.check(data[287:33] == '0, $sformatf("media%0d frame header has bits set above the identifier", LANE));
      check_id(id);
      if (kind == FRAME_READ) begin
        env.check(last === 1'b1, $sformatf("media%0d read request without last", LANE));
        st.read_requests++;
        st.request_cycle.push_back(env.cycle);
        st.request_pointer.push_back(pointer);
        st.request_write.push_back(0);
        st.request_slot.push_back(id[4:0]);
        queue_answer(FRAME_READ, pointer, id);
      end else if (kind == FRAME_WRITE) begin
        env.check(last === 1'b0, $sformatf("media%0d write frame header with last", LANE));
        st.frame_open = 1;
        frame_pointer = pointer;
        frame_id      = id;
        st.frame_flits   = 0;
        st.request_cycle.push_back(env.cycle);
        st.request_pointer.push_back(pointer);
        st.request_write.push_back(1);
        st.request_slot.push_back(id[4:0]);
      end else begin
        env.fail($sformatf("media%0d frame header of kind %0d", LANE, kind));
      end
    end else begin
      for (int q = 0; q < 4; q++) frame_line[4 * st.frame_flits + q] = data[72*q +: 72];
      st.frame_flits++;
      st.merged_beats += 2;
      st.beat_cycle.push_back(env.cycle);
      if (last) begin
        st.frame_open = 0;
        if (st.frame_flits == 8) begin
          st.put(frame_pointer, frame_line);
          st.write_frames++;
          queue_answer(FRAME_WRITE, frame_pointer, frame_id);
        end else begin
          env.fail($sformatf("media%0d write frame of %0d data flits ended with last; discarded", LANE, st.frame_flits));
        end
      end else if (st.frame_flits == 8) begin
        env.fail($sformatf("media%0d write frame longer than a line", LANE));
        st.frame_open = 0;
      end
    end
  endfunction

  function automatic void queue_answer(bit [3:0] kind, bit [12:0] pointer, bit [15:0] id);
    int unsigned due;
    due = env.cycle + 2 * (st.latency + (st.jitter > 0 ? env.random.range(0, st.jitter) : 0));
    if (due < last_due) due = last_due;
    last_due = due;
    answer_kind.push_back(kind);
    answer_pointer.push_back(pointer);
    answer_id.push_back(id);
    answer_due.push_back(due);
    answer_line.push_back(kind == FRAME_READ ? pack_line(st.get(pointer)) : '0);
    st.pending_answers = answer_kind.size();
  endfunction

  // NEXT FLIT TO THE UNIT
  function automatic void drive_answer();
    // Between flits the data lines carry junk, which the unit must ignore
    rx_valid = 0;
    rx_last  = 0;
    rx_data  = {env.random.next(), env.random.next(), env.random.next(), env.random.next(), 32'(env.random.next())};
    if (answer_kind.size() == 0 || st.dut_credits == 0) return;
    if (send_flit < 0) begin
      if (env.cycle < answer_due[0]) return;
      if (answer_kind[0] == FRAME_WRITE && st.hold_acks) return;
      if (answer_kind[0] == FRAME_READ && st.hold_reads) return;
      if (env.random.chance(st.gap_percent)) return;
      send_flit = 0;
    end else if (env.random.chance(st.gap_percent)) begin
      return;
    end
    rx_valid = 1;
    st.dut_credits--;
    st.flits_sent++;
    if (send_flit == 0) begin
      rx_data[3:0]   = answer_kind[0];
      rx_data[16:4]  = answer_pointer[0];
      rx_data[32:17] = answer_id[0];
      rx_last        = answer_kind[0] == FRAME_WRITE;
    end else begin
      rx_data = answer_line[0][288*(send_flit - 1) +: 288];
      rx_last = send_flit == 8;
    end
    if (rx_last) begin
      void'(answer_kind.pop_front());
      void'(answer_pointer.pop_front());
      void'(answer_id.pop_front());
      void'(answer_due.pop_front());
      void'(answer_line.pop_front());
      st.pending_answers = answer_kind.size();
      st.answers_sent++;
      send_flit = -1;
    end else begin
      send_flit++;
    end
  endfunction

  // MEDIA CYCLE
  always @(negedge clk_core) begin
    if (env != null && env.armed) begin
      if (st == null) st = env.media[LANE];

      if (!rst_core_n && last_rst_core_n && generation >= 0) begin
        previous_generation = generation;
        generation = (generation + 1) % 8;
        generation_grace = env.cycle + 64;
      end
      last_rst_core_n = rst_core_n;

      if (!rst_media_n) begin
        if (!in_reset) link_reset();
        in_reset      = 1;
        since_release = -1;
      end else begin
        if (in_reset) begin
          in_reset      = 0;
          since_release = 0;
        end else if (since_release >= 0) begin
          since_release++;
        end

        // Neither end returns a credit before the fifth clk_media edge after
        // the release; the first one goes out on the earliest edge allowed.
        if (since_release == 8) begin
          st.credits_owed = st.buffers;
          st.link_ready   = 1;
        end

        if (media_edge) begin
          // Six core cycles after the release hold at most the third clk_media
          // edge, whatever the phase of the divider.
          if (since_release >= 0 && since_release <= 6)
            env.check(s_rx_credit !== 1'b1,
                      $sformatf("media%0d_rx_credit returned %0d core cycles after the media reset, before the fifth clk_media edge",
                                LANE, since_release));
          if (s_tx_valid === 1'b1) begin
            take_flit(s_tx_last, s_tx_data);
          end else if (s_tx_last === 1'b1) begin
            if (st.frame_open) begin
              st.frame_open = 0;
              st.aborts++;
            end else begin
              env.fail($sformatf("media%0d abort with no write frame open", LANE));
            end
          end
          if (credit_driven) credits_to_unit++;
          if (s_rx_credit === 1'b1) begin
            st.dut_credits++;
            env.check(st.dut_credits <= 8, $sformatf("media%0d unit returned more than 8 receive credits", LANE));
          end

          credit_driven = 0;
          if (st.credits_owed > 0) begin
            credit_driven = 1;
            st.credits_owed--;
          end else if (credit_due.size() > 0 && credit_due[0] <= env.cycle && st.link_ready &&
                       (!st.hold_credits || st.credits_spare > 0)) begin
            credit_driven = 1;
            void'(credit_due.pop_front());
            if (st.hold_credits) st.credits_spare--;
          end
          tx_credit = credit_driven;
          if (st.link_ready) drive_answer();
        end
      end
    end
  end

endmodule
