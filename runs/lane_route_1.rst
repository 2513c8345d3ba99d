Lane routing 1 and 2
====================

The lane was taken from placement through the clock tree and routing for the
first time, with the flow's own reports read at SS and FF.

Run 1
-----

Routing closed with no violations, but the report showed hold misses at both
corners, all on input ports:

::

  cmd_line[5] (in)                      54.5
  input2776/Y (HB1xp67_ASAP7_75t_R)     67.2   arrival at u_ingress.in_line[5]/D
  clkbuf_leaf_76_clk_core/Y             65.4   capture clock
                                        73.8   required (FF)

The input delay counts from the register nearest the mean clock arrival, and
that register was chosen when the SDC was read, before any parasitics were in
the session. The report then also timed the routed design on estimates, since
``extract_parasitics`` without ``-for_timing`` leaves the timer on them. Both
made the repair and the report disagree by up to 27 ps.

Fix
---

- The SDC is read a second time after the tree is built, once parasitics are
  estimated (clock tree stage), estimated from the global route (routing
  stage) and extracted (after detailed routing, before the routed repair).
- Reports and views extract with ``-for_timing``.

Result
------

=============================  ===================  =================
Figure                         Run 1                Run 2
=============================  ===================  =================
Setup WNS at SS                +17.9 ps             +14.3 ps
Hold WNS at SS                 -16.7 ps             +27.7 ps
Hold WNS at FF                 -14.7 ps             +15.6 ps
Hold TNS at FF                 -122.2 ps            0
clk_core mean latency at SS    105.1 ps (no wires)  152.2 ps
clk_media mean latency at SS   105.2 ps (no wires)  147.5 ps
Router violations              0                    0
=============================  ===================  =================

The clock tree uses LVT buffers (BUFx16f root, BUFx6f to BUFx12f below) with
a skew bound of 40 ps. Run 2's latencies are 152.2 ps for clk_core and
147.5 ps for clk_media at SS, under the lane's 260 ps, and the two trees'
means lie 4.7 ps apart.

Not checked
-----------

- The flow's reports are not sign-off. The sign-off run on this layout is
  recorded separately once it has passed its timing and layout groups.
- IR drop, DRC and LVS were not run.
