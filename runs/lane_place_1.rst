Lane placement 1
================

This was the first run of the lane RTL through placement, with
``MERGE_SLOTS`` = 16 and the floorplan sized from the synthesized netlist at
58% utilization. It set the lane's outline.

Result
------

===============================  ============================================
Figure                           Value
===============================  ============================================
Synthesized cells                39,583 (10,671 registers), 5,845 um2
Placed cells                     43,095 without taps, 1,476 taps
Scan flops                       10,663 in 4 chains (3 clk_core, 1 clk_media)
Die                              131.598 x 90.450 um
Core                             129.438 x 88.290 um (327 rows)
Utilization                      58.0% at the floorplan, 60.3% placed
Vt mix (placed cells)            98.3% RVT, 1.1% LVT, 0.4% SLVT
WNS, TNS at SS                   +42.9 ps, 0 ps (ideal clocks)
clk_media WNS                    +258.2 ps
Hold WNS at SS                   +19.7 ps (ideal clocks)
Global placement overflow 0.099
===============================  ============================================

Timing was measured with derates of 5%, the uncertainty of each clock and
``scan_en`` left free, so shift paths are timed at the core period too.

Worst paths
-----------

The synthesis estimate missed the clock by 131 ps on one path, from the
``rsp_ready`` input (250 ps input delay) through about fifteen gates into
``u_cam.retire_slot``::

  rsp_ready (port)           251.8
  _39994_ OR4x2, fanout 25   394.6
  _39995_ INVx1, fanout 22   504.6
  ...
  u_cam.retire_slot[3]/D     995.7   required 940.1   slack -55.7

Placement repair closed it. The worst paths after repair are:

=============================================  =========
Endpoint                                       Slack
=============================================  =========
media_phase (output, against clk_core)         +42.9 ps
u_merge.m2_fail[1]/D                           +76.6 ps
u_staging.reserved[3]/D                        +92.6 ps
u_rsp.rsp_slot[5]/D                            +106.6 ps
u_cam.retire_slot[1]/D                         +120.4 ps
=============================================  =========

``rsp_ready`` still reaches deep logic in ``u_cam``, and it should be
registered or kept shallow, because the top's response chain adds its own
delay to that input.

Open
----

- The lane has 1.65 times the 24,000 cells of the plan, and its area sets a
  die of 131.6 x 90.5 um against the plan's 111 x 68 um. The number of merge
  slots is the lever.
- Clocks are ideal. Clock tree, hold repair at the fast corner and routing
  are not run yet.
