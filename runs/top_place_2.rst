Top placement 2
===============

These runs took the top through placement in the repository's own flow
(``make LEVEL=smu_top synth floorplan pdn scan_swap global_place scan_stitch
place``, then report-place, congestion and top-picture), with no scratch copy
of a stage. The RTL had the host-domain release of host_in_ready, and the
lanes' views were written again with the scan arcs. Four floorplans were
tried against the global route of the placed top (clock and scan enable nets
left out, as in the first placement):

- run 2, the repository flow as it stood
- run 3, the channel under the PLB column without rows (kept)
- run 5, bank channels widened to 12.96 um (taken back)
- run 6, a soft blockage over the bank channels (taken back)
- run 7, run 3's floorplan rebuilt from synthesis with the SDC change below

Runs
----

==========================  =========  =========  =========  =========  =========
Figure                      Run 2      Run 3      Run 5      Run 6      Run 7
==========================  =========  =========  =========  =========  =========
clk_core WNS                -38.9 ps   -25.5 ps   -35.7 ps   -36.4 ps   -26.3 ps
clk_media WNS               +85.6 ps   +90.8 ps   +48.3 ps   +68.5 ps   +48.6 ps
clk_host WNS                +109.4 ps  +95.4 ps   +137.8 ps  +83.9 ps   +109.3 ps
TNS                         -319.3 ps  -140.6 ps  -292.4 ps  -559.8 ps  -160.1 ps
Hold WNS at SS              +18.7 ps   +20.2 ps   +22.9 ps   +23.8 ps   +18.0 ps
Overflow, all layers        603        36         626        1,057      25
Overflow in the column      313        36         626        992        25
Overflow over the lanes     290        0          0          1          0
Placed cells (no taps)      87,625     88,544     n/a        n/a        87,892
SLVT share                  12.8%      6.7%       n/a        n/a        9.0%
==========================  =========  =========  =========  =========  =========

Timing is at SS with ideal clocks, 5% derates and scan_en free. Run 4 was the
clock tree on the placement of run 3 (see the first clock tree record). Run 7
is run 3's floorplan rebuilt from synthesis after the functional SDC held the
lanes' scan_out pins at 0. It has 65,960 synthesized cells and 15,021
registers, and 12,162 um2 of standard cells after legalization.

Run 2: the repository flow
--------------------------

The shared stages ran on the top once the flow requests were in (SRAMs and
clock gates passed over by the scan swap, the top's chains on scan_in[39:32],
the grid's second step after pdngen). clk_host now meets, since host_in_ready
is released on clk_host. The overflow had grown from 448 to 603 tracks since
the first placement, and most of it lay in one place::

  [INFO GRT-9011] Tightest area (540.4, 85.5) (542.6, 87.8) um: 211% of what
  detailed routing can fill; 6.5% of the die is above 100%.
  column                  152          313
  lanes                   241          290

The spot is the channel between lanes 3 and 4 (x = 543.1 to 554.7 um), which
the PLB column caps from above. The placer had put 914 cells there (286 of
them registers). Lanes block M1 to M6 on both sides and the SRAMs M1 to M4
above, so those cells could only be reached on M5.

Run 3: the channel under the column is kept free
------------------------------------------------

flow/top/floorplan.tcl now removes the rows and taps of every lane channel
that the PLB column caps (313 rows and 626 taps, only that channel), so no
cell is placed there::

  floorplan: channel 543.078 to 554.706 um under the PLB column, 313 rows and 626 taps removed
  Total         23742210       2895425           12.20%             2 /  0 / 36
  column                   33           36
  lanes                     0            0

The rest of the overflow lies in the two bank channels of the column. The
worst paths are the PLB reads to the outer lanes (u_lane7/shd_rsp_data[99]
-25.5 ps, u_lane0/shd_rsp_data[32] -24.6 ps).

The top's floorplan check passes on this placement, and fails on a copy with
host_in_valid moved to the south edge, and on one with lane 0 in MY::

  PASS 24 macros, 0 cells inside their 1.08 um halos
  PASS channel west of lane 4 is 11.628 um, at most 12.0 um
  PASS 1158 centre pins within 186.6 um of the middle (0 outside: )
  PASS 4664 media pins beneath their lanes (0 astray: )
  PASS 54 supply pin shapes, 0 off M9
  PASS 15011 of 15011 scan flops on a chain
  FAIL pin sides and layers (1 wrong: {host_in_valid not on the north edge})
  FAIL lane 0 in MY, target R0

The supply pin check first failed (1,508 of 1,562 shapes off M9): since the
core spans the full die width, pdngen had also made pins where the M1 and M2
rails and the M5, M6 and M8 straps meet the die edge. flow/top/pdn_post.tcl
now keeps only the 54 M9 shapes, as the bumps feed the grid on M9 alone.

Runs 5 and 6: the bank channels
-------------------------------

After the clock tree the bank channels overflowed further (45 gcell edges,
see the first route record). Run 5 widened both channels from 8.64 to
12.96 um, which only let the placer put more logic into them (626 tracks
short in the column). Run 6 kept the channels at 8.64 um and put a soft
blockage over them, which moved the bank registers out and made the wires
from the macros' pins longer (1,057, the worst spot at data0's outer pin
edge, x = 497 um). Both were taken back.

Open
----

- The bank channels of the PLB column still overflow by 25 to 36 tracks
  before the tree, and the route stops there (see the first route record).
- The PLB reads to lanes 0 and 7 miss by up to 25 ps at ideal clocks.
- The flow's cell_area_um2 metric (107,871 in run 7) counts the lanes and
  SRAMs too, so its utilization of 54.4% is not the standard cells' share.
