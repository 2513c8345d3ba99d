Top sign-off 4
==============

The top's fourth full sign-off run reads route run 26 (runs/top_route_4.rst),
the repository flow at commit 344f61e with the hold and eco stages. It
started at 01:07 with `signoff run signoff/smu_top.toml --record` and
ended after 1 h 47 min with SIGNOFF FAIL: 21 groups pass, size, routing,
ir, slack and electrical are open on the pending list, and drc, lvs,
levels and record fail (see below). Its lines are in runs/top_signoff_full_4.txt.

==============  ======  =============================================================
Group           Result  Figure
==============  ======  =============================================================
lock            PASS    2 of 2
design          PASS    14 of 14
size            OPEN    64,982 cells against 42,000
structure       PASS    6 of 6
bench           PASS    16 of 16
placement       PASS    4 of 4
crossings       PASS    4 of 4
coverage        PASS    3 of 3
equiv           PASS    6 of 6
grid            PASS    7 of 7
gatesim         PASS    24 of 24
power           PASS    4 of 4
parasitics      PASS    3 of 3
electrical      OPEN    166 slew pins at SS; host_in_data[325] without port buffer
macros          PASS    19 of 19
slack           OPEN    setup -25.5 ps func SS (7 endpoints); hold +0.5 ps
corners         PASS    11 of 11
mutants         PASS    2 of 2
rtl             PASS    7 of 7
lvs             FAIL    no short; stale pending row
ir              OPEN    7.57% VDD, 7.46% VSS
routing         OPEN    2 violations (M4, check stacks)
drc             FAIL    no marker; stale pending row
exceptions      PASS    3 of 3
clocks          PASS    13 of 13
constrained     PASS    19 of 19
sdc             PASS    21 of 21
levels          FAIL    no run of the lane on this GDS
goals           PASS    1 of 1
record          FAIL    15 figures written; stale pending row
==============  ======  =============================================================

Against run 3 (route run 17): IR from 39.1% and 27.1% to 7.57% and 7.46%,
setup from -34.5 ps (70 endpoints) to -25.5 ps (7 endpoints), hold from
-16.9 ps (func) and -32.0 ps (shift) to met in both modes, shorts from 30
to none, router violations from 47 to 2, slew pins from 185 to 166. The
whole run took 1 h 47 min (run 3: 3 h 44 min).

Diagnosis
---------

- levels. The check wants a run of the lane's own that says PASS on the
  same GDS, under build/signoff. The lane's fourth sign-off run (PASS) was
  made in an earlier build folder, and the new one held no lane run when
  the top's run started. The lane's fifth full run
  (runs/lane_signoff_full_5.txt) then gave SIGNOFF PASS on the lane's GDS,
  and a run of the top with --only levels (own output folder) passed
  levels.
- record. The run wrote the top's 15 figures to runs/signoff.csv and
  failed only on the pending row smu_top:record, which had nothing left to
  hold; the row is removed.

- lvs, drc. Both groups found nothing: no short, and no marker on the 418
  windows that the deck ran on. Each failed only because its pending row
  from run 3 had nothing left under it; both rows are removed.
- routing. The 2 violations are M4 spacing where the lowest pin of the
  upper check SRAM of each stack meets the lower one (518.8 and 579.3 um,
  y 131.69 um). A 0.48 um gap between the two cleared them in route runs 25
  and 27, both of which missed setup by 50 ps or more.
- slack. All 7 setup misses run from scan_in ports into the lanes' scan
  inputs, launched on clk_core with the functional input delay of 500 ps
  and captured on clk_media one core period later (worst scan_in[11] to
  u_lane2/scan_in[3], -25.5 ps). Their paths carry the delay cells (HB3xp67
  and HB1xp67, about 190 ps at SS) that the hold stage added for shift
  hold, which the shift constraints need at FF. Hold is met in both modes
  at every corner.
- ir. The worst points are the SRAMs' own nodes at their centres: the
  eight mask-table banks read 5.3% to 7.6% (VDD) and the check SRAMs 3.7%
  to 5.2%. The cells beside the banks read at most 2.4%, and the worst
  cell of the die 2.95% on VDD (beside bank 1) and 3.7% on VSS (at the top
  of a check stack), so the grid round the SRAMs misses the 2.5% share
  too. Three M5 straps of each rail over every SRAM in place of one or two
  (a scratch run) made the worst point worse (9.09% at bank 3) and setup
  -292 ps, so the M5 straps over the macros are not the lever; the path of
  the macros' current is not yet traced.
- electrical. 166 pins over the slew limit at SS, led by the PLB's read
  data registers (u_plb.bank_data_q[199]/D 0.57 ns) and long repeater
  chains, and one host input (host_in_data[325]) reaches logic without a
  port buffer, since a later repair took its buffer out. The scan_mode
  nets are off the list.

Project checks on this database
-------------------------------

`make check-flat-timing check-clocks`, on the run's netlists and
parasitics with the lane's from its own --only parasitics run:

- flat timing: func SS setup -80.3 ps at 27 endpoints, and the 12 paths
  reported all start at scan_in ports (the same delay cells, timed through
  the lanes' netlists to the chains' first flops); hold -1.0 ps at one
  endpoint (u_xbar stage 5 entry_home[7] into lane 5's in_home[7]) in func
  FF and shift FF; shift SS passes.
- clocks: PASS at SS and FF in both modes; clk_core skew 74 ps (78 at FF),
  insertion 557 ps; clk_media 553 ps, clk_host 520 ps; crossing skew 8 ps
  core to media, 48 ps core to host.
- scan shift: 40 chains, 94,055 flops, PASS; SLVT 3.44% of the whole
  block's cells.

IR sum (`make check-ir`, on this run and the lane's fifth): FAIL, lane
0.293% + top 7.567% = 7.860% against 3%.

Surviving mutants
-----------------

mutants passes, but its notes list 8 surviving mutants at the top (in the
PLB, the crossbar stages, the mask table, a lane's link and the media reset
synchronizer; runs/top_signoff_full_4.txt) and 8 in the lane (the CAM, the
response and merge units and the core reset synchronizer;
runs/lane_signoff_full_5.txt). No test has been written against them yet.
