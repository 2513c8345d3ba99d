Top sign-off 5: the top on the gated lane (release 1.2 candidate)
==================================================================

The top built on the gated lane of release 1.2 (the lane on release 1.1's
outline, the top's own registers ungated, run 7 of runs/top_route_9.rst),
from the flow as committed at the end of this record's commit, read by a
partial sign-off run:
``signoff run signoff/smu_top.toml --only parasitics,slack,electrical,power
--out build/signoff/top_partial`` (SIGNOFF PARTIAL). No full sign-off run
of this top was made: it is not closed.

==========  ======  ===============================================================
Group       Result  Figure
==========  ======  ===============================================================
parasitics  PASS    3 of 3
power       PASS    192.364 mW (goal: at most 225 mW)
slack       FAIL    39 of 42: setup func SS -7.0 ps (2 endpoints); hold func FF and
                    shift FF -18.7 ps (138 and 143 endpoints)
electrical  FAIL    7 of 13: 41 pins over the slew limit at SS (16 at TT, 9 at FF),
                    worst rebuffer20917/A 538 ps against 320 ps
==========  ======  ===============================================================

The flow's own figures on the same build: the route stage ended with 144
pins past their slew or load limit, the fast-corner hold stage left func
hold at +1.3 ps and shift hold at -3.5 ps by its own extraction, and the
routed ECO ended at -11.9 ps of setup, 47 pins over a limit at SS, and 126
routing violations after rerouting 76 nets. Release 1.1's build ended its
ECO with no pin over a limit and no violation.

Causes, as far as read:

- Hold. Every failing endpoint is a top register driving a lane's command
  input (the worst: u_xbar.g_stage[5].u_stage.entry_mask[8] to
  u_lane5/cmd_mask[8]). The gated lane's fast view asks 45.7 ps of hold at
  cmd_mask[8] where release 1.1's asked 39.9 ps: those inputs now reach a
  clock gate's enable, whose clock pin is a cell earlier than the
  registers'. The top's branch balance also delays the top's register tree
  by the lane's longer tree (148.0 ps against 139.4 ps of clock tree path
  in the lane's slow view), so the top's registers launch later against
  the lanes' pins. The flow's fast-corner hold stage read these endpoints
  at +1.3 ps and did not repair them up to its 25 ps margin; sign-off reads
  them 20 ps lower, about what release 1.1's flow and sign-off differed by.
  The layout tool's own timer, given sign-off's FF parasitics of this run
  in place of its own extraction, reads the same endpoint at -18.5 ps (the
  worst at -18.6 ps), so the gap lies in the extraction, not the timer:
  sign-off's extraction gives the cut layers the platform's via
  resistances before it extracts. The same setting before the flow's own
  extraction (a hook, tried from the route stage on) left the route
  stage's figures and the hold stage's readings (+1.3 ps func, -11.6 ps
  shift before repair) as they were, so the layout tool's extraction does
  not take via resistance from the cut layers, and the change was not
  kept. The next step is a hold repair that reads parasitics extracted as
  sign-off extracts them.
- Setup and slew. The route stage's timing repair started 390 ps short
  (at a crossbar stage), against 288 ps at the same stage of release 1.1's
  build, and left 144 pins over their limits, which the routed ECO did not
  clear; release 1.1's route stage left none.

These stay open for release 1.2: the top has to be closed on the gated
lane before a release run.
