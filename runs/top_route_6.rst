Top route runs 34 to 36
=======================

These runs follow release run 1, whose top missed setup by 56.9 ps at 15
endpoints and the slew limit at 64 pins (SS). Runs 34 and 35 start from the
release run's clock tree stage (4_cts of the clean clone of 0a98239) and
redo the route, hold, ECO and final stages. Run 36 starts from its
placement. Sign-off figures come from runs of the sign-off command with
--only slack,electrical on the run's final database.

Why the routed repair gained nothing
------------------------------------

The route stage's log of the release run shows the routed repair adding
over 5,000 repeaters in each round for nets over the lanes and SRAMs that
neighbours could disturb (6,071 nets found). No limit asks for that
buffering. Those rounds left 1,500 to 5,200 routing violations, and the
repair then put back up to 19,466 cells with their wires, so the slew and
setup repairs of the same round were lost. The repair began at -54.9 ps
(TNS -251 ps) and ended twelve rounds later at -54.9 ps (TNS -259 ps),
with ten of the rounds undone.

The failing paths, listed by register with the share of logic, buffers and
wire, confirm that the PLB read data into lane 7 ran at 943 ps/mm against
about 335 ps/mm for a well repeated wire, with no detour (1.005 of the
pins' distance). The one top-to-top miss (crossbar stage 3 into egress,
-41.3 ps) had a 310 um wire for 88 um between its pins, driving
load_slew35774/A, the worst slew pin.

Run 34 turns that buffering off at the top and lets the repair route a
round for any gain, shorten late nets that go round and move the clocks
of late registers. Run 35 adds a price of ten percent of area for one
percent of period, which the repair's own message proposed for a core
with room (80,000 um2 free). Run 35 ran at 4 threads beside run 34.

======================  ============  ============  ============
Flow timing             Release 1     Run 34        Run 35
======================  ============  ============  ============
Routed repair start     -54.9 ps      -56.0 ps      -56.0 ps
Rounds kept             2 of 12       4 of 9        3 of 7
Route stage end         -54.9 ps      +18.3 ps      +26.7 ps
Hold, func FF (flow)    -2.4 ps       +10.7 ps      +10.8 ps
Hold, shift FF (flow)   +25.2 ps      +25.2 ps      +25.0 ps
======================  ============  ============  ============

Sign-off --only slack,electrical:

====================  ==========================  ==========================  ==========================
Check                 Release run 1               Run 34                      Run 35
====================  ==========================  ==========================  ==========================
Setup, func SS        -56.9 ps (15 endpoints)     -85.3 ps (3 endpoints)      +21.7 ps
Hold, FF              +0.5 ps                     +8.8 ps                     +8.2 ps
Slew pins, SS         64                          46                          43
Slew pins, TT / FF    30 / 20                     7 / 5                       3 / 3
Worst slew            load_slew35774/A 0.756 ns   rebuffer23867/A 0.762 ns    load_slew35774/A 0.602 ns
Port buffers          clk_scan                    clk_scan                    clk_scan
====================  ==========================  ==========================  ==========================

Run 34 missed setup at sign-off where the flow's own timing read +18.3 ps:
the PLB read data into lane 6 (u_plb.bank_data_q[4] to
u_lane6/shd_rsp_data[4]) lost about 100 ps between the two extractions.
Run 35 met setup in both modes at every corner. The flow's own extraction
ends both runs with 1 to 3 pins at or over a limit, while sign-off counts
43 to 46 at SS. In run 35 the worst pin is the same as in the release
run, load_slew35774/A, at the end of the 310 um wire that crosses the PLB
column for 88 um between its pins. The routed repair does not see it over
the limit, and the router still lays that net round the column.

The flow takes run 35's settings (route_noise_repair 0, route_all_gains 1
and route_area_per_period 10 in the top's settings) and its thread count:
the top's route, hold, ECO and final stages run at 4 threads. Run 37
repeats run 35 from the release run's tree with the committed flow.

Run 37 ran the route, hold, ECO and final stages of the committed flow
(commit 7e2cc00) from the release run's tree. Its final DEF is byte for
byte that of run 35, so the sign-off figures of run 35 stand for it.

Run 36: SRAM clock leaves and clk_scan
--------------------------------------

Release run 1 failed the clock-pin slew at TT (60.47 ps against 60 ps) at
three registers on clknet_leaf_147, a BUFx6f leaf with 20 registers and the
read clock of mask-table bank 3 (25 fF of 36 fF). Run 36 drove every leaf
that takes an SRAM clock pin with BUFx12f, and gave clk_scan a port buffer
beside its pin, with the settings of run 35. The changed tree moved the
placement repairs after it, the global route's repair ended at -160 ps on
a scan path of the PLB directory, and the routed repair began at -309.6 ps
and stood at -231.8 ps after two rounds. The run was stopped and both
changes were taken out of the flow, so the clock-pin slew and the port
buffer of clk_scan stay open.

Final equivalence of the top
----------------------------

A third search on release run 1's final netlist let the registers that no
reset sets power up as chosen after the reset, which the search's own
diagnosis proposed, with 1800 s and 4 threads. It was undecided too: the
search for a relation between the registers used up its share of the
budget at 1548 s and found none.

The 128 reference registers without a partner are constant bits of the
PLB queue entries (u_plb.g_queue[*].entry_beat and entry_bank), which
synthesis removed.

What was not run
----------------

The flat timing check ran on run 35 with its sign-off parasitics and the
lane's of release run 1, and passed::

  flat_timing: PASS func SS smu_top flat, setup 21.6 ps, hold 32.6 ps
  flat_timing: PASS func FF smu_top flat, setup 258.7 ps, hold 7.6 ps
  flat_timing: PASS shift SS smu_top flat, setup 2059.8 ps, hold 32.6 ps
  flat_timing: PASS shift FF smu_top flat, setup 2472.8 ps, hold 0.3 ps

Sign-off --only routing,ir on run 37 passed both groups: the route is
clean (6 of 6 items), and the static drop is 1.67% (VDD) and 1.29% (VSS),
as in release run 1.

No whole sign-off and none of the clock checks were run on runs 34 to
37, and no `make signoff` on a clean clone of this flow. The clock-pin
slew, DRC and LVS of the new layout are therefore not known.
