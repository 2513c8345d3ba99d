Top route run 38: the routed ECO
================================

Route run 37 (top route record 6) met setup and hold at sign-off but left
43 slew pins at SS, 3 at TT and FF, clk_scan without a port buffer, and,
in release run 1 on the same tree, 3 register clock pins at 60.47 ps
against 60 ps at TT. Run 38 takes route run 37's routed and hold-repaired
database and runs the new ECO stage of the top (``flow/top/eco.tcl``) and
the final stage, at 4 threads. Sign-off figures come from a run of the
sign-off command with --only slack,electrical on the run's final database;
flat timing from ``make flat-timing-*`` on that run's parasitics.

Causes
------

- Slew. The route stage's routed repair extracts selectively: it prices
  about 5,300 of 120,000 nets exactly (those that can decide timing or a
  limit) and reads the rest quickly. In the last kept round of run 37 it
  counted 3 pins at or over a limit. An exact extraction of every net on
  the same final database (11 s) reads 58 pins over the slew limit at SS,
  4 at TT and 3 at FF, worst load_slew35774/A at 628 ps; sign-off read 43,
  3 and 3 with the same worst pin at 602 ps. The repair therefore never saw
  most of the pins; they lie on the nets laid round the PLB column.
- Clock-pin slew. The tree builder aims at the kit's slew limits, not at
  the specification's 60 ps at TT. With the typical corner loaded and every
  net extracted exactly, 139 register clock pins read over 57 ps on nine
  BUFx6f leaves (1 to 21 registers each); the clock gates' own clock pins,
  which are not register clock pins, were left out.
- Port buffer. clk_scan runs from its pin to the root mux with no buffer.

Edits
-----

==================================  ==============================================
Edit                                Result in the stage's log
==================================  ==============================================
Nine leaf drivers BUFx6f -> BUFx8   one pass; then no register clock pin over
                                    57 ps at TT
clk_scan port buffer (BUFx16f)      beside the pin at (431.9, 181.4) um
Legalization, routing of the 54     12 cells moved by at most 0.9 um; the router
touched nets                        ended with no violation
Limits on exact extraction          began at 60 pins at or over a limit and
                                    -5.9 ps setup on the exact reading; three
                                    rounds kept, 10 repeaters and 20 cells
                                    sized; no pin over a limit at SS, TT, FF;
                                    setup +10.3 ps on the exact reading
Routing ECO of flow/eco.tcl         no violation to clear
==================================  ==============================================

The fillers are taken out before the edits and laid again after them, as
the route stage lays them.

Sign-off and flat timing
------------------------

===========================  ==============  ==============
Figure                       Run 35 / 37     Run 38
===========================  ==============  ==============
Setup, func, SS              +21.7 ps        +22.7 ps
Hold, func, FF               +8.2 ps         +4.7 ps
Slack group                  PASS            PASS
Slew pins SS / TT / FF       43 / 3 / 3      0 / 0 / 0
Port buffers                 clk_scan fails  pass
Electrical group             FAIL            PASS (13 of 14 items; the
                                             14th asks to remove the
                                             pending row)
Flat func SS setup           +21.6 ps        +26.5 ps
Flat func FF hold            +7.6 ps         +4.2 ps
Flat shift FF hold           +0.3 ps         +0.3 ps
Flat shift SS                pass            pass (setup +2,059.8 ps)
===========================  ==============  ==============

Setup at SS runs from u_lane3/rsp_valid into crossbar stage 3; hold at FF
from crossbar stage 3 into mask-table bank 3's write mask. With sign-off's
typical-corner parasitics of run 38 read into the timer, the worst register
clock pin is at 56.2 ps (u_xbar.g_stage[6].u_stage.pending_index[3]).

The rows smu_top:electrical and smu_top:clocks are removed from the pending
list. The clocks group itself (slew, insertion, skew) was not run on run 38
by --only; it runs in the next whole sign-off.

Not run on run 38: routing, DRC, LVS, IR, clocks and the other groups of a
whole sign-off, and the final equivalence.
