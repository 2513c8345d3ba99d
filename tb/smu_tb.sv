`timescale 1ns / 1ps

module smu_tb;

  import smu_ref_pkg::*;
  import smu_tb_pkg::*;
  import smu_test_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int    seed      = 1;
  real   period_ns = 1.0;

  // CLOCKS AND RESETS
  logic clk_core    = 0;
  logic strobe      = 0;
  logic clk_scan    = 0;
  logic rst_core_n;
  logic rst_media_n;
  logic rst_host_n;

  // PORTS
  logic         host_in_valid;
  logic         host_in_ready;
  logic [575:0] host_in_data;
  logic         host_out_valid;
  logic         host_out_ready;
  logic [575:0] host_out_data;
  logic         host_phase;
  logic [7:0]   media_tx_valid;
  logic [7:0]   media_tx_last;
  logic [287:0] media_tx_data [8];
  logic [7:0]   media_tx_credit;
  logic [7:0]   media_rx_valid;
  logic [7:0]   media_rx_last;
  logic [287:0] media_rx_data [8];
  logic [7:0]   media_rx_credit;
  logic [7:0]   media_phase;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;
  logic         host_edge;
  logic         media_edge;

  // BENCH INTERFACE
  // The test drives the resets through it and times itself on its clocks.
  smu_tb_if bench (
    .clk_core (clk_core),
    .strobe   (strobe)
  );

  assign rst_core_n  = bench.rst_core_n;
  assign rst_media_n = bench.rst_media_n;
  assign rst_host_n  = bench.rst_host_n;

  // DESIGN UNDER TEST
  smu_top dut (
    .clk_core       (clk_core),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_media_n    (rst_media_n),
    .rst_host_n     (rst_host_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data),
    .host_phase     (host_phase),
    .media0_tx_valid  (media_tx_valid[0]),
    .media0_tx_last   (media_tx_last[0]),
    .media0_tx_data   (media_tx_data[0]),
    .media0_tx_credit (media_tx_credit[0]),
    .media0_rx_valid  (media_rx_valid[0]),
    .media0_rx_last   (media_rx_last[0]),
    .media0_rx_data   (media_rx_data[0]),
    .media0_rx_credit (media_rx_credit[0]),
    .media0_phase     (media_phase[0]),
    .media1_tx_valid  (media_tx_valid[1]),
    .media1_tx_last   (media_tx_last[1]),
    .media1_tx_data   (media_tx_data[1]),
    .media1_tx_credit (media_tx_credit[1]),
    .media1_rx_valid  (media_rx_valid[1]),
    .media1_rx_last   (media_rx_last[1]),
    .media1_rx_data   (media_rx_data[1]),
    .media1_rx_credit (media_rx_credit[1]),
    .media1_phase     (media_phase[1]),
    .media2_tx_valid  (media_tx_valid[2]),
    .media2_tx_last   (media_tx_last[2]),
    .media2_tx_data   (media_tx_data[2]),
    .media2_tx_credit (media_tx_credit[2]),
    .media2_rx_valid  (media_rx_valid[2]),
    .media2_rx_last   (media_rx_last[2]),
    .media2_rx_data   (media_rx_data[2]),
    .media2_rx_credit (media_rx_credit[2]),
    .media2_phase     (media_phase[2]),
    .media3_tx_valid  (media_tx_valid[3]),
    .media3_tx_last   (media_tx_last[3]),
    .media3_tx_data   (media_tx_data[3]),
    .media3_tx_credit (media_tx_credit[3]),
    .media3_rx_valid  (media_rx_valid[3]),
    .media3_rx_last   (media_rx_last[3]),
    .media3_rx_data   (media_rx_data[3]),
    .media3_rx_credit (media_rx_credit[3]),
    .media3_phase     (media_phase[3]),
    .media4_tx_valid  (media_tx_valid[4]),
    .media4_tx_last   (media_tx_last[4]),
    .media4_tx_data   (media_tx_data[4]),
    .media4_tx_credit (media_tx_credit[4]),
    .media4_rx_valid  (media_rx_valid[4]),
    .media4_rx_last   (media_rx_last[4]),
    .media4_rx_data   (media_rx_data[4]),
    .media4_rx_credit (media_rx_credit[4]),
    .media4_phase     (media_phase[4]),
    .media5_tx_valid  (media_tx_valid[5]),
    .media5_tx_last   (media_tx_last[5]),
    .media5_tx_data   (media_tx_data[5]),
    .media5_tx_credit (media_tx_credit[5]),
    .media5_rx_valid  (media_rx_valid[5]),
    .media5_rx_last   (media_rx_last[5]),
    .media5_rx_data   (media_rx_data[5]),
    .media5_rx_credit (media_rx_credit[5]),
    .media5_phase     (media_phase[5]),
    .media6_tx_valid  (media_tx_valid[6]),
    .media6_tx_last   (media_tx_last[6]),
    .media6_tx_data   (media_tx_data[6]),
    .media6_tx_credit (media_tx_credit[6]),
    .media6_rx_valid  (media_rx_valid[6]),
    .media6_rx_last   (media_rx_last[6]),
    .media6_rx_data   (media_rx_data[6]),
    .media6_rx_credit (media_rx_credit[6]),
    .media6_phase     (media_phase[6]),
    .media7_tx_valid  (media_tx_valid[7]),
    .media7_tx_last   (media_tx_last[7]),
    .media7_tx_data   (media_tx_data[7]),
    .media7_tx_credit (media_tx_credit[7]),
    .media7_rx_valid  (media_rx_valid[7]),
    .media7_rx_last   (media_rx_last[7]),
    .media7_rx_data   (media_rx_data[7]),
    .media7_rx_credit (media_rx_credit[7]),
    .media7_phase     (media_phase[7])
  );

  // BENCH MODELS
  smu_phase_check u_phase (
    .clk_core    (clk_core),
    .strobe      (strobe),
    .rst_core_n  (rst_core_n),
    .rst_media_n (rst_media_n),
    .rst_host_n  (rst_host_n),
    .host_phase  (host_phase),
    .media_phase (media_phase),
    .host_edge   (host_edge),
    .media_edge  (media_edge)
  );

  smu_host_model u_host (
    .clk_core       (clk_core),
    .strobe         (strobe),
    .host_edge      (host_edge),
    .rst_core_n     (rst_core_n),
    .rst_media_n    (rst_media_n),
    .rst_host_n     (rst_host_n),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data)
  );

  for (genvar n = 0; n < 8; n++) begin : g_media
    smu_media_model #(.LANE(n)) u_media (
      .clk_core    (clk_core),
      .strobe      (strobe),
      .media_edge  (media_edge),
      .rst_media_n (rst_media_n),
      .rst_core_n  (rst_core_n),
      .tx_valid    (media_tx_valid[n]),
      .tx_last     (media_tx_last[n]),
      .tx_data     (media_tx_data[n]),
      .tx_credit   (media_tx_credit[n]),
      .rx_valid    (media_rx_valid[n]),
      .rx_last     (media_rx_last[n]),
      .rx_data     (media_rx_data[n]),
      .rx_credit   (media_rx_credit[n])
    );
  end

  // CLOCKS
  always #5 clk_scan = ~clk_scan;

  always @(posedge clk_core) begin
    if (env != null) env.cycle++;
  end

  // Scan outputs are gated by scan_mode, which is low in every run
  always @(posedge strobe) begin
    if (env != null && env.armed && scan_out !== '0) env.fail($sformatf("scan_out is %h with scan_mode low", scan_out));
  end

  // SCAN NOISE
  // With +scan_noise every scan input takes a new random value on each
  // falling core edge. The generator is the bench's own and has its own
  // seed, so the traffic is the same with and without the noise.
  bit          scan_noise   = 0;
  smu_random   noise;
  int unsigned noise_cycles = 0;
  longint      noise_flips  = 0;

  always @(negedge clk_core) begin
    logic [39:0] value;
    if (scan_noise && noise != null) begin
      value = 40'(noise.next());
      noise_flips += $countones(value ^ scan_in);
      noise_cycles++;
      scan_in = value;
    end
  end

  final begin
    if (scan_noise) $display("SCAN NOISE %0d core cycles, %0d scan_in bit changes", noise_cycles, noise_flips);
  end

  // WATCHDOG
  always @(negedge clk_core) begin
    if (env != null && env.armed) begin
      if (env.cycle > env.deadline) begin
        env.fail($sformatf("watchdog: run still going after %0d core cycles", env.deadline));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      if (env.mandatory_outstanding() > 0 && env.cycle - env.last_progress > 10000) begin
        env.report_outstanding("no request taken and no response for 10000 core cycles");
        $display("BENCH FAIL: hang");
        $finish;
      end
    end
  end

  // RUN
  // The strobe rises a quarter period before each core edge. The bench
  // samples every port there and drives on the falling core edge, so no
  // bench event shares a time step with a clock edge of the unit.
  task automatic run_clocks();
    real half;
    real quarter;
    half    = period_ns / 2.0;
    quarter = period_ns / 4.0;
    forever begin
      clk_core = 1;
      #(half);
      clk_core = 0;
      #(quarter);
      strobe = 1;
      #(quarter);
      strobe = 0;
    end
  endtask

  initial begin
    smu_test test;
    bit [63:0] name_hash;
    bench.rst_core_n  = 1;
    bench.rst_media_n = 1;
    bench.rst_host_n  = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    scan_noise = $test$plusargs("scan_noise");
    noise = new(64'h5ca7_0000_0000_0000 ^ 64'(seed));
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 31 + 64'(test_name[i]);
    env = new(name_hash ^ (64'(seed) << 32));
    test = new(bench, period_ns, test_name);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      run_clocks();
    join_none
    test.run();
  end

endmodule
