Fifth sign-off run: the fourth run's top to its verdict
=======================================================

The fourth sign-off run of the mended RTL (runs/repair_signoff_4.rst) was
stopped before the top's timing audit ended, so the top had no verdict. This
run signs off the same top build again and lets it end.

How it ran
----------

The build folder is the fourth run's second clean clone, of commit 8654fd4,
with the lane of the first clone (its outputs checksum-equal), unchanged
since: no stage ran again. Its ``signoff/pending`` was replaced by the one
recorded after the fourth run (commit 6344550), which drops the routing,
DRC and LVS rows that the fourth run had shown to be stale; the checkout is
otherwise commit 8654fd4. ``signoff run signoff/smu_top.toml --record``
started at 02:42 UTC and ended at 05:27 UTC, with nothing else running
beside it after 04:10 UTC. ``make check-ir`` followed it. The project's
other checks ran on this build in the fourth run and are not repeated.

::

  SIGNOFF FAIL smu_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  clocks       10 of 11 items passed
          fail pending/*: nothing fails under the pending row smu_top:clocks: remove the row
  ir_sum: PASS, worst rail: lane 0.329% + top 1.736% = 2.065%, limit 3%

Top
---

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup, func SS                     -17.8 ps, 8 of 36,964 endpoints, 70.7 ps
                                   in all; worst u_lane3/rsp_valid to
                                   u_xbar.g_stage[3].u_stage.u_chain
                                   .head_data[10]
Hold, both modes                   +0.6 ps at FF (the worst of both modes),
                                   +20.7 ps at SS, +16.8 ps at TT
Electrical                         118 pins over the 320 ps slew limit at SS
                                   (64 at TT, 54 at FF), worst _096089_/B3 at
                                   725 ps; no pin over a load limit
Routing, DRC, LVS                  pass (DRC on 418 of the die's 2,090
                                   windows, as the deck draws them)
Static IR drop                     pass
Gate-level bench, macros           24 of 24 and 19 of 19 items pass
Mutants                            2 of 2 items; survivors 17, 19, 96, 99
                                   and 105
Clocks                             every figure passes; the group fails only
                                   on its pending row of the third run
                                   (clock-pin slew at TT), now removed
Exceptions, constrained, SDC       pass
Levels, goals                      pass (the lane's run of the same GDS;
                                   throughput 0.314 and strided 0.305 beats
                                   a cycle)
Cells (synthesis), power           68,058; 195.2 mW
=================================  ==========================================

The mutants are those of the fourth run: 96 (lane 0's CAM run stuck at 0
where a merge's READ note clears) is killed by the bench case that commit
8770bd8 added after that run, whose bench this build's clone does not
have; 17, 19, 99 and 105 keep the reasons of runs/mutants_1.rst.

The IR sum of the project's checks, on this run's report and the lane's,
is 2.065% against 3%. With the clocks row gone, the top's misses are setup
at SS and the slew limit, both in signoff/pending with their figures, and
the project's flat clock, clock-share and flat-timing checks of the fourth
run, which stand there too. Ways to close the clock checks were tried in
runs/top_route_14.rst and are not in the flow.
