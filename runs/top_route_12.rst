Routed ECO of the top without rerouting neighbourhoods
======================================================

In the second sign-off run of the mended RTL (runs/repair_signoff_2.rst)
the top's route stage ended with no violation, and the routed ECO reopened
it. The ECO sized up 13 clock leaf drivers whose register clock pins read
over the 57 ps aim at TT, let the detailed placer legalize them, and took
the wires off every net of every cell that changed or moved. The placer
moved 13 neighbours, so 55 nets were routed again, and one router call
left 63 violations. The routing ECO then took the wires off every net named
in a violation, and the count rose to 819, with the register tree's root
net sent round the PLB column again.

Each experiment below ran the ECO stage alone (``flow/eco.tcl`` with the
top's ``flow/top/eco.tcl``) on the hold stage's database of that run
(commit f105400, 4 threads), so the figures compare edits, not layouts.

========  ===============================  ======  ===============  ================  ================
Commit    ECO                              Nets    Violations       Limit repair:     ECO result
                                           routed  after the clock  setup, pins over
                                           again   edits            a limit at SS
========  ===============================  ======  ===============  ================  ================
f105400   release run 10                   55      63               -134.1 ps, 156    819 violations
6267333   further calls, then wires off    55      63, 26, 26       -134.1 ps, 73     1,457 violations
          the nets left
fd4fda6   leaves widened in their rows     22      0                -95.3 ps, 5       0 violations
========  ===============================  ======  ===============  ================  ================

Further router calls
--------------------

The router reports, when a call leaves violations, that a further call goes
on from its own wires and may close the route. Calling it again after the
clock edits took the count from 63 to 26, and a third call left 26. Every
one of them was a short or an end-of-line keep-out on M6 at x = 531 to 537
um, y = 98 to 124 um, on the pin edge of the data SRAMs in the west bank
channel, where M6 is full. The limit repair, whose rounds each must route clean,
kept 5 rounds and left 24 violations and setup -134.1 ps. The routing ECO's
further call left 24, and taking the wires off the 38 nets named in them and
routing them again gave 1,457. The routing ECO therefore no longer takes
wires off any net (commit 2057093): it calls the router again while
the count falls and reports what is left.

Leaves widened in place
-----------------------

A BUFx8 is two sites wider than a BUFx6f. With the fillers removed, 12 of
the 13 leaves found the two sites free beside them or within 10 um along
their row (two slid by 14 and 35 sites), so no neighbour moved and only the
leaves' own 22 nets were routed again. The router closed them to no
violation. The ECO's limit repair then kept 25 of 49 rounds, each routed
clean, and ended at setup -95.3 ps at SS on exact extraction, with 5 pins
over a slew or load limit at SS (3 at TT and FF). The routing ECO found no
violation.

clkbuf_leaf_101_clk_registers (a BUFx12f at x = 485 um, on the column's west
edge) found no room for a BUFx16f and kept its size. Its two register clock
pins read 117.9 ps at TT, on a net that the route stage had already taken
round the column: the global route's estimate of the same pins on the
clock tree stage's database was 73.3 ps. That miss comes from the route
stage, not from the ECO.

Sizing before detailed routing (not adopted)
--------------------------------------------

On the same run's clock tree database, the global route's estimate at TT
read every leaf within 1.5 ps of exact extraction of the routed database,
except the detoured clkbuf_leaf_101. Sizing the leaves in the route stage
on those estimates, with the typical corner loaded in the route stage,
sized the same 13 leaves before detailed routing. The route stage then read
setup -263.3 ps at its first extraction (-114.7 ps without the change) and
ended at -119.9 ps with 294 pins at a limit, against -31.2 ps. Two things
changed at once (the corner and the leaves), so the cause was not found,
and the change was not kept.

Not checked
-----------

The ECO's result was not signed off: these are the flow's own figures on
an older layout. The next sign-off run (runs/repair_signoff_3.rst) carries
both changes from synthesis.
