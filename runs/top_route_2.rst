Top route 2
===========

The top was taken through detailed routing for the first time. Three runs
started from the clock tree of the seventh placement, and the fourth is the
repository flow rebuilt from synthesis with the change that the first three
pointed to.

Runs
----

- Run 8, the route stage as it stood, with global routing allowed to end
  with short edges.
- Run 9, as run 8, with every signal net longer than 40 um (12,358 nets)
  held to M4 to M7 before global routing. Taken back.
- Run 10, the repository flow at commit c076339, from synthesis: the SRAM
  macro grid carries one M6 strap pair every 21.6 um in place of the
  strip's pair every 5.4 um, and global routing may end with short edges.
- Run 11, a second detailed route on run 10's database at high effort and
  another seed. It ended on the same 2,476 violations and was not kept.

================================  ============  ============  ============
Figure                            Run 8         Run 9         Run 10
================================  ============  ============  ============
Short gcell edges, first route    3             4             2
Setup WNS on the route's wires    -538.5 ps     -663.7 ps     -429.7 ps
Setup WNS after repair            -43.0 ps      -166.3 ps     +7.6 ps
Hold buffers added at route       12,828        13,018        12,051
Short gcell edges, second route   148           14            0
Violations after detailed route   6,894         10,882        2,476
Violations on M6                  57%           70%           40%
================================  ============  ============  ============

Figures are from the route stage at SS (setup) and FF (hold) on global-route
parasitics. The routed design is timed by the sign-off run of the same
database (top sign-off record).

Diagnosis
---------

In run 8 four fifths of the violations lay over the PLB column, most of
them on M6, where M6 is the only horizontal layer that crosses the SRAMs and every net
between the two halves of the strip must pass. The strip's M6 supply straps
took about 14% of those tracks. Holding long nets to the upper layers in
run 9 moved more wire onto M6 and made it worse. Run 10 thinned the straps
over the SRAMs only, which freed about 120 M6 tracks across the column, and
the second global route then had no short edge::

  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can
  fill, up to 147% near (535.8, 133.4) um. With 10533 tracks over 115% and
  0 gcell edges short of free tracks

What remains after run 10 (2,501 entries in the router's report) lies in
two places:

- 911 violations over the west half of the column and 303 over the east
  half, most over data macro 1 (u_plb.g_bank[1].u_data.u_macro), where the router reports that it
  gives up on the same pins and layers::

    [INFO DRT-9984] Why: the call before gave up on the same cells, pins and
    layers. Cure: fewer wires over blocks (most over
    u_plb.g_bank\[1\].u_data.u_macro)

- 294 to 329 violations at the pin edge of each west mask-table bank
  (banks 0 to 3, placed R0, mostly M4 spacing and shorts at the macro's
  M4 pins). The mirrored east banks have none.

Because the route did not close, the routed timing repair was skipped
(RCX-0943), so setup and hold on extracted parasitics come only from the
sign-off run.

Open
----

- The west bank channel needs fewer nets over data macro 1, which means
  moving the bank's read registers or rearranging the column, and the west
  mask-table banks need their pin edge checked against the track grid.
  Neither was tried in this session.
- About 20,000 hold buffers stand in the top (8,061 after the tree, 12,051
  at global route). The route stage's worst hold endpoints are the lanes'
  media inputs, which are timed against the clock source because the top
  has no clk_media register, and the scan inputs of the top's chains.
