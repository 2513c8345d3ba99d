`timescale 1ns/1ps

module scan_shift_tb;

  // The generated setup gives CHAINS, SHIFTS and the expected length and
  // inversion of every chain. The netlist is instantiated as dut, with every
  // other input held constant.
  `include "scan_shift_setup.svh"

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];

  `include "scan_shift_dut.svh"

  // SHIFT
  // scan_in changes on the falling edge and scan_out is sampled there, so
  // seen[t] holds what the chain delivered after rising edge t + 1.
  initial begin
    for (int t = 0; t < SHIFTS; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[t][chain] = 1'($urandom_range(1));
      end
    end
    scan_in = pattern[0];
    #20;
    for (int t = 0; t < SHIFTS; t++) begin
      #5 scan_clock = 1'b1;
      #5 scan_clock = 1'b0;
      seen[t] = scan_out;
      if (t + 1 < SHIFTS) begin
        scan_in = pattern[t + 1];
      end
    end
    check();
    $finish;
  end

  // CHECK
  // Chain c must deliver pattern bit t - length at shift t, inverted when an
  // odd number of inverting stages lies between its ports.
  function automatic int mismatches(int chain, int length, bit inverted, output int unknown);
    int count = 0;
    unknown = 0;
    for (int t = length - 1; t < SHIFTS; t++) begin
      logic bit_seen = seen[t][chain];
      if ($isunknown(bit_seen)) begin
        unknown++;
        count++;
      end else if (bit_seen !== (pattern[t + 1 - length][chain] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit delivers(int chain, int length, bit inverted);
    for (int t = length - 1; t < SHIFTS; t++) begin
      if (seen[t][chain] !== (pattern[t + 1 - length][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int wrong = mismatches(chain, expected_length[chain], expected_inverted[chain], unknown);
      if (wrong == 0) begin
        $display("CHAIN %0d length %0d inverted %0d checked %0d PASS", chain, expected_length[chain],
                 expected_inverted[chain], SHIFTS + 1 - expected_length[chain]);
      end else begin
        int found = 0;
        failures++;
        $display("CHAIN %0d length %0d inverted %0d mismatches %0d unknown %0d FAIL", chain,
                 expected_length[chain], expected_inverted[chain], wrong, unknown);
        for (int length = 1; length <= SHIFTS - 64 && found == 0; length++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (found == 0 && delivers(chain, length, polarity[0])) begin
              found = length;
              $display("CHAIN %0d pattern seen after %0d shifts, inverted %0d", chain, length, polarity);
            end
          end
        end
        if (found == 0) begin
          $display("CHAIN %0d pattern never seen", chain);
        end
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
  endtask

endmodule
