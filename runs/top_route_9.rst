Top route runs of release 1.2: clock gates and the derived outline
==================================================================

Release 1.2 gates the registers' clocks (the plan, Release 1.2). The lane
closed at once on the outline derived again from its gated netlist
(118.962 x 73.710 um); the top, rebuilt on it at 6:1 (1035.234 x 172.530
um), did not route. Each run below went from synthesis to the route stage
of the flow as committed, with the change named; each was stopped once its
detailed route no longer converged. Release 1.1's top, on its own
outline, goes from 842 violations after the route's first call to 43, 7
and 5 in the calls after it, and the ECO clears those.

The violation counts are those that the route stage's calls of the
detailed router leave (``DRT-9910`` in build/smu_top/logs/route.log), and
the congestion figures those of ``make LEVEL=smu_top congestion`` on the
placed database (gcell edges short of tracks in the PLB column; release
1.1's placement has none).

==  ==================  ========================================  ==========  ===================================
Run Outline             Top's own clock gates                     Congestion  Detailed route, calls in order
==  ==================  ========================================  ==========  ===================================
1   derived (release    all load enables: 283 gates, 3,546 bits,  1,658       20,523, 18,130: does not close
    1.2)                clusters by count alone
2   derived             the same, clusters within 40 um (403      1,668       (placement only; registers freed
                        gates), registers freed from their gates              from their gates for global
                        for global placement                                  placement did not help)
3   derived             PLB read registers ungated: 239 gates,    1           865, 919, 1,076, 915, 598, 571,
                        2,898 bits                                            562, 537, 524 after 30 min
4   derived             PLB ungated: 99 gates, 1,447 bits         2           23,427, 18,656: does not close
5   derived             none                                      0           924, 511, 511, 511
6   release 1.1         as run 3 (239 gates)                      1,042 (1)   977, 827, 827, 1,414
7   release 1.1         none                                      0           see below
==  ==================  ========================================  ==========  ===================================

(1) Run 6's congestion figure is that of the same top with all load
enables gated (283 gates); with the PLB's read registers ungated it was not
measured.

What the runs show:

- The derived outline does not route even with the top ungated (run 5):
  the violations stay at 511 in the PLB column on M6, over the SRAMs
  (``DRT-9984``: fewer wires over blocks, most over
  u_plb.g_bank[2].u_data.u_macro). The strip is as high as in release 1.1
  (94.77 um against 94.23 um) and holds the PLB column, but the die is 62 um
  narrower and the lane windows of lanes 3 and 4 stand 13.8 um from the
  column, against 19.9 um.
- The top's own gates break the route on release 1.1's outline as well
  (run 6), though the placement is as dense as release 1.1's (52.5%
  against 54.6%). The congestion estimate at placement did not foretell
  the route: run 4 was 2 edges short and left 18,656 violations.
- The violations of run 1 came from the nets of the PLB's read registers
  and the buffers behind them, and the route stage's timing repair
  started 578 ps short, against 60 ps short after the clock tree stage.

Release 1.2 therefore keeps release 1.1's lane outline (2,313 sites by 305
rows; flow/lane/settings.tcl) and gates only the lane (tools/tools.mk,
CLOCK_GATE_LEVELS). The lane's utilization at the floorplan is 47.0%
against the plan's 58%, and the top's own part of the power is not
lowered: both are listed in the README's known limits. Run 7 is the build
that sign-off reads.

The cause in the PLB column is not found. Candidates for the next attempt:
the leaf clock nets of the gates (each a clock net on the clock layers
with the tree's rules) against M6's share over the SRAMs, and the top's
pin windows of lanes 3 and 4 on the narrower die.
