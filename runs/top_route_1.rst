Top route 1
===========

The route stage (flow/route.tcl) was started twice on the top after its
clock tree, and both runs stopped at global routing. Detailed routing,
antenna check, fill and the GDS were not reached.

Run 4: on the tree of the third placement
-----------------------------------------

The first global route failed at once::

  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can
  fill, up to 147% near (532.4, 130.0) um. With 22821 tracks over 115% and
  45 gcell edges short of free tracks (0.6 tracks a crowded gcell)
  [INFO GRT-1286] Routing has little room in the area from (522.1, 4.6) to
  (531.8, 120.8) um: 1474 nets must cross its edge, and at these settings the
  router counts 1618 tracks across it. Macros there: u_lane3,
  u_plb.g_bank\[1\].u_check.u_macro, u_plb.g_bank\[1\].u_data.u_macro.
  [ERROR GRT-0116] Global routing finished with congestion.

The short edges lie in the two bank channels of the PLB column (x = 520 to
532 um and 564 to 575 um, y = 80 to 120 um), where the check and data macros
face each other. The tree had added 36 to 45 short edges to the placement's.
Widening the channels and a soft blockage over them were tried next at
placement, and both made it worse (see the second placement record).

Run 7: rebuilt with the scan_out case analysis
----------------------------------------------

The first global route finished with 3 short gcell edges. Timing on its wires
was far worse than on the placement's estimate, and the repair that follows
it added 3,771 buffers and resized 27,135 cells::

  Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol | Worst
     0 |       0 |       0 |        0 | ... | -538.519 |  -360010.2 | 3774 | u_xbar.response_item\[79\]$_DFFE_PP_/D
   32c |      22 |   27135 |     3771 | ... |  -58.643 |    -2680.9 |  227 | u_lane7/scan_en

Hold repair then left the scan input of a host register at -54.6 ps. The
second global route, on the repaired placement, failed::

  [WARNING GRT-9012] ... up to 151% near (574.6, 147.1) um. With 27157 tracks
  over 115% and 148 gcell edges short of free tracks (0.8 tracks a crowded gcell)
  [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
  (535.2, 182.8) um: 1625 nets must cross its edge, and at these settings the
  router counts 1840 tracks across it.

================================  ============  ==============================
Figure                            Run 4         Run 7
================================  ============  ==============================
Short gcell edges, first route    45 (stopped)  3
Setup WNS on the route's wires    not reached   -538.5 ps (3,774 endpoints)
Setup WNS after repair            not reached   -58.6 ps (scan_en)
Setup TNS after repair            not reached   -2,680.9 ps
Hold WNS after repair             not reached   -54.6 ps (scan input)
Short gcell edges, second route   not reached   148 (stopped)
================================  ============  ==============================

Diagnosis
---------

Every net between the two halves of the strip crosses the centre line, where
the PLB column leaves M6 over the macros and the 9 um host band above them,
1,840 tracks for 1,625 nets once the repair has buffered the long ones. The
bank channels, whose pins face each other, are the tightest part of that
crossing. The placement's estimate did not show the detours that the router
takes around the column, so timing fell from -87 ps after the tree to
-538 ps on the first route's wires, and the repair's buffers then closed the
crossing.

Open
----

- The crossing of the PLB column has to carry fewer nets, or the column more
  tracks, before the top can route. This is a floorplan matter (where the
  crossbar's response chain and the PLB read data cross the centre), not a
  setting of the router.
- Detailed routing, antennas, fill, the GDS with the lanes' GDS, and every
  routed figure (latency, skew, DRC) are not measured.
