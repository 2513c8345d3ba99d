Top clock tree 1
================

This was the first clock tree of the top, built by flow/top/cts_trunk.tcl
before the tree builder and balanced by flow/top/cts.tcl after it, on the
placement of the repository flow (the second placement, with the channel
under the PLB column kept free). Figures are at SS with 5% derates and clock
wires estimated on M5, so they are estimates until the route is extracted.

Structure
---------

The script finds every object from the clk_core port. The root mux, which
synthesis built as an OA222, is made LVT and stands under the clk_core pin.
Its output feeds one BUFx16f root buffer, which drives four branches:

- the lane trunk, an H-tree to the eight lanes' clock entries: two mirrored
  arms of three BUFx16f repeaters (376 um, at most 130 um a span), a node per
  half that feeds two pair nodes, and a pair node per two lanes
- the register tree, one net with the 10,807 registers of the top, which the
  tree builder buffers (660 buffers, 605 leaves); the 16 SRAM clock pins are
  taken off the root first and hung on the nearest leaf afterwards
- the host branch, which feeds the clk_host gate, placed at the centroid of
  its 4,214 registers (north of the PLB column); its output net is the second
  net that the tree builder buffers (128 buffers)

At each lane's clock entry stand the clk_media gate and, on the core branch, a
buffer of equal delay. The buffer is chosen by the script from five LVT sizes
by the arrivals at lane 0's two pins (BUFx4f: 391.3 ps against the gate's
385.9 ps). The clk_host gate of each mask-table bank stands at the bank's
write clock pin on the same pair node.

After the tree the script compares the mean register arrival of the three
branches, the lanes counted with their own clock tree path from the lane's
slow view (139.4 ps), and adds BUFx2 delay buffers at the head of the early
ones::

  cts: round 0, register means lanes 529.2 registers 484.9 host 351.9 ps
  cts: registers 44.3 ps early, 2 delay buffers at its head
  cts: host 177.3 ps early, 9 delay buffers at its head
  cts: round 1, register means lanes 527.2 registers 527.7 host 524.8 ps

Result
------

========================================  ==============================  ========
Figure                                    Value                           Target
========================================  ==============================  ========
clk_core port to lane clk_core pins       386.8 to 389.0 ps late,         330 ps
                                          331.6 ps early
Spread over the eight lanes               2.5 ps
clk_media to core gap at each lane pin    6.1 to 6.6 ps
Top registers, mean clk_core latency      490.4 ps SS, 296.9 ps FF        590 ps
Lane registers (pin + lane's own tree)    about 527 ps                    590 ps
clk_host latency at its registers         446.0 to 528.9 ps               710 ps
clk_host skew                             82.9 ps                         100 ps
Tree builder's skew, clk_core             127.1 ps
Tree builder's skew, clk_media            75.8 ps
Tree builder's skew, clk_host             59.6 ps
Clock buffers                             788 tree, 21 trunk and lane
                                          entries, 11 delay
WNS after the tree's repair               -81.6 ps clk_core, -12.2 ps
                                          clk_media, +65.1 ps clk_host
Hold after repair                         +12.0 ps SS, +10.0 ps FF
Hold buffers                              7,537
========================================  ==============================  ========

The trunk's arrival grows in steady steps of about 40 ps a buffer and 20 ps a
span on the M5 estimate::

  root mux Y 51 / root buffer 87 / arm 149, 204, 265 / pair node 336 /
  gate and core buffer at the lane 383 and 389 ps

The H-tree gives every lane the 584 um of wire that the far lanes need, since
lane 0's clock pin lies 586 um from the clk_core pin, so a shorter tree to the
near lanes would not lower the worst latency. The 330 ps split is therefore
missed by about 59 ps on the late estimate. The total of 590 ps for clk_core
holds (about 527 ps at the lanes' registers), and the lane itself uses only
146 ps of its 260.

Failures and causes
-------------------

- The worst setup paths after the tree of run 4 were the 32 lane chain
  outputs in the functional mode (scan_out[1] -81.6 ps). The lane's views now carry
  clk_core to scan_out arcs (flow request 8), and the timer cannot see that
  the lane holds scan_out low under scan_mode = 0. The functional SDC now
  holds the lanes' scan_out pins at 0 by case analysis, with its reason.
- 2,272 of the hold buffers lie on the lanes' media inputs. The top has no
  registers of its own on clk_media, so at_mean_arrival gives the media ports
  no reference register and their delays count from the ideal edge, while the
  lanes' media registers are clocked about 520 ps later. This is a matter of
  the top's media port budgets and is left open. Another 1,826 hold buffers
  lie on scan inputs, where a chain passes between the register tree and the
  separately built host tree.
- The clock gating check of the clk_host gate carries 275 ps of setup skew,
  since its enable register hangs on the register tree and the gate sits at
  the head of the host branch. The path has 725 ps and meets.

Rebuilt with the case analysis
-------------------------------

The same floorplan and tree were rebuilt from synthesis with the functional
SDC's case analysis on the lanes' scan_out pins (run 7). The 32 chain outputs
left the setup report, and the worst paths are now scan_en into the lanes,
which the flow alone leaves free, then the PLB reads to lanes 0 and 7 and the
PLB's free-slot pick::

  u_lane7/scan_en (smu_lane)            957.7 1044.9  -87.2 (VIOLATED)
  u_plb.u_directory.free_slot[1]$_DFF_P_/D  1458.3 1523.3  -65.0 (VIOLATED)
  cts: round 2, register means lanes 529.0 registers 538.8 host 539.6 ps

===========================  ==================  ==================
Figure                       Run 4               Run 7
===========================  ==================  ==================
clk_core WNS                 -81.6 ps            -87.2 ps
clk_media WNS                -12.2 ps            -44.1 ps
clk_host WNS                 +65.1 ps            +37.6 ps
TNS                          -1391.5 ps          -620.6 ps
Hold WNS SS / FF             +12.0 / +10.0 ps    +17.2 / +9.8 ps
Lane pins, clk_core (late)   386.8 to 389.0 ps   388.7 to 390.5 ps
Core to media gap at a lane  6.1 to 6.6 ps       5.8 to 6.9 ps
Top registers, mean latency  490.4 ps (SS)       501.0 ps (SS), 306.2 ps (FF)
clk_host skew                82.9 ps             88.9 ps
Tree and hold buffers        788 and 7,537       727 and 7,872
Std cells (movable area)     13,115 um2          13,000 um2
===========================  ==================  ==================

Both clk_media misses are scan_en into lanes 7 and 1, which the flow alone
leaves free.

Not checked: routed latency and skew (the route stopped at global route, see
the first route record), FF-corner latency at the lane pins, and the
project's own flat latency script.
