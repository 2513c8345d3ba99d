  int      in_reset_unknown;
  int      unknown_samples [CONTROLS];
  realtime known_ns [CONTROLS];
  realtime first_unknown_ns [CONTROLS];
  int      samples = 0;

  // RESET
  // Every reset is asserted from time zero, with all registers unknown, and
  // released together after its minimum length.
  initial begin
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    set_resets(1'b0);
    #(RESET_NS + RELEASE_OFFSET_NS);
    in_reset_unknown = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      in_reset_unknown += $isunknown(control[CONTROLS - 1 - index]);
    end
    set_resets(1'b1);
    release_ns = $realtime;
    #(settle_ns + window_ns);
    report();
    $finish;
  end

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_samples[index] = 0;
      known_ns[index] = -1.0;
      first_unknown_ns[index] = -1.0;
    end
  end

  // SAMPLES
  // Outputs are read in the active region of each clk_core edge, before the
  // edge's own register updates, so every sample is a settled value.
  always @(clk_core) begin
    if (release_ns >= 0.0 && $realtime <= release_ns + settle_ns + window_ns) begin
      if ($realtime >= release_ns + settle_ns) begin
        samples++;
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS - 1 - index])) begin
          known_ns[index] = -1.0;
          if ($realtime >= release_ns + settle_ns) begin
            unknown_samples[index]++;
            if (first_unknown_ns[index] < 0.0) begin
              first_unknown_ns[index] = $realtime - release_ns;
            end
          end
        end else if (known_ns[index] < 0.0) begin
          known_ns[index] = $realtime - release_ns;
        end
      end
    end
  end

  // REPORT
  task automatic report();
    int failing = 0;
    $display("RESET %0.1f ns, %0d of %0d control outputs unknown at release", RESET_NS, in_reset_unknown, CONTROLS);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        failing++;
        $display("OUTPUT %s unknown in %0d of %0d samples, first %0.1f ns after release FAIL", names[index],
                 unknown_samples[index], samples, first_unknown_ns[index]);
      end else begin
        $display("OUTPUT %s known from %0.1f ns after release", names[index], known_ns[index]);
      end
    end
    if (samples == 0) begin
      $error("FOUR_STATE FAIL: no samples taken");
    end else if (failing != 0) begin
      $error("FOUR_STATE FAIL: %0d of %0d control outputs unknown from %0.1f to %0.1f ns after release",
             failing, CONTROLS, settle_ns, settle_ns + window_ns);
    end else begin
      $display("FOUR_STATE PASS: %0d control outputs known from %0.1f to %0.1f ns after release, %0d samples",
               CONTROLS, settle_ns, settle_ns + window_ns, samples);
    end
  endtask
