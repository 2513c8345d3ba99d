Top route on the mended RTL: the paired PLB write crowds the PLB column
=======================================================================

The RTL repairs after release 1.2's gating (silent requests at host and
core resets, the retire chain, the count of owed media answers, clocked
core-reset views and the paired PLB write for strided 64-byte WRITEs)
leave the lane as it was in size and timing, but the top no longer routes
on release 1.1's outline. Each build below ran the committed flow from
synthesis on the gated lane of the same commit. The congestion figures are
those of ``make LEVEL=smu_top congestion`` on the placed database: the
router's count of tracks above 115% of what detailed routing can fill, and
the gcell edges short of tracks, all of them in the PLB column.

=========================================  ===========  ===========  =======================================
Top RTL                                    Tracks over  Edges short  Detailed route
                                           115%
=========================================  ===========  ===========  =======================================
Before the repairs (commit 82f6bc6)        10,641       0            closes to 54 to 65 violations in the
                                                                     route stage's rounds
Every repair but the paired PLB write      15,669       3            not routed
Every repair but the silent requests       29,914       108          not routed
Every repair, exchange after the engine    17,650 (1)   not counted  770 after 12 calls, rising to 2,900
register, silent requests not yet merged                             and back each time
Every repair (commit 9d3d8a3)              34,958       340          see the sign-off run's record
=========================================  ===========  ===========  =======================================

(1) At the route stage's first global route, after the clock tree; not
measured on the placed database.

The paired write is most of it. A strided item's two codewords go to two
banks in one cycle, and each bank's data pins choose between the engine's
data and the same data with its halves exchanged. The cells in the PLB
column (x 492 to 606 um, above the lanes) rise from 6,297 (781 um2) to
9,089 (1,190 um2) on the placed database, and the write path's registers
(the crossbar's accumulator and PLB write data, the engine's data and its
exchanged copy) now stand in the column, where before they stood beside
it. The congestion markers of the last placement
(runs/images/top_congestion_3.png) stand in the channel at x = 532 um
between the west stack's check SRAMs and its data SRAMs, along the data
SRAMs' pin edge. Registering the exchanged copy (commit 9d3d8a3), so that no wire runs
to the far half of a bank's pins, did not help: with it taken out again the
route stage's first global route read 29,722 tracks against 28,274.

The silent requests of host and core resets add most of the rest, through
the crossbar's decision and response paths, which also sit at the centre.

What is left to try, none of it in this run:

- Let each odd bank store a beat with its halves exchanged, and map the
  two beats of a strided item to banks of different parity (bank
  (s + b + b / 2) mod 4 does, and still spreads a line over all four).
  The engine then turns its data once for the first bank, and every bank
  takes the bus on its pins in the same order, so no data wire crosses a
  bank's pin edge. The exchange is undone by wiring on the read side, in
  the lanes' bank selects outside the column and in the engine's
  read-modify-write select.
- Lay the words of a line out so that words w and w + 4 share a beat,
  which makes a strided item one beat and needs no pair at all. The
  crossbar would then form its items by beat, and contiguous words would
  need the same pairing.
