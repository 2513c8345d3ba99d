Fourth sign-off run of the mended RTL
=====================================

Both levels of the RTL with every repair, now with merges held only behind
the READs taken before them, rebuilt from an empty build folder in clean
clones, signed off with ``--record`` and checked by the project's checks.

How it ran
----------

``make signoff`` on a clean clone of commit 17ebf88 from 18:29 UTC built
the lane to GDS and its hand-off views and signed it off (SIGNOFF PASS, 27
checks). Its top build was stopped in the route stage, once the hold stage
with the west bank channel kept out of its repair had been tried on the
last run's route database (runs/top_route_13.rst). A second clean clone,
of commit 8654fd4, took the lane's build folder and sign-off output from
the first. ``make lane-handoff`` there ran the lane's stages from the hold
stage on again, since ``flow/hold.tcl`` changed, and the lane's DEF, GDS,
netlist, SPEF and Liberty views kept their checksums, so the lane's
sign-off stands for this clone too. The steps of ``scripts/signoff.sh``
from ``make top-handoff`` on then ran from 19:36 UTC. The top's sign-off
started at 21:50 UTC and was stopped at 23:59 UTC, before its timing
audit ended, so it gave no verdict line and wrote no figures.

Lane
----

=================================  ==========================================
Figure                             Result
=================================  ==========================================
Setup, func SS                     +39.9 ps
Hold, worst of both modes at FF    +10.4 ps
Cells (synthesis)                  21,395 (21,181 before the merges' READ
                                   notes)
Power (bench activity)             6.917 mW
Static IR drop                     0.329%
Clock skew, clock-pin slew         19.0 ps, 31.0 ps
Coverage                           99.7% of lines, 99.6% of branches
Mutants                            2 of 2 items; survivors 94 and 96
Router violations, DRC             0, 0 judged
=================================  ==========================================

The two surviving mutants are those of the third run under the same
numbers: 94 is u_core_reset.clocked2 stuck at 1 (reason 2 of
runs/mutants_1.rst) and 96 is the last beat of a frame ignoring
order_passed (reason 3).

Top build
---------

==========================  ===================================================
Stage                       Result
==========================  ===================================================
Synthesis                   68,082 cells (the lanes as blocks; 67,788 in the
                            third run, from the same top RTL and the lane's new
                            views)
Route stage                 first extraction setup -105.8 ps (-55.4 ps in the
                            third run); routed repair kept round 11, setup
                            -86.7 ps, hold +10.1 ps, 177 pins at or over a
                            limit; 88 violations left on M6, 84 of them in
                            the west bank channel (x = 510 to 540 um) and 4 in
                            the east one
Fast-corner hold            nets of 13,662 pins in the west bank channel kept
                            out of the repair. func +9.4 ps before and after
                            (all 5 rounds undone, each left more violations);
                            shift -13.1 ps before, +11.8 ps after (3 rounds
                            kept)
Routed ECO                  1 clock leaf widened in place and the clk_scan
                            port buffer added; 33 violations after the clock
                            edits, 28 after a further call. The limit
                            repair, with the channel kept, kept rounds 1, 4,
                            5, 9 and 10: setup -86.9 to -10.5 ps, 140 pins
                            over a slew or load limit at SS (371 before).
                            The routing ECO's further calls took the 7
                            violations left to 0
==========================  ===================================================

Top sign-off (``--record``)
---------------------------

::

  lock size structure placement bench design grid crossings coverage equiv
  parasitics corners mutants power rtl ir: PASS
  electrical slack: OPEN
  lvs routing drc: FAIL (each only on its stale pending row)
  exceptions clocks constrained sdc gatesim macros levels goals: not reported

The routing, DRC and LVS checks found nothing. Each failed only because
signoff/pending still held its row from the third run, which the check
then reports as a row with nothing under it. With those rows taken out,
``signoff run --only routing,lvs`` and ``--only drc`` on the same layout
(their own output folders) gave PASS for all three. The rows are gone from
signoff/pending.

============  ======  ============================================================
Group         Result  Figure
============  ======  ============================================================
lock, size,   PASS    bench 16 of 16, coverage, mutants 2 of 2 with survivors 17,
design,               19, 96, 99 and 105, gate-level bench, crossings 5 of 5,
bench,                equivalence 6 of 6
coverage,
mutants,
structure,
placement,
crossings,
equiv, grid,
rtl
parasitics,   PASS    power passes against the 225 mW goal (its figure is
                      written at the end of the run); static IR drop
corners,              1.74% against the top's 2.5%
power, ir
routing,      FAIL    no marker; the only failing item is the stale pending row
drc, lvs              of each
slack         OPEN    setup -17.8 ps at SS (8 of 36,964 endpoints, 70.7 ps in
                      all), worst u_lane3/rsp_valid to
                      u_xbar.g_stage[3].u_stage.u_chain.head_data[10]; hold met
                      at every corner
electrical    OPEN    118 pins over the 320 ps slew limit at SS (64 at TT, 54 at
                      FF), worst _096089_/B3 at 725 ps; no pin over a load limit
clocks and    none    not reported: the run was stopped at landing after 2 h 9
the rest              min, while its single-threaded timing audit still ran
============  ======  ============================================================

Mutants 17, 19, 99 and 105 are reasons 4, 5, 7 and 8 of runs/mutants_1.rst
(99 and 105 were 98 and 104). Mutant 96 is new: in u_lane0's slot table,
``run`` taken as 0 where the merges' READ notes are written, so no merge
waits behind a READ. Only lane 3 ran the case of a READ waiting for its
turn ahead of a merge of its line, and the top's mutants touch lane 0.
Commit 8770bd8 runs the case in lane 0 too; with that mutation in the RTL
the bench then fails (the READ returns the merged word), but the mutants
check was not run again on it.

Against the third sign-off run of the mended RTL (runs/repair_signoff_3.rst):

======================  ==============  ==============
Figure                  Third run       This run
======================  ==============  ==============
Router markers          57              0
LVS shorts              32              0
DRC rules with markers  1 (6)           0
Setup, func SS          +15.8 ps        -17.8 ps
Hold, FF                -3.9 ps         met
Slew pins at SS         120             118
======================  ==============  ==============

Cause
-----

The west bank channel closed once its cells' nets were kept out of the
repairs after the route. The route stage itself did not close this time:
it ended with 88 violations, 84 of them on M6 in that channel, where the
third run's route stage had ended with none. The hold stage's shift
rounds and the ECO's further router calls, with the channel's nets left
alone, brought them to none. Setup is worse because the route stage
started 50 ps further off (-105.8 against -55.4 ps). The top's RTL is the
same, but the lane's views changed with its new netlist (cmd_valid's setup
at the lane pin 304 ps against 257 ps at SS, retire_ready's 398 ps against
311 ps), and synthesis and placement of the top followed them. The
worst path is a lane's rsp_valid into its crossbar stage. Half of the slew
pins sit in the kept channel, which no repair may touch now.

Project checks
--------------

The project checks of ``scripts/signoff.sh`` ran beside the top's
sign-off on the same final databases (``make -k checks`` without
check-ir, then the fault runs, floorplan checks, equivalence and the host
rows proof). ``make check-ir`` needs the top's sign-off report, which the
stopped run did not write, so the IR sum was not checked. Every step
passed but the checks step:

::

  clock_report: FAIL SS smu_top flat, clk_core skew 71 insertion 598, clk_media skew 25 insertion 588, clk_host skew 7 insertion 548, ...
  clock_report: PASS FF smu_top flat, clk_core skew 86 insertion 397, clk_media skew 21 insertion 387, clk_host skew 7 insertion 319, ...
  clock_share: FAIL SS 6_final.odb, SS.spef, clk_core mean 442 min 438 max 449, clk_media mean 440 min 435 max 446 (ps, top's share 420)
  clock_share: PASS FF 6_final.odb, FF.spef, clk_core mean 297 min 293 max 304, clk_media mean 293 min 289 max 299 (ps, top's share 420)
  flat_timing: FAIL func SS smu_top flat, setup -16.1 ps, hold 8.8 ps
  flat_timing: FAIL func FF smu_top flat, setup 248.5 ps, hold -5.2 ps
  flat_timing: PASS shift SS smu_top flat, setup 2097.7 ps, hold 2.1 ps
  flat_timing: FAIL shift FF smu_top flat, setup 2469.7 ps, hold -38.8 ps

The shift-mode hold misses are the host output ports. In flat timing their
budget counts from the mean clock arrival of every register, the lanes'
included (u_lane0/u_cam.c_mask[26] at 461 ps at FF), while the host
egress registers are clocked at 318 ps. Scan shift (40 chains of the top,
4 of the lane), the four-state reset check, reset views, SLVT share, scan
noise and the lane's utilization (50.0% after scan stitching, the listed
miss) passed.

Next steps
----------

- Setup at the lane boundary: the lanes' new views moved the route
  stage's start by 50 ps. The lane's setup at cmd_valid and retire_ready
  grew by 47 and 88 ps with its new netlist, and we have not yet looked
  for the cause in the lane's own paths.
- The west bank channel: with its nets kept out of every repair, its own
  slew pins stay. Repair them once, on the route stage's database, before
  the channel is kept.
