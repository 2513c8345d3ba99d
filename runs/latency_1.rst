Back-end answer latency 1
=========================

The workload run holds one COMMIT in flight at a time, so every merge waits
for the back end's answer to its home read and the latency is in the loop of
the throughput figure. The integration notes gave the target as met at 16
clk_media cycles and missed at 40, which left integration without a number.
We ran the bench's workload at latencies around the crossing to give one.

Each run is the sign-off workload (``+test=workload``, 16 transactions of 32
lines, four per lane) with only ``+latency=N`` changed, built as
``scripts/run_bench.sh`` builds the bench::

  build/bench/obj/smu_tb +test=workload +latency=17 +period_ns=1.0
  build/bench/obj/smu_tb +test=workload +latency=18 +period_ns=1.0

Every run passed its checks. The figure, printed to three places, is the lowest lane's merged beats
per core cycle between the second and the second-last COMMIT taken, and
every lane merged 832 beats in that window except at 40 cycles (826).

==========================  ===============  ===============  ==========
Latency (clk_media cycles)  Window (cycles)  Beats per cycle  Target 0.3
==========================  ===============  ===============  ==========
15                          2,572            0.323            met
16 (sign-off's run)         2,648            0.314            met
17                          2,724            0.305            met
18                          2,804            0.297            missed
19                          2,752            0.302            met
20                          2,776            0.300 (0.2997)   missed
21                          2,828            0.294            missed
24                          2,984            0.279            missed
32                          3,400            0.244            missed
40                          3,816            0.216            missed
==========================  ===============  ===============  ==========

Each clk_media cycle of latency adds about 76 core cycles to the window.
The figure is not monotonic at 18 and 19, where the window is 52 cycles
shorter at the higher latency, and from 20 cycles on it stays below the
target. We did not trace the cause of that step.

The bound we state is 17 clk_media cycles (34 ns) from the last flit of a
read request or write frame to the first flit of its answer: 0.305 at 17,
0.297 at 18. At 40 cycles the present bench gives 0.216, where the
integration notes gave 0.226; we did not trace that difference.

Not run: latencies with jitter, and the strided run at other latencies.
