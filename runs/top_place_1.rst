Top placement 1
===============

This was the first run of the top through placement, with the lanes as hard
macros (the abstract and the slow-corner view of the routed lane, die
127.062 x 84.510 um), the synthesized top netlist of the RTL as it stood, and
the floorplan, grid and pins of flow/top. It measured the PLB column as a
horizontal bottleneck, moved the host pins, and set the outline.

Two shared stages ran from copies with one change each: the scan swap passed
over the SRAMs and clock gates, which it took for flops without a scan twin,
and the stitch used scan_in[39:32] and scan_out[39:32] for the top's chains.
The M9 straps over the PLB column were widened after the grid was built.

Result
------

==========================  ==================================================
Figure                      Value
==========================  ==================================================
Synthesized netlist         65,892 cells, 15,017 registers
Placed cells                88,955 without taps (23,027 buffers), 15,701 taps
Scan flops                  15,009 in 8 chains of 1,870 to 1,877 (one domain)
Die                         1097.766 x 182.790 um (6.006:1)
Lanes                       pitch 138.672 um, channels 11.610 um
Strip                       94.23 um, host band above the PLB column 9.13 um
Std-cell area               12,745 um2 of 103,022 um2 free, 12.4%
Vt mix (placed cells)       72.9% RVT, 15.0% LVT, 12.0% SLVT
==========================  ==================================================

Timing is at SS with ideal clocks, 5% derates, each clock's uncertainty and
scan_en free.

======================  =====================  ================
Figure                  Host pins over         Host pins beside
                        the column             the column
======================  =====================  ================
clk_core WNS            -54.5 ps               -45.4 ps
clk_media WNS           +52.5 ps               +7.7 ps
clk_host WNS            -1033.6 ps             -1032.5 ps
TNS                     -1522.1 ps             -1611.4 ps
Hold WNS at SS          +14.2 ps               +13.2 ps
Overflow, all layers    11,906                 448
Overflow in the column  11,181                 338
Overflow M2 / M4 / M6   1,972 / 5,585 / 4,201  17 / 151 / 182
======================  =====================  ================

Overflow counts tracks short over all gcell edges, from the global route of
the placed top with the clock and scan enable nets left out (more than 1,000
pins each). The map is reports/top_congestion.png (runs/images/top_congestion_1.png).

Congestion
----------

With the 1,157 host pins centred above the PLB column, the host logic had to
sit in the 9 um band over the column or reach past it, and only M6 crosses
the macros. The global route found::

  [INFO GRT-9011] Tightest area (540.4, 85.5) (542.6, 87.8) um: 211% of what
  detailed routing can fill; 7.0% of the die is above 100%.
  region          gcell_edges tracks_short
  column                 7655        11181

Host ingress now ends 1 um west of the column and host egress starts 1 um
east of it, with clk_core on the centre line. The host logic then sits beside
the column, and only the PLB's own traffic and the responses cross it::

  Total         23734084       3038735           12.80%   6 /  3 / 448
  column                  220          338
  lanes                   101          110

The remaining overflow lies in the two bank channels of the column and at
the top of the channel between lanes 3 and 4, under the column.

Worst paths
-----------

=====================================================  ==========
Endpoint                                               Slack
=====================================================  ==========
host_in_ready (output, from u_clkgen.u_core_reset)     -1032.5 ps
u_lane0/shd_rsp_data[85] (PLB read to the far lane)    -45.4 ps
u_lane0/shd_rsp_data[125]                              -39.8 ps
u_lane7/scan_en (free in the flow only)                -36.1 ps
u_lane7/shd_rsp_data[74]                               -33.1 ps
=====================================================  ==========

host_in_ready is forced low by the core-domain synchronizer output, which is
released on a clk_core edge. That edge can lie one core period before the
next clk_host edge, so the path has 1,000 ps less the 1,800 ps outside, and it
cannot close. The release must reach host_in_ready through a register on
clk_host, as a host-domain synchronizer of rst_core_n would give.

The PLB reads to lanes 0 and 7 are the known risk. They cross about 540 um
from the bank register through the 4:1 select, at 780 to 820 ps against the
lane's 120 ps setup at its pin.

Open
----

- The top has 4.7 times the 14,000 cells of the plan (65,892 synthesized
  against a limit of 28,000). Its area is small, 12.4% of the free strip,
  since the strip's height is set by the PLB macro and the outline.
- clk_host misses by 1,032 ps on host_in_ready (RTL). clk_core is within 5%
  of its period only at ideal clocks.
- The lane's views give scan_out no timing arcs and its resets a setup check,
  so 48 endpoints are unconstrained in the flow's own check in both modes.
- Clock tree, hold at FF, routing and the IR drop over the bumps are not run.
