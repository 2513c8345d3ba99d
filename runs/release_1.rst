Release run 1
=============

``make signoff`` on a clean clone of commit 0a98239, with an empty build
folder, from 06:44 to 09:28 (2 h 43 min). It rebuilt the lane, ran the
lane's sign-off with --record, rebuilt the top, ran the top's sign-off with
--record, then the project's checks, their fault runs, the floorplan check
of each level and the final equivalence of each level. The script failed,
as it must while any part fails, on the top's sign-off, one project check
target and the top's final equivalence.

The lane's outputs equal those of its earlier runs, and the top's final
DEF is byte for byte that of route run 33 (top route record 5), so the
flow rebuilds from committed files.

Sign-off
--------

::

  SIGNOFF PASS smu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL smu_top (not signed off): 25 passed; failed: crossings, clocks; open: slack, electrical

  OPEN  slack        setup/func/SS: -0.056901 ns, u_plb.bank_data_q[123] to u_lane7/shd_rsp_data[131]; 15 of 36316 endpoints
  OPEN  electrical   slew/func/SS: 64 pins over, worst 0.7563 ns (at most 0.32); port_buffers: clk_scan
  FAIL  clocks       slew/func/TT: 60.47 ps (at most 60); 3 of 15025 pins over
  FAIL  crossings    32 crossings with no [[crossing]] entry: scan_in to u_lane*.scan_in
  PASS  ir           (1.67% VDD, 1.29% VSS)
  PASS  routing, drc, lvs, levels, goals, size, mutants, gatesim, equiv, rtl and 14 more

The top's sign-off took 1 h 42 min.

- crossings. With the functional false path on the scan inputs, the
  crossing search takes the scan_in ports as asynchronous, and 32 of them
  feed a lane's chain. In func no flop takes a scan input, so the crossing
  was then listed as static in that mode with its reason (commit 81262fc),
  and ``signoff run --only crossings`` on the same build passed it
  (5 of 5 items).
- clocks. Three register clock pins at the table clock gate of lane 3 read
  60.47 ps of slew at TT against 60 ps. Insertion and skew pass. The row
  smu_top:clocks carries it.
- slack and electrical stand in the pending list, with the causes in top
  route record 5: paths and nets that the router lays around the PLB
  column.

Project checks
--------------

=====================  ======  =====================================================
Check                  Result  Figure
=====================  ======  =====================================================
Scan shift, lane       PASS    4 chains, 9,880 flops
Scan shift, top        PASS    40 chains, 94,055 flops
Four-state reset       PASS    12 lane and 75 top control outputs known
SLVT share             PASS    lane 0.20%, whole block 2.65%
Channels               PASS    11.56 to 11.63 um
Lane utilization       PASS    59.1% after scan stitching
Clocks, flat           PASS    clk_core skew 68 ps (83 at FF), insertion 573 ps at SS
Clock share            FAIL    lane pins at most 426 ps (mean 397) at SS, against 420
Flat timing            FAIL    func SS setup -61.9 ps; hold +7.7 ps func FF, +0.3 ps shift FF
IR sum                 PASS    lane 0.293% + top 1.670% = 1.962%, limit 3%
Scan noise             PASS    4,994 core cycles, 99,532 scan_in changes
Fault runs             PASS    every check failed its bad input
Floorplan, both        PASS
Final equivalence      PASS    lane
Final equivalence      FAIL    top: undecided after 900 s, no relation between the
                               registers found
=====================  ======  =====================================================

Against top sign-off run 4 (route run 26): IR from 7.57% / 7.46% to 1.67% /
1.29%, router violations from 2 to none, slew pins from 166 to 64, the
port without a buffer from host_in_data[325] to clk_scan, setup from
-25.5 ps (scan inputs) to -56.9 ps (PLB read data and column crossings),
flat hold from -1.0 ps to +0.3 ps, and one clock-pin slew miss of 0.47 ps
new.

Not run: ``signoff run --release``, since the top does not pass.

CI on a clean clone of commit 0a98239 passed 9 of 9 steps in 20 min 40 s,
beside the release run's first steps.
