Sixth sign-off run of the mended RTL
====================================

Both levels of the mended RTL (the RTL of commit 17ebf88, unchanged since)
rebuilt from an empty build folder in a clean clone, with the top's flow of
top route record 15: SLVT on the clock stages that every register shares
and on the lanes' clock entries, the host outputs' shift hold counted from
the lanes' mean register arrival, the routed ECO's repair of the kept
channel's nets over the slew limit with 10 ps of setup in hand, and hold
cells and slew buffers from a partial sign-off of the same build.

How it ran
----------

The steps are those of ``scripts/signoff.sh``, run one at a time in a clean
clone with ``../shared`` beside it, so that the lane's sign-off could run
while the top was built:

==============================  ==============================================
Step                            What ran
==============================  ==============================================
lane build                      ``make lane-handoff`` on commit b798729 from
                                an empty build folder, 16:34 to 16:36 UTC;
                                the lane's GDS, netlist, SPEF and Liberty
                                views have the checksums of the rebuild of
                                commit dddc02d (top route record 15)
top build                       ``make top-handoff`` on the same clone,
                                16:36 to 17:52 UTC
lane sign-off                   ``signoff run signoff/smu_lane.toml --record``,
                                17:06 to 17:20 UTC
partial top sign-off            ``signoff run signoff/smu_top.toml --only
                                slack,electrical`` (its own output folder) on
                                that top
hold cells and slew buffers     ``make LEVEL=smu_top signoff-hold-list`` from
                                that run's fast-corner SPEF and SS slew
                                report, committed as
                                ``flow/top/signoff_hold_cells.tcl`` (commit
                                a25c6df), pulled into the clone
top's last stages               the clone at commit a25c6df. Its settings had
                                changed since b798729, and the settings are
                                in every stage's hash, so ``make top-handoff``
                                began the whole top again; its first five
                                stages wrote the DEFs with the checksums of
                                the first build, and it was stopped in the
                                sixth. The stage ``signoff_hold`` and the
                                final stage then ran by their scripts
                                (``flow/signoff_hold.tcl``,
                                ``flow/final.tcl``), as the stage rules run
                                them, on the first build's ECO database
top sign-off                    ``signoff run signoff/smu_top.toml --record``,
                                18:17 to 19:37 UTC
project checks                  the remaining steps of ``scripts/signoff.sh``,
                                on the run's layout and parasitics, while
                                its timing audit still ran; the IR sum, which
                                reads the run's report, after its end
==============================  ==============================================

Every stage of the flow gives the same output from the same inputs: the
rebuilds of this session repeated every checksum they were compared on. A
clean build of commit a25c6df therefore gives this layout.

Lane
----

``SIGNOFF PASS smu_lane: 27 passed``: setup +39.9 ps at SS, hold +10.4 ps
at FF, 21,395 cells, 6.917 mW, as in the fourth sign-off run, whose lane
this is.

Top build
---------

==========================  ===================================================
Stage                       Result
==========================  ===================================================
Synthesis                   68,082 cells, 15,346 registers (the lanes as
                            blocks)
Tree                        lanes' clock pins 396.9 ps on the mean at SS on
                            estimated wires; branch means after the balance
                            546 to 556 ps
Route stage                 first extraction setup -63.7 ps (TNS -651 ps);
                            routed repair kept round 12, setup +6.4 ps, hold
                            +10.1 ps, 105 pins at or over a limit
Fast-corner hold            func +10.1 ps before, +12.8 ps after; shift
                            -29.8 ps before, +19.4 ps after, with the host
                            outputs counted 36.7 ps after the top's mean
Routed ECO                  limit repair with the channel kept: setup
                            +12.3 ps, 116 pins over a limit; the channel's 76
                            nets over the slew limit freed alone: 2 pins over
                            a slew or load limit at SS, TT and FF, setup
                            +12.3 ps, no routing violation
Partial sign-off            setup +0.7 ps at SS; hold -10.5 ps at FF in both
                            modes on 69 endpoints (lane 4's command inputs,
                            mask-table bank 4's write inputs); 4 pins over
                            the slew limit at SS, 2 at TT and FF
Hold cells, slew buffers    295 HB1xp67 in front of 265 endpoints under 5 ps
                            of hold in either mode at that run's SPEF, and a
                            BUFx4f after the driver of each of the 4 nets;
                            no routing violation after the first router
                            call, no wiring fault
==========================  ===================================================

Top sign-off (``--record``)
---------------------------

The run took from 18:17 to 19:37 UTC (its timing audit, single-threaded
for each mode, 80 minutes):

::

  SIGNOFF OPEN smu_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record


- PASS: lock, size, structure, placement, bench (16 of 16), design,
  crossings (5 of 5), equivalence (6 of 6), coverage, grid, gate-level
  bench (24 of 24), RTL, mutants (2 of 2), macros (19 of 19), power
  (194.9 mW against the 225 mW goal), parasitics, corners, IR drop (1.74%
  VDD, 1.24% VSS, against the top's 2.5%), routing, DRC and LVS (no
  routing violation, no DRC marker, no LVS fault), clocks (10 of 10),
  exceptions, constrained (19 of 19), sdc (21 of 21), levels and goals.
- OPEN, slack: setup -13.1 ps at SS on 1 of 36,964 endpoints (u_lane3/
  rsp_valid to u_xbar.g_stage[3].u_stage.u_chain.tail_data[90]); hold met
  at every corner in both modes, +4.3 ps at FF.
- OPEN, electrical: 3 pins over the 320 ps slew limit at SS, 2 at TT and
  FF (load_slew40838/A 491 ps at SS, rebuffer43324/A 444 ps); no pin over
  a load limit.

The setup path runs from lane 3's rsp_valid through net30170, where the
last stage put a BUFx4f after the net's BUFx6f driver: it drives the net's
58.7 fF worse than the BUFx6f did, its output slew is 180 ps, and the next
buffer's input, load_slew40838/A, reads 491 ps (412 ps before the stage,
when the path met setup by 0.7 ps). The hold cells took the 69 endpoints
that missed hold by up to 10.5 ps to a pass at every corner.

A BUFx12f in place of each BUFx4f was tried on the same ECO database by the
flow's own exact extraction: that path then meets setup by 46.9 ps, but
load_slew40838/A still reads 408 ps, since the net's wire alone puts it over
the limit. No sign-off run read that build, and the flow keeps the BUFx4f
(commit 8b97d4a).

The routed top, with the lanes and SRAMs named over its wires
(``make LEVEL=smu_top floorplan-picture``), is
runs/images/top_floorplan_repair_6.png.

Project checks
--------------

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
scan shift, four-state reset, reset    pass (lane 4 chains of 10,176 flops, top
views, SLVT share, channels, scan      40 chains of 96,744 flops with the
noise, the fault runs                  lanes'; SLVT 5.83% of the top's cells);
                                       the lane's utilization of 50.0% stays
                                       the listed miss
flat clock report                      pass: clk_core 574 ps at SS (limit 590),
                                       skew 69 ps at SS and 94 ps at FF
clock share                            FAIL at SS: clk_core 420 ps on the mean,
                                       424 ps at the latest, against 420 ps
                                       (clk_media 418 and 421 ps); FF passes
flat timing                            func SS setup -8.7 ps on 2 endpoints (the
                                       path above); func FF and shift FF hold
                                       +3.7 ps, shift SS pass
IR sum                                 pass: lane 0.329% and top 1.736%, 2.065%
                                       against 3%
floorplan checks, final equivalence    pass
of both levels, the top's fault run,
host rows and its fault run, layout
equivalence and its fault run
=====================================  ==========================================

The project checks ran in the same clone with make told to take the
layout files as they are (``make -o``), since the settings change after the
top's build made their hashes stale and make would have redone every stage
of the top.

Against the fifth run
---------------------

======================  ==============  ==============
Figure                  Fifth run       This run
======================  ==============  ==============
Setup at SS             -17.8 ps, 8     -13.1 ps, 1
                        endpoints       endpoint
Hold at FF              +0.6 ps         +4.3 ps
Slew pins at SS         118             3
Flat clk_core at SS     598 ps          574 ps
Clock share, latest     449 ps          424 ps
Flat setup, func SS     -16.1 ps        -8.7 ps
Flat hold, func FF      -5.2 ps         +3.7 ps
Flat hold, shift FF     -38.8 ps        +3.7 ps
======================  ==============  ==============
