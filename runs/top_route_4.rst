Top route 4
===========

Runs 19 to 30 of the top, each from the floorplan to the final layout, at
8 threads, on the lane of its fourth sign-off run. Run 26 is the repository
flow at commit 344f61e and the database of the top's fourth sign-off run;
the others were variants in scratch folders. The stages now take minutes
(floorplan to final layout in 12 to 23 minutes for the top), so each idea
was run to the end.

Rebuild
-------

The build folder was rebuilt from the checkout before the runs. The lane
came out with the same SHA-256 for its final DEF, GDS, LEF, netlist and
the three Liberty views as after every later flow change of this record,
and the top at commit f9105a4 ran its route stage as run 17 had (45
violations, setup -24.1 ps at the kept round 14), so results repeat from
committed files.

Starting point
--------------

Sign-off run 3 (route run 17) left IR drop at 39.1% (VDD) and 27.1% (VSS),
185 pins over the slew limit led by the scan_mode net, setup -34.5 ps,
hold -16.9 ps (func, FF) and -32.0 ps (shift, FF), and 45 router
violations (2 after the eco stage).

Diagnosis
---------

IR. Counted on the power grid after the pdn stage, six of the 16 SRAMs had
a rail whose macro-grid M6 straps carried no via to M7: check SRAMs 0 and 1
(VDD), mask-table banks 0 (VDD), 3 and 5 (VSS), and bank 6 had no VSS M6
strap at all. The die's M7 straps stand at one offset, 10.8 um apart for
each rail, and pdngen joins an M6 strap only to an M7 strap that lies whole
within the macro, so a macro 8.36 or 8.93 um wide could miss a rail. With
M7 straps in the macro grid (1.0 um inside each macro, both rails), every
SRAM has both rails' M6-M7 vias (2 to 8 each) and M7-M8 vias (1 to 8).

Sign-off's ir group on run 19 read 7.68% (VDD) and 7.30% (VSS), both at
check SRAMs. A check SRAM draws 2.9 mA and holds one M5 strap of each rail
(0.12 um wide); its macro-grid M6 straps started 0.75 um above the macro's
lower edge, so the M5 strap ran up to 22 um to the next M6 strap. The M6
straps now start 10 um above the lower edge, which halves the longest M5
run; their number is unchanged.

Slew. The scan_mode net and its inverted copy (the root mux's select, the
reset-clock gates, the scan output gates) spanned 175 to 290 um with
INVx1 and the port as drivers. Under the functional case analysis their
wires had no estimate (wire capacitance 0 in the estimate), so repair_design
saw no violation even with the case analysis lifted, until the estimate was
made again (then 35 buffers in 25 nets on run 19's placement). The trunk
script moves the root mux after placement, so the repair runs again after
the tree.

Hold. The flow's fast-corner hold was +7.8 ps (func) where sign-off read
-6.3 ps on run 19, and the flow never timed the shift mode. The hold stage
loads the fast corner alone and repairs each mode.

Runs
----

- Run 19: run 17 with the SRAMs' own M7 straps, and a place-stage repair
  with scan_mode free (without a new estimate, so it repaired nothing
  there). The route stage ended with 2 violations (the check stacks) and
  setup +1.5 ps; sign-off --only ir,slack,electrical: IR 7.68% / 7.30%,
  setup -13.3 ps (7 endpoints, PLB read data into lane 7), hold -6.3 ps
  func FF (21), -26.8 ps shift FF (337), 205 slew pins.
- Run 20: run 19 with the check SRAMs 0.48 um apart and the first form of
  the hold stage. The route stage ended with 101 violations and setup
  -36.5 ps; the hold stage's repair also ran slew repair at the fast corner
  (7,552 buffers) and its rounds were undone. Stopped.
- Run 21: run 20 with slew repair on the global route. It inserted 61,524
  buffers in 49,224 nets and the second global route had 18,507 short gcell
  edges. Stopped; not kept.
- Run 22: as run 20 without the slew repair on the global route, with the
  macro grid's M6 straps every 10.8 um. 563 violations after the first
  detailed route, setup -170 ps at its start. Stopped.
- Run 23: the same with M6 straps every 5.4 um over the SRAMs. 3,347
  violations after the first detailed route. Stopped.
- Run 24: the M6 offset of 10 um, by mistake also given to the die's own
  M6 straps (one pair every 21.6 um in place of 5.4 um), no check gap.
  887 violations after the first detailed route; stopped in its routed
  repair.
- Run 25: run 24 with the check gap. Clean route (0 violations), but setup
  -106.5 ps at u_xbar.input_tail (sign-off --only: -107.0 ps, 17
  endpoints); hold met in both modes at FF and TT; 134 slew pins; five
  ports without a buffer (clk_scan and four host_in_data bits, whose input
  buffers were taken out). Not kept.
- Run 26: the repository flow (commit 344f61e): the die's M6 straps as
  before, the macro grid's M6 offset of 10 um, the SRAMs' M7 straps, the
  held-port repair and the hold stage; no check gap.
- Run 27: run 26 with the check gap. 906 violations after the first
  detailed route and none from the routed repair's first round on, but
  setup -52.3 ps at its kept round 9. Stopped in the routed repair.
- Run 28 (after sign-off run 4, for its IR miss): run 26 with M5 straps of
  the macro grid over every SRAM, one pair every 2.7 um from 1.5 um inside
  the macro, three of each rail over a bank in place of one or two (v45
  vias at bank 7: 132 of each rail, from 44). 985 violations after the first
  detailed route, setup -291.8 ps at the kept round (PLB read data into lane
  7), 2 violations at the end; sign-off --only ir: 9.09% (VDD, bank 3) and
  6.36% (VSS). Not kept.
- Run 29: run 26 with those M5 straps over the mask-table banks alone.
  Stopped in its routed repair (setup +2.6 ps at round 7), since run 28 had
  shown the straps to worsen the drop.
- Run 30: run 26 with every input port's buffer held (set_dont_touch after
  buffer_ports), for the port that sign-off run 4 found without one. Setup
  -153.1 ps at the kept round 2; stopped in the hold stage. Not kept.

========================================  ======  ======  ======  ======  ===========
Figure                                    Run 19  Run 20  Run 25  Run 26  Run 27
========================================  ======  ======  ======  ======  ===========
Violations at the end of the route stage  2       101     0       2       0 (round 9)
Setup at the kept round (flow, SS)        +1.5    -36.5   -106.2  +1.1    -52.3
Hold at the kept round (flow)             +10.1   +7.8    +4.9    +9.6    +10.1
========================================  ======  ======  ======  ======  ===========

Run 26
------

The route stage's first detailed route ended with 853 violations (run 17:
905) and the
routed repair's rounds, each routed again, kept round 8 with 2 violations,
setup +1.1 ps and hold +9.6 ps on its extracted wires (rounds 3, 6, 9 and
10 undone). The hold stage found functional hold at +9.6 ps at FF and could
not raise it to its 25 ps margin without losing elsewhere (both rounds
undone); it took shift hold from -7.2 ps to +24.4 ps in three rounds. The
eco stage left the 2 violations, M4 spacing where the lowest pin of the
upper check SRAM of each stack meets the lower one (518.8 and 579.3 um at
y 131.66 um).

The route stage's report (5_route, extracted): setup +0.9 ps at SS, hold
+9.6 ps at FF, 109,566 cells of which 44,281 buffers, 55.6% utilization,
12.9% SLVT among the top's own cells. Picture: runs/images/top_route_4.png.

Open
----

- The check gap clears the last two violations (runs 25 and 27) but both
  of those runs missed setup by 50 ps or more, and run 26 keeps them.
- Routing results still vary strongly between runs that change little.
- Port buffers that later repairs take out (runs 25 and 26) are not
  protected; holding them all (run 30) cost 150 ps of setup.
