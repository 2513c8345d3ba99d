Top route 3
===========

Runs 12 to 17 of the top, each from the floorplan or the clock tree to the
end of the route stage, at 8 threads. Run 12 and run 17 are the repository
flow; runs 13 to 16 were variants in scratch folders, and the repository kept
none of them.

Starting point
--------------

Run 10 (top_route_2.rst) left 2,476 router violations in two places:

- about 290 at the M4 pin edge of each west mask-table bank (placed R0),
  none at the mirrored east banks;
- about 1,200 on M6 over the PLB column, most over data macro 1.

Diagnosis
---------

West mask-table banks. Each SRAM pin is a 0.024 um M4 rectangle at the
macro's edge, and the macro's M4 supply strips start 0.024 um inside it. The
R0 banks stood on the 0.432 um placement grid, so an M5 track ran through
the middle of every pin. The router dropped its via on the pin, and the via's
M4 end reached 0.033 um into the macro, onto the supply strip (run 10,
net _017520_ at 57.468, 89.724 um). On the mirrored banks the nearest M5
track lies 0.004 um outside the pin edge, and the router entered the pin
along M4. The floorplan now moves each SRAM east by less than one M5 pitch
until its pin edge lies as on the mirrored banks.

PLB column. Counted from run 10's DEF, 1,040 to 1,105 signal wires cross
each SRAM of the column on M6, in 84 um with room for about 1,270 tracks
(82 to 87% of them). The channels between the SRAMs held about 3,400 cells
each, 72% of them buffers of nets that cross the column, and the
violations lay where those wires turn down into the channels at the SRAMs'
pin edges (x 516 to 519, 528 to 535, 564 to 567 and 576 to 581 um). Most of
the crossing nets are the PLB's registered read data (bank_data_q and
bank_check_q, 560 of the 1,092 at x = 540 um), which feed read logic on
both sides of the column.

Runs
----

- Run 12: SRAMs off the M5 track through their pins, and the PLB channels
  widened from 8.64 to 12.96 um (commit d8906a9). The clk_core port buffer
  was added too, but moved only one of the two root mux inputs that clk_core
  drives.
- Run 13: run 12 with the strip's M6 straps inside the column thinned to
  one pair in four. Taken back.
- Run 14: run 13 with global routing counting 20% fewer M6 tracks over the
  column. Taken back.
- Run 15: run 13 with the rows inside the column removed, so that no cell
  stands in the PLB channels. Taken back.
- Run 16: run 17 with the M6 thinning of run 13. Stopped in its first
  detailed route at 1,972 violations, where run 17 had 905 at the same
  pass. The stop also ended the first attempt at run 17, which shared its
  process group; run 17 was run again from its clock tree and followed the
  same course.
- Run 17: run 12 with both root mux inputs behind the clk_core port buffer.
- Run 18: run 17 with the two check SRAMs of each stack 0.48 um apart, for
  the eco stage's last two violations. Stopped in its routed repair (kept
  round 11 at setup -53.1 ps) to leave memory to sign-off run 3.

=============================================  =========  ==========  ==========  ===========  =========
Figure                                         Run 12     Run 13      Run 14      Run 15       Run 17
=============================================  =========  ==========  ==========  ===========  =========
First global route, worst gcell                141%       137%        147%        191%         134%
First global route, tracks over 115%           10,380     8,500       13,936      33,202       8,280
First global route, short gcell edges          1          0           0           3,079        2
Setup buffers added at global route            9,944      11,403      11,473      6,360        none
Hold buffers added at global route             12,665     11,922      12,276      11,944       11,648
Second global route, tracks over 115%          13,413     19,231      22,179      35,728       8,706
Second global route, short gcell edges         0          172         38          3,882        0
Violations after the first detailed route 780             3,031       1,445       27,596       905
Violations at the end of the stage             739        3,031       1,445       27,596       45
=============================================  =========  ==========  ==========  ===========  =========

The mask-table banks' violations went from about 1,150 to none in run 12.

Every run in which the second global route ended with short gcell edges
failed in detailed routing by a wide margin; the two runs that ended with
none are the two best. Thinning the M6 straps (run 13) eased the first
global route but not the second, after the repairs had added their buffers.
Counting fewer M6 tracks over the column (run 14) moved the crowding to the
host band above it (149% of capacity at 538.1, 175.6 um). Without rows in the channels
(run 15) the cells that serve the SRAMs were placed against the column's
west side, and the global route there had 3,879 short edges.

Run 17
------

Run 17 is the repository flow at commit 6bc3bdb (route stage) and the
database of the top's third sign-off run (top_signoff_3.rst). Its setup
repair at global route met timing by resizing 20,457 cells and inserted no
buffer (runs 12 to 15 inserted 6,360 to 11,473), and its second global
route was the least crowded of all (8,706 tracks over 115%). The detailed
route ended its first call at 905 violations, and the routed repair's
rounds, each routed again, kept round 14 with 45 violations, setup
-24.1 ps (TNS -838 ps) and hold +10.1 ps on its extracted wires.

The route stage's report (extracted, SS setup and FF hold) gives setup
-24.7 ps (TNS -856 ps), hold +10.1 ps at FF, 45 router violations, 107,699
cells of which 42,447 buffers, and 55.6% utilization. The 45 violations are
M6 end-of-line and spacing at the PLB channels' edges (x 519 and 566 um)
and M4 spacing at the SRAMs. clk_core_port_buffer drives both root mux
inputs that clk_core fed.

ECO. The eco stage (commit 31b8ed4) rerouted the 72 nets named in the 45
violations on run 17's database, in a scratch folder, and left 2, both M4
spacing where the lowest pin of the upper check SRAM of a stack meets the
obstruction of the lower one (518.8 and 579.3 um at y 131.66 um), which the
router reports as pins hemmed in by obstructions.

The sign-off run reads run 17 without the ECO, since it started before the
stage existed. On the lane, whose route is clean, the eco stage found no
violation, and the lane's final DEF, GDS, LEF and netlist came out with the
same SHA-256 as before the stage, so the lane's SIGNOFF PASS (run 4) stands
for the flow with the stage.

Open
----

- The crossing count is set by where the read logic of the four banks
  stands, and the repairs add up to 11,000 setup and about 12,000 hold
  buffers at global route, about 7,000 of the latter on the top's scan inputs (SI pins,
  where adjacent flops sit on different clock leaves). Neither was changed.
- The results differ strongly between runs that change little (runs 12, 13
  and 17), so one run per idea does not tell a small gain from chance.
