Top: SLVT clock entries from the tree stage, and the kept channel's slew
=========================================================================

The build folders of the earlier runs were gone, so both levels were
rebuilt from an empty folder on a clean clone of commit dddc02d, whose
flow is that of the fourth sign-off run of the mended RTL. The lane's GDS,
netlist, SPEF and Liberty views came out with the same checksums in that
clone and in the clean clone of the sixth sign-off run, and its sign-off
passed. The top's route stage read what the fourth run read (first
extraction -105.8 ps, routed repair ending at round 11 with -86.7 ps), so a
build repeats its run.

Each trial below ran the top's stages from the one named on a copy of that
build, with the flow's scripts of the trial, at 4 threads. Arrivals are the
flow's own late arrivals from the clk_core port, derates included, on
placement estimates in the tree stage and on the flow's extraction after
the route.

Clock flavors in the trunk script
---------------------------------

Top route record 14 gave clock cells SLVT on the routed database, where no
rebuild kept its repair rounds. Here the trunk script
(``flow/top/cts_trunk.tcl``) builds the cells in SLVT before the tree
builder and the branch balance run, so that the balance, the repairs and
the route all see the faster clock.

===========================  ==========  ============  ==============  ==============
SLVT clock cells             Lane pins,  Branch means  Route stage,    Route stage,
                             tree stage  after the     first           end
                             (SS, mean)  balance (SS)  extraction
===========================  ==========  ============  ==============  ==============
none (dddc02d)               424.9 ps    574 to 583    -105.8 ps       -86.7 ps
                                                       (TNS -2,782)    (round 11)
shared stages and lane       396.9 ps    546 to 556    -63.7 ps        +6.4 ps
entries (19 cells)                                     (TNS -651)      (round 12)
and the lane trunk's six     362.3 ps    509 to 519    -212.7 ps       -76.7 ps
repeaters and four pairs                               (TNS -38,084)   (round 8)
every clock cell of the top  362.4 ps    498 to 514    stopped         stopped
===========================  ==========  ============  ==============  ==============

The shared stages are clk_core's port buffer, the root mux and the trunk's
root buffer; a lane entry is the lane's clk_media gate and the clk_core
buffer of equal delay beside it. With the lane trunk in SLVT as well, the
routed lanes' pins came 63 ps earlier at SS than with the LVT trunk (387.1
against 450.5 ps on the mean) but only 19 ps earlier at FF (278.5 against
297.7 ps), while the LVT register tree stayed where it was, so the fast
corner's hold repair padded the paths from the PLB's registers to the
lanes' shd_rsp_data, and 1,028 endpoints missed setup at the first
extraction. On that route the west half of the lane trunk went round on M7
(142.5 um of M7 on the node net, against 26.6 um on the east half), and the
lanes' pins lay 52 ps apart. With every clock cell in SLVT the global
route's setup repair started at -547.4 ps and inserted 12,268 buffers, and
the run was stopped.

With the shared stages and the lane entries alone, the routed top read, at
SS, the lanes' clock pins at 416.5 ps on the mean (450.5 ps before), the
register tree at 565.1 ps and the host branch at 548.1 ps; at FF 284.9,
353.0 and 320.4 ps. Flat timing on that route database, with the lane's
sign-off netlist and SPEF and the top's SPEF from the flow's extraction,
met setup by 4.8 ps in func SS and hold by 10.4 ps in func FF. These 19
cells are in the flow (commits b4065dc and 1125eb6).

Hold before the route
---------------------

The host outputs' shift hold in flat timing counts from the mean arrival
of every register, the lanes' included. Three trials repaired it before
the route, in a stage of its own at FF alone between the tree and the route
stage, against the lanes' mean register arrival (the lanes' clock pins plus
the fast view's clock tree path, 25.2 ps after the top's mean there):

===============================================  ==============  =================
Repair before the route                          Cells added     Route stage, first
                                                                 extraction
===============================================  ==============  =================
shift hold, 25 ps margin everywhere              6,294           -66.6 ps, rounds
                                                                 undone
shift hold, margin on the host outputs only      3,320           -126.3 ps
delay cells in front of the host outputs' port   528             -175.8 ps
buffers, none elsewhere
===============================================  ==============  =================

Each changed the route far more than its cells would: the detailed route's
outcome turns on small changes before it. None is kept. The hold stage
after the route repairs the host outputs instead (below).

Slew on the global routes
-------------------------

repair_design on the global routes with a fifth of the slew limit in hand
found 2,874 slew violations and 2,928 long wires and inserted 29,084
buffers; the global route then had 28,203 tracks over 115% (19,274
before). Not kept.

Stages after the route
----------------------

On the route database with the 19 SLVT cells, the fourth run's hold stage
read func hold +10.1 ps before and +12.8 ps after its repair, and shift
hold -20.2 ps before and +19.4 ps after, at FF. Flat timing of the final
database then met func setup by 9.4 ps at SS and func hold by 10.4 ps at
FF, and missed shift hold by 7.9 ps at FF on 137 endpoints, the host
outputs. With the host outputs' budget counted from the lanes' mean register
arrival (36.7 ps after the top's mean on this route) the hold stage's shift
repair started at -29.8 ps and ended at +19.4 ps, with its first two rounds
kept (commit b798729). After the fourth run's ECO and the SLVT step below,
flat timing of that build's final database passed in every mode and
corner it reads: func setup +4.8 ps at SS, func hold +10.4 ps at FF and
shift hold +10.4 ps at FF.

The routed ECO's limit repair, with the west bank channel's nets kept out of
it, ended with setup +1.0 ps and 116 pins over a slew or load limit at SS
(62 at TT, 45 at FF). Every pin over the slew limit lay on one of 76 nets
with a cell in the kept channel. Freed alone, with the rest of the channel
kept, those nets got 22 kept rounds of the limit repair, and the ECO ended
with 1 pin over the limit at SS (433 ps at load_slew40838/A), none at TT and
FF, setup +0.4 ps and no routing violation. With the repair also aiming at
10 ps of setup in hand, the ECO ended at setup +11.0 ps, 1 pin over the
limit at SS by 1% (_088628_/B), none at TT and FF, and no routing violation
(commits 4f3b074 and 32b627c). The step that gives the drivers of the nets
still over the limit SLVT found no driver to change in either build. Alone
after the fourth run's limit repair, with the channel kept, it gave SLVT to
60 of the 76 drivers and took the pins over a slew or load limit at SS from
116 to 70.

Sign-off's reading of that build
--------------------------------

``signoff run --only slack,electrical`` on the final database of the build
with the host outputs' new budget and the fourth run's ECO and SLVT step
(its own output folder) read setup -0.4 ps at SS on one endpoint (lane 3's
rsp_valid to a crossbar stage's head_data), 60 pins over the slew limit at
SS (44 at TT, 39 at FF; the flow read 70 at SS), and hold -10.5 ps at FF in
both modes on 69 endpoints: lane 4's command
inputs (38), the write inputs of mask-table bank 4 and others (30) and one
of lane 1's. The flow's timer read those paths 27 ps better: with
sign-off's SPEF it reads what sign-off reads (68 endpoints, -10.3 ps), and
the difference lies in the lane trunk, whose arm from the trunk's root to
lane 4's half came 16 ps later and lane 4's clk_core pin 23.2 ps later at
FF. Setting the cut resistances that sign-off uses in the flow's extraction
did not change its reading. The stage that puts hold cells from sign-off's
parasitics (commit 46a5a7c) took that SPEF's list of 278 endpoints under 5
ps (308 HB1xp67) on the same database, left no routing violation and no
wiring fault, and the flow's timer then read lane 4's cmd_mask[18] at
+42.3 ps (+17.1 before).
