Top route on the mended RTL: one codeword bus, wider bank channels
==================================================================

Top route record 10 left the mended RTL unrouted at the top: the paired
PLB write gave each bank's data pins a choice between the engine's data
and its exchanged copy, and the placed congestion rose from 10,641 to
34,958 tracks over 115%. This record follows the next attempts. Every run
below is the committed flow of the commit named, from synthesis, on the
lane of the same RTL, in the working build at 8 threads; the congestion
figures are those of ``make LEVEL=smu_top congestion`` (placed) or of the
route stage's global route after its hold buffers.

One codeword bus (commit 2edc831)
---------------------------------

Banks 2 and 3 now store a beat with its two codewords exchanged. The two
beats of a strided item lie two banks apart (beats b and b + 2 with b mod
4 below 2), so one of them stores exchanged, and one 144-bit bus carries
both codewords in the order each bank stores them. Every bank's data pins
take the write engine's data as it is; the engine exchanges the data once,
when it takes a beat for bank 2 or 3, and the read side undoes it by
wiring. The crossbar pairs only items whose two words take the same half
of beats two banks apart, which is what a strided WRITE sends. The bench
passes all twelve runs, with the strided figure unchanged at 0.303; with
the engine's halves left unexchanged for banks 2 and 3 the random and
directed runs fail on wrong READ data, so the bench sees the layout.

=========================================  ===========  ===========  ==========================================
Top                                        Tracks over  Edges short  Route stage
                                           115%
=========================================  ===========  ===========  ==========================================
Before the repairs (commit 82f6bc6)        10,641       0            54 to 65 violations (record 10)
Every repair, per-bank choice              34,958       340          10,518 violations (record 10)
(commit 9d3d8a3)
One codeword bus, channels 12.96 um        13,752       0            first detailed route 845, third call
(commit 2edc831)                                                     838; stopped in the routed repair
One codeword bus, channels 17.28 um        19,559 (1)   3 (1)        first call 869, then 105 and 58; 21
(commit b624ba5)                                                     at the end of the stage
Same, register tree root routed first      not read     not read     first call 967, then 541 and 444;
(commit 9f81afb)                                                     stopped in the routed repair
=========================================  ===========  ===========  ==========================================

(1) At the route stage's global route after its hold buffers (18,213
tracks and 7 edges there for commit 2edc831).

Bank channels (commit b624ba5)
------------------------------

With one bus the placed congestion fell below that of every repair but the
paired write (15,669, record 10), but the detailed route still left 845
violations, 674 of them on M6 and most of the rest on V5 and V6, along the
pin edges of the data and check SRAMs in both bank channels (x = 515 to
540 um and 560 to 585 um, y = 90 to 130 um). The router named data SRAM
1's pin edge and asked for wider channels or fewer wires over the SRAMs.
The plan's floorplan had set the channels at 12.96 um after 8.64 um failed
in the same way on the frozen RTL. At 17.28 um, which keeps about 5 um
between the column and the mask-table banks, the route stage's second call
ended at 105 violations and the stage at 21.

Routed timing
-------------

The route stage of commit b624ba5 read setup -34 ps (6 endpoints) and hold
+10 ps after its repair at global route, and on extracted wires after the
first detailed route setup -261.3 ps (1,369 endpoints, total -81.1 ns)
and hold -197.2 ps. Its routed repair kept six rounds and ended at setup
-142.9 ps, total -60.6 ns, hold +10.1 ps and 48 pins at or over a slew or
load limit. On the routed database (``make LEVEL=smu_top route``):

- The late endpoints are the mask-table banks' write pins (533 of about
  1,200), host ingress's item words (122), the lanes' shd_rsp_data and
  shd_rsp_tag inputs (about 280), the crossbar's completion storage (68)
  and input head (51).
- The four late paths read in full (the worst of each group and of the
  named endpoints) all launch from the west half of the top's register
  tree, and the root net of that tree (clknet_0_clk_registers) is the
  cause: its buffer stands in the east bank channel at x = 568 um,
  and its west arm to clkbuf_1_0_0_clk_registers at x = 421 um came out
  539.6 um long for a span of about 218 um. That one wire takes 240.7 ps
  and reaches 720 ps of slew, against 175 ps at the next worst clock
  buffer input.

Routing that net first on M6 and M7, at most 10% over its comb as the lane
trunk's arms are (commit 9f81afb), made it worse: setup -422.3 ps and hold
-273.6 ps on extracted wires after the first detailed route, with 3,133
endpoints late and the hold misses again at the centre's registers. The
commit after it goes back to the routing order of commit b624ba5.

Register tree root moved up (commit f105400)
--------------------------------------------

The route stage was run once more on the tree of commit b624ba5 with only
the root buffer moved, from (568.3, 101.5) um to (568.3, 155.0) um in the
east bank channel and legalized, since the detailed route's violations and
the crowded M6 gather at y = 90 to 130 um. The same route stage script and
thread count then gave:

=================================  ==================  ==================
Figure                             Root at y = 101.5   Root at y = 155.0
                                   um (b624ba5)        um
=================================  ==================  ==================
First extraction, setup            -261.3 ps           -103.5 ps
First extraction, total setup      -81.1 ns            -3.6 ns
First extraction, hold             -197.2 ps           -6.9 ps
Detailed route calls               869, 105, 58, ...;  775, 53, 44, 21,
                                   21 at the end       ...; 0 at the end
After the routed repair, setup     -142.9 ps (6        -10.9 ps (1
                                   rounds kept)        endpoint)
After the routed repair, hold      +10.1 ps            +10.1 ps
Pins over a slew or load limit     48                  2
=================================  ==================  ==================

Commit f105400 moves the buffer in the top's tree script, ahead of the
branch balancing, so the delay buffers at the branch heads and the tree
stage's repairs see it where it stands.
