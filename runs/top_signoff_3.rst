Top sign-off 3
==============

The top's third full sign-off run reads route run 17 (runs/top_route_3.rst),
the repository flow at commit 6bc3bdb without the eco stage, which came
after the run had started. The run started at 18:50 with the command of the
README (`signoff run signoff/smu_top.toml`) and ended after 3 h 44 min with
SIGNOFF FAIL: 21 groups pass, levels and record fail, and size, routing, ir,
drc, lvs, slack and electrical are open on the pending list. Its lines are
in runs/top_signoff_full_3.txt.

The timing audits took most of the time: clocks, sdc, constrained and
exceptions passed after 13,400 s. A run of the sdc group alone on route run
10's database (`--only sdc`, own output folder) had passed its 21 items after
11,117 s, so the audits that were stopped in run 2 were slow, not stuck.

==============  ======  =============================================================
Group           Result  Figure
==============  ======  =============================================================
lock, design    PASS    2 of 2, 14 of 14
bench           PASS    16 of 16
structure       PASS    6 of 6
coverage        PASS    3 of 3
placement       PASS    4 of 4
crossings       PASS    4 of 4
equiv, rtl      PASS    6 of 6, 7 of 7
grid, macros    PASS    7 of 7, 19 of 19
gatesim         PASS    24 of 24
power           PASS    4 of 4
mutants         PASS    2 of 2
parasitics      PASS    3 of 3
corners         PASS    11 of 11
clocks          PASS    13 of 13
sdc             PASS    21 of 21
constrained     PASS    19 of 19
exceptions      PASS    3 of 3
goals           PASS    1 of 1
levels          FAIL    the lane's level passes; the pending row smu_top:levels had nothing left to hold (removed)
record          ERROR   runs/signoff.csv has no row for smu_top; the run was made without --record
size            OPEN    64,982 cells against 42,000
electrical      OPEN    185 pins over the slew limit, 1 pin 0.01 fF over its capacitance limit
slack           OPEN    setup -34.5 ps func SS; hold -16.9 ps func FF, -32.0 ps shift FF
lvs             OPEN    30 shorts
ir              OPEN    39.1% VDD, 27.1% VSS
routing         OPEN    4 of 11 items; 47 violations, 36 shorts
drc             OPEN    3 of 5 items; M6.S.2 (4 markers) and V5.S.1-2-3 (1), at the route's violations
==============  ======  =============================================================

Against run 2 (route run 10): setup from -140.3 to -34.5 ps, func hold from
-21.0 to -16.9 ps, shorts from 253 to 30, crossings from FAIL to PASS.

Diagnosis
---------

- routing, lvs. The 47 violations and 36 shorts are the router's 45, at the
  PLB channels' edges on M6 (x 517 to 519, 531.7 and 566.4 um) and at the
  check SRAM stacks on M4. The eco stage takes them to 2 on the same
  database (top route record 3); that database has not been signed off.
- slack. Setup misses at 70 endpoints, worst from u_lane3/rsp_valid into
  the crossbar stage's head_data. Func hold misses at 246 endpoints, worst at
  the mask-table banks' write data; shift hold at 1,122 endpoints, the
  lanes' scan inputs fed from the scan_in ports.
- electrical. The worst slews are on the scan_mode net (root mux input A1
  0.94 ns, the scan output gates 0.60 ns). The flow holds scan_mode by case
  analysis, since it selects the root clock, and its repairs leave a net
  under case analysis alone. PLB read data and a few repeaters follow.
- ir. The worst points are a check SRAM (VDD) and mask-table bank 6 (VSS),
  as in run 2, which read through the route's supply shorts. None of this
  route's 47 violations touches VDD or VSS, so those shorts were not the
  cause. In the DEF, the SRAM grid's M6 straps over check SRAM 1 run from
  513.24 to 518.76 um, between the VDD M7 straps at 509.6 and 520.4 um, and
  over mask-table bank 6 no VSS M6 strap lies inside the macro. Those
  SRAMs' M5 and M4 can then reach the supply only along the M5 straps to
  the strip's M6 above the column, which fits the figures but was not
  proven by a rerun. A wider macro grid halo, which would let the straps
  reach both rails' M7, is refused by the grid generator because the halo
  would overlap rows; the fix is not built.

Not run in this record
----------------------

The flat timing and clock checks (`make checks`) were not rerun on route
run 17, and the IR sum was not run, because the top's own figure misses. No
run of the top has been made with --record yet.
