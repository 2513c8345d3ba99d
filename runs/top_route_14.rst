Top: a faster clock trunk on the routed database
================================================

Flat timing of the fourth sign-off run of the mended RTL
(runs/repair_signoff_4.rst) found four things that the top's own sign-off
does not see, since it reads each level alone:

- clk_core reached the lanes' latest registers 598 ps after its port at SS,
  over the specification's 590 ps, and the lanes' clock pins 442 ps after it
  on the mean, over the plan's 420 ps share (check-clocks, check-clock-share);
- the lanes were the latest branch of the tree, and the worst setup path of
  the top started at lane 3's rsp_valid (-17.8 ps at sign-off);
- in shift mode the host outputs missed hold by up to 38.8 ps at FF, because
  the flat mean clock arrival, which five sixths of the registers (the
  lanes') set, lies about 97 ps after the top's own
  (host_out_data[199]: +58.0 ps at the top's sign-off, -38.8 ps flat);
- func hold at FF from the crossbar to lane 3's in_home, -5.2 ps flat
  (+0.7 ps at the top).

A cell's SLVT flavor has the footprint and pins of its LVT flavor, so clock
cells can change flavor on the routed database without touching a wire.
The trials below did this in the hold stage (``flow/hold.tcl`` with
``flow/top/hold.tcl``), the first stage after the route, before its
fast-corner repair, and ran the later stages again on the fourth run's
route database. None of them is in the flow (last section).

Flavors on the fourth run's database
------------------------------------

The fourth run's final database with sign-off's parasitics of that run,
one corner a session, the flavors changed in the session. Arrivals are the
late arrivals from the clk_core port, derates included, so they read about
30 ps later than the clock-share check, which takes the mean of early and
late. Setup at SS, hold at FF; "to the lanes" is the worst path into a
lane's pins.

==========================  ==========  ========  ===========  ============
Clock cells in SLVT         Lane pins,  Failing   Worst setup  Hold to the
                            mean at SS  at SS     at SS        lanes at FF
==========================  ==========  ========  ===========  ============
none (as built)             474.6 ps    8         -17.7 ps     +0.7 ps
shared stages: clk_core     455.5 ps    8         -17.8 ps     +0.7 ps
port buffer, root mux,
trunk root
and each lane's clk_core    444.8 ps    6         -16.1 ps     +5.2 ps
buffer and clk_media gate
and the lane trunk's six    405.8 ps    39        -34.6 ps     not read
repeaters and four pair
buffers
==========================  ==========  ========  ===========  ============

With the lane entries, lane 3's rsp_valid path goes from -17.7 to -6.1 ps,
the worst setup is the crossbar's own request_mask[25] (-16.1 ps, four
endpoints, unchanged by any flavor), and one new endpoint fails, PLB to
lane 7's shd_rsp_data at -0.2 ps. With the lane trunk too, the lanes and
the mask-table gates, which hang on the pair nets, are clocked early
against the PLB's and the table's registers that feed them in one cycle:
PLB to lane 7's shd_rsp_data -34.6 ps, 39 endpoints.

Build with the lane trunk in SLVT
---------------------------------

Before that table was made, commits 0d1ed02 and 91b33c7 gave the shared
stages and the lane trunk's repeaters and pair buffers SLVT in the hold
stage, let the shift repair count the host outputs' hold 65 ps before the
top's mean (``flow/top/hold_shift.tcl``), and gave the routed ECO a step
that swaps the drivers of nets still over the slew limit to SLVT. They ran
on a copy of the fourth run's build from its route stage (``make
top-handoff``: hold, ECO, final and views; the lane's outputs unchanged).

=========================  ==================================================
Step                       Result
=========================  ==================================================
Hold, func at FF           +10.2 ps before and after (all six rounds undone
                           for the routing they broke)
Hold, shift at FF          -51.1 ps before (host outputs 65 ps early), +6.4
                           ps after; rounds 1 and 2 kept (1,122 and 2,398
                           hold buffers), rounds 3 to 8 undone
Routed ECO, limit repair   setup -84.9 ps at the start, -26.5 ps after the
                           rounds kept (1, 5, 7, 8, 10); 312 pins at or over
                           a limit at the start, 145 over the slew limit at
                           SS after
Slew by flavor             75 of the 102 drivers of those nets to SLVT: 91
                           pins over a slew or load limit at SS, 63 at TT,
                           60 at FF
Routing ECO                20 violations before and after (M6, in the west
                           and east bank channels of the PLB column)
Setup at SS (flow's exact  -27.2 ps, 46 endpoints: u_mask_table.sweep_running
extraction)                to bank 7's waddr_in[3], PLB to lanes'
                           shd_rsp_data (-18.9 ps), crossbar request_mask
=========================  ==================================================

The build was not signed off: its setup was worse than the fourth run's
and its route not clean. Commit 42e76c4 kept the lane trunk's repeaters
and pair buffers in LVT and gave SLVT to the lanes' clock entries instead.
The slew step, on the fourth run's ECO database alone, took the pins over
the slew limit at SS from 140 to 82.

Host outputs aimed 90 ps early
------------------------------

Commit 42e76c4 also aimed the host outputs' shift hold 90 ps before the
top's mean, since the repair had ended 19 ps under its aim there. Its hold
stage, on the same route database with the lane entries in SLVT, read func
hold +10.3 ps at FF before and after (four rounds undone) and shift hold
-76.0 ps before repair. The shift rounds inserted 1,579, 1,142 and 698 hold
buffers, still ended 43 to 47 ps under their aim at the host outputs, and
the first two were undone for the routing they broke (76 and 93 violations
of design rules), which left the chains' hold misses unrepaired as well.
The stage was stopped after its third round, and the aim went back to 65 ps.

Host outputs aimed 65 ps early, lane entries in SLVT
----------------------------------------------------

Commit 9339526 ran the hold stage again with the 65 ps aim: func hold +10.3
ps at FF before and after (four rounds undone), shift hold -51.0 ps before
repair and after it, since all five shift rounds (1,145, 703, 430, 430 and
293 hold buffers) were undone for the routing they broke (76 and 95
violations of design rules after the first two). That left the chains'
hold misses unrepaired too. In the build with the lane trunk in SLVT the
same aim had kept two rounds. With neither aim do the rounds keep reliably,
so the offset was taken out, with its hook in ``flow/hold.tcl``, and the
hold stage repairs the top's own budgets only, as in the fourth run, where
its shift rounds 2 to 4 were kept.

Lane entries in SLVT, no offset
-------------------------------

Commit c69ce53: the hold stage with the shared stages and the lanes' clock
entries in SLVT and the top's own budgets, then the routed ECO with the slew
step, final and views, on the same route database.

=========================  ==================================================
Step                       Result
=========================  ==================================================
Hold, func at FF           +10.3 ps before and after (four rounds undone)
Hold, shift at FF          -10.0 ps before and after: all four rounds undone
                           (70 to 94 violations of design rules and 80 to
                           101 of connections after their reroutes)
Routed ECO, clock edits    one leaf widened, clk_scan's port buffer in SLVT;
                           further router calls 68, 48, 43, 43 violations
Routed ECO, limit repair   setup -87.0 ps at the start, rounds 2 and 3 kept,
                           1 and 4 to 6 undone, -59.8 ps after; 147 pins over
                           the slew limit at SS
Slew by flavor             77 of 104 drivers to SLVT: 94 pins over a slew or
                           load limit at SS, 65 at TT, 59 at FF
Routing ECO                39 violations before and after
Setup at SS (flow's exact  -60.0 ps, 52 endpoints: request_mask[25] to the
extraction)                completion storage, PLB to lane 7's shd_rsp_data
                           -46.8 ps, to lane 0's shd_rsp_tag -44.5 ps
=========================  ==================================================

The fourth run's hold stage, on the same route database with the clock as
built, had kept shift rounds 2 to 4 (+11.8 ps after), and its routed ECO
kept five rounds (-10.5 ps) and ended with a clean route. Whether a repair
round is kept turns on whether its reroutes through the PLB column's bank
channels, where M6 has more nets than tracks, break the route; with the
clocks a few ps apart the same database kept different rounds, and no build
of this record came near the fourth run's. The flavors do what the first
table says on a fixed layout, but a build does not keep them apart from the
rounds' luck.

The flow therefore stays as in the fourth run, so that a rebuild gives its
layout again: the hold stage's flavors and the routed ECO's slew step are
not in it. They stand at commit c69ce53 (``flow/top/hold.tcl``,
``flow/top/eco.tcl``) for a build whose bank channels let the repairs keep
their rounds. None of this record's builds was signed off.
