Clock gating, first gated synthesis and first gated clock tree
==============================================================

The first synthesis of each level with clock gates (tools/tools.mk: ICGx4,
LVT, banks of 8 to 16 registers on one enable) and the lane's first clock
tree on the gated netlist, next to release 1.1 (commit bc0a684, release
run 4), and the gated lane as release 1.2 keeps it. The gated figures are
from the builds of commits e50e18e (lane, on the derived outline) and
2d34141 (top, with the PLB's read registers left ungated); the release 1.1
figures from the build of release run 4.

The top's own gates did not route (runs/top_route_9.rst), so release 1.2
gates the lane alone, on release 1.1's lane outline. The top's synthesis
figures below record the attempt.

Synthesis
---------

Counts and area are synthesis' own (``FLOW-040`` in build/LEVEL/logs/
synth.log); the top's area counts the eight lanes and the SRAMs, so the
top's own cells are given as well. The gate counts after the leaf
clusters are those of build/LEVEL/reports/clock_gates.rpt (written by the
scan stitch stage).

=========================================  =============  =============
Figure                                     Release 1.1    Gated
=========================================  =============  =============
Lane cells                                 34,810         20,079
Lane cell area (um2)                       5,232.2        4,115.3
Lane registers                             9,888          9,888
Lane registers behind a gate               0              8,163
Lane gates from synthesis                  0              530
Lane gates after the leaf clusters         0              530
Top cells                                  65,103         63,954
Top area (um2), with lanes and SRAMs       69,227.2       60,054.8
Top's own cell area (um2)                  9,310.3        9,148.4
Top registers                              15,025         15,025
Top registers behind a gate                0              2,898
Top gates from synthesis                   0              239
Top gates after the leaf clusters          0              335
=========================================  =============  =============

Registers by unit
-----------------

``make LEVEL=smu_lane clock-gating`` and ``make LEVEL=smu_top
clock-gating`` (scripts/clock_gating_report.py) count the registers of
each unit behind an inserted gate and the ungated ones by structure:
*feedback* registers read their own output at D (an enable that kept its
multiplexer, or a counter, shift or flag), *loads* registers load every
cycle, and *excepted* ones are the synchronizers and the divider, which
the settings keep ungated. The script tells these apart by structure, not
by synthesis' own reason; synthesis' log gives only totals (SEQ-011): at
the lane 16 bits in small sets and 200 with a late or untimed enable, at
the top 15 and 5,585.

Lane:

=====================  =====  =====  =====  ========  =====  ========
Unit                   Bits   Gated  Gates  Feedback  Loads  Excepted
=====================  =====  =====  =====  ========  =====  ========
u_cam                  965    760    48     108       97     0
u_gearbox              1,551  1,300  85     249       2      0
u_ingress              116    16     1      0         100    0
u_link                 2,630  2,312  152    302       16     0
u_merge                498    13     1      44        441    0
u_rsp                  223    0      0      218       5      0
u_staging              3,888  3,762  243    117       9      0
reset synchronizers    8      0      0      0         0      8
the lane's own         1      0      0      0         1      0
total                  9,880  8,163  530    1,038     671    8
=====================  =====  =====  =====  ========  =====  ========

The largest ungated feedback banks of the lane are the link's transmit word
(u_link.tx_data_q, 288 bits, loaded by a write or a request frame), the
gearbox's beat word (u_gearbox.beat_data, 144 bits) and the response
data (u_rsp.rsp_data, 139 bits).

Top:

=====================  ======  =====  =====  ========  =====  ========
Unit                   Bits    Gated  Gates  Feedback  Loads  Excepted
=====================  ======  =====  =====  ========  =====  ========
u_xbar                 6,353   1,447  99     4,006     900    0
u_plb                  2,877   1,451  140    424       354    648
u_host_rx              3,251   0      0      3,075     176    0
u_host_tx              2,339   0      0      2,280     59     0
u_cfg                  103     0      0      90        13     0
u_mask_table           10      0      0      8         2      0
divider and resets     32      0      0      0         0      32
the top's own          50      0      0      1         49     0
total                  15,015  2,898  239    9,884     1,553  680
=====================  ======  =====  =====  ========  =====  ========

The PLB's read registers (bank_data_q and bank_check_q, 648 bits) are
excepted. Gated like the rest (283 gates for 3,546 bits), they put the
top's global route at placement 1,658 gcell edges (2,792 tracks) short in
the PLB column, against none with the top ungated, the route stage started
at -578 ps, and the detailed route left 18,130 violations. The same
outline with those registers ungated is 1 edge short. Neither the
smaller outline (the gated top on release 1.1's outline was 1,042 edges
short) nor the gates' pull in global placement (registers freed from their
gates until the clusters were cut: 1,668 edges short) was the cause.

Host ingress and egress, on clk_host, got no gate at all. Synthesised
alone with clk_core and clk_host at ports, host ingress got 185 gates for
2,940 of its 3,251 bits, so the cause lies in how synthesis sees clk_host
at the top, where it is a divided clock on the RTL's divider gate. A
synthesis-only clock on the gate's output net did not change it. This is
open (a weakness of release 1.2's power, not of its function).

The top needed a synthesis-only clock (constraints/smu_top_synth.sdc):
without it synthesis traced no clock through the root mux and gated none
of the top's registers.

Lane clock tree after its first gated CTS
-----------------------------------------

On the outline derived from the gated netlist (118.962 x 73.710 um).

The project's clock report (``make clocks-lane-func-SS``, scripts/
clock_report.tcl) on build/smu_lane/4_cts.def with wires estimated from
the placement, at SS. Latency is the mean of the early and late arrival
from the lane's clock pins.

==========================  =================  =================
clk_core                    Release 1.1        Gated
==========================  =================  =================
Registers                   7,243              7,243
Latency, earliest to latest 151.3 to 179.6 ps  158.7 to 184.8 ps
Mean latency                161.7 ps           172.7 ps
Skew                        28.2 ps            26.1 ps
Worst clock-pin slew        35.1 ps            46.0 ps
==========================  =================  =================

==========================  =================  =================
clk_media                   Release 1.1        Gated
==========================  =================  =================
Registers                   2,645              2,645
Latency, earliest to latest 151.1 to 179.0 ps  143.1 to 184.3 ps
Mean latency                165.9 ps           168.7 ps
Skew                        27.9 ps            41.3 ps
Worst clock-pin slew        34.5 ps            44.5 ps
==========================  =================  =================

The routed lane's sign-off (extracted, derated) gives the figures that the
plan's bound of 159 ps is set against:

==============================  ===========  ===========
Lane sign-off, SS               Release 1.1  Gated
==============================  ===========  ===========
clk_core mean arrival           144.7 ps     150.4 ps
clk_media mean arrival          143.3 ps     141.8 ps
Clock skew                      10.9 ps      28.4 ps
Port skew                       5.1 ps       19.3 ps
Worst clock-pin slew (TT)       24.5 ps      30.6 ps
==============================  ===========  ===========

The mean clk_core insertion, 150.4 ps, is inside the 159 ps that the top's
rebuild needs. Each gate stands at the leaf: every gated register sees as
many cells from the lane's clock pin (three buffers and its gate) as an
ungated one (four buffers), and the tree builder sized the gates by their
load (ICGx3 to ICGx8DC). The gate's own delay is slower than a leaf
buffer's, which puts the tree's mean 6 to 11 ps later; the skew inside the
lane rose from 10.9 to 28.4 ps.

At the top (with the PLB's read registers still gated), the first tree
with clusters cut by count alone gave the
register tree 277 to 359 ps with 82 ps of skew and clock-pin slews of up
to 280 ps, behind gates whose clusters spanned up to 256 um. With each
cluster bounded to 40 um the register tree came to 333 to 358 ps, 24.6 ps
of skew and 33.1 ps of slew (the tree builder's CTS-0901 lines), against
341 to 362 ps and 20.6 ps in release 1.1.

The lane as release 1.2 keeps it
--------------------------------

On release 1.1's lane outline (127.062 x 84.510 um, 47.0% at the
floorplan), from the build of the release 1.2 candidate. The clock report
is the project's on build/smu_lane/4_cts.def (estimated wires, SS), the
rest the lane's sign-off run with --record.

==================================  =================  =================
Figure                              Release 1.1        Release 1.2
==================================  =================  =================
clk_core latency, 4_cts, SS         151.3 to 179.6 ps  157.3 to 187.8 ps
clk_core mean latency, 4_cts, SS    161.7 ps           173.4 ps
clk_core skew, 4_cts, SS            28.2 ps            30.5 ps
clk_media latency, 4_cts, SS        151.1 to 179.0 ps  159.0 to 182.6 ps
Worst clock-pin slew, 4_cts, SS     35.1 ps            45.3 ps
clk_core mean arrival, sign-off SS  144.7 ps           150.4 ps
clk_media mean arrival, sign-off SS 143.3 ps           148.7 ps
Clock skew, sign-off                10.9 ps            17.4 ps
Port skew, sign-off                 5.1 ps             8.1 ps
Worst clock-pin slew, sign-off TT   24.5 ps            30.5 ps
Setup slack, SS                     +39.9 ps           +33.3 ps
Hold slack, FF                      +12.4 ps           +11.7 ps
Power, TT, workload window          15.911 mW          6.654 mW
==================================  =================  =================

Every gated register of this lane sees its gate as the fourth cell from the
lane's clock pin, where an ungated register sees a leaf buffer (for
clk_core, BUFx16f, two BUFx12f and then ICGx3 to ICGx8DC or BUFx6f). The
mean clk_core insertion, 150.4 ps, is within the 159 ps that the top's
rebuild needs.

