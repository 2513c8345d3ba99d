Top: hold repair kept out of the west bank channel
==================================================

In the third sign-off run of the mended RTL (runs/repair_signoff_3.rst)
every routing, DRC and LVS marker of the top lay in the PLB column's west
bank channel, between the check macros of bank 0 and data SRAM 1, where M6
has more nets than tracks. The route stage closed there with no violation.
The fast-corner hold stage then kept a first round of 1,010 hold buffers
whose reroutes left 51 violations in the channel, and the routed ECO's
further router calls ended at 53.

We tried two ways of taking load off the channel. Each ran from the same
point of that run (commit 1a27045): the wider channel from synthesis with
the lane of that run, the hold experiments as the hold stage alone
(``flow/hold.tcl``, 4 threads) on its route stage's database. Violations
are counted by a check-only detailed route of the stage's output.

Wider west channel
------------------

With the west bank channel 21.6 um wide instead of 17.28 um (the column
4.32 um wider, centred as before), the route stage's global route reported
30,062 tracks over 115% and 32 gcell edges short of tracks, against 15,911
and 1 for the run above. The first extraction read 2,797 setup endpoints
failing (1,212 before), and the detailed route ended with 6,169
violations, too far from closing for any repair round. We did not look
for the cause further. Not kept.

Hold repair with the channel kept
---------------------------------

The channel box (x = 512 to 539 um, y = 85 um up to the die's north edge,
which takes in the host band above it) holds 15,368 pins of standard
cells. With ``set_dont_touch`` on their nets the repair buffers and
reroutes none of them.

==========================  ==================  ====================  ==============  ===========
Hold stage                  Buffers in rounds   Rounds kept (func,    Hold at FF      Violations
                            kept (func,         shift)                after (func,    after the
                            shift)                                    shift)          stage
==========================  ==================  ====================  ==============  ===========
margin 25 ps (run above)    1,010, none         1 of 2, 0 of 4        +10.2, +5.1     51
margin 15 ps                124, 153            2 of 2, 1 of 1        +15.1, +15.2    35
margin 15 ps, channel kept  124, 140            2 of 2, 2 of 4        +15.1, +15.2    16
margin 25 ps, channel kept  2,519, 1,660        2 of 3, 2 of 4        +10.6, +24.1    0
==========================  ==================  ====================  ==============  ===========

Every violation left was a short or an end-of-line keep-out on M6 in the
channel. With a margin of 20 ps and the channel kept, the first round
reached +10.5 ps like the margin of 25 ps (the run was stopped after it).
A margin of 15 ps reaches a better worst end with a tenth of the buffers,
but the channel still took 16 violations from the reroutes of nets beside
it, while the margin of 25 ps with the channel kept left none.

The flow now keeps the channel's nets out of the hold stage's repair and
out of the routed ECO's limit repair (``kept_channel_boxes`` in the top's
settings, commit 8654fd4). The margin stays at 25 ps. The hold margin the
sign-off extraction reads is about 14 ps below the flow's (route run 19),
so +10.6 ps at the flow's fast corner is not enough for sign-off alone.

Not done
--------

The ECO's limit repair with the channel kept was not tried apart from the
sign-off run of this commit.
