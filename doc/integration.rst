Gilleleje-SMU integration notes
===============================

Gilleleje-SMU is delivered as one hard block, ``smu_top``, with its eight
lanes and 16 SRAM macros inside. It fits a 6:1 strip with the host front end
on its north edge and the media back end on its south edge. The outline in
the plan (Floorplan) is an estimate until the first synthesis. Sign-off
status and every measured figure are in the README and in runs/, and this
note repeats none of them.

Hand-off views
--------------

The Makefile that builds the block also writes these views, and
``make lane-handoff`` and ``make top-handoff`` collect each level's set in
build/handoff/LEVEL under the level's name.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - View
     - Contents
     - Copies
   * - GDS
     - ``smu_top`` merged with the lane layout and the SRAM macros
     - one
   * - LEF
     - Abstract of ``smu_top``: outline, signal pins on M5, supply pins on
       M9, obstructions on M1 to M9
     - one
   * - Liberty
     - Timing model of ``smu_top``, written one corner per session
     - SS, TT and FF
   * - Netlist
     - Verilog of ``smu_top`` and ``smu_lane`` with kit cells and macros
     - one
   * - SPEF
     - Extracted parasitics of each level (the kit has one RC set)
     - top and lane
   * - SDC
     - The block's constraints
     - func and shift

The SRAMs have only typical timing views, which the Liberty carries with a
10% derate. Figures that rest on them are estimates.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Ports
   * - north
     - clk_core at mid-north, with clk_scan, the three resets, scan_mode,
       scan_en, scan_in[39:0], scan_out[39:0], host_in_*, host_out_* and
       host_phase in one group centred on it
   * - south
     - mediaN_* directly beneath lane N
   * - east, west
     - none

The lanes' own pins face only the top and are not part of the hand-off.

Clocks, resets and modes
------------------------

* clk_core is 1.0 GHz from the chip PLL. Our constraints carry 30 ps of
  setup uncertainty, and the PLL's jitter at the pin must fit in it.
  clk_core must run while any reset is asserted or released, because the
  synchronous registers reset on its edges and the divided clocks are made
  from it.
* clk_scan is 100 MHz from a test pin and is used in shift only.
  scan_mode is static. In func scan_mode and scan_en are low and scan_out
  is zero.
* rst_core_n, rst_media_n and rst_host_n are active low and may be
  asserted and released at any time. Each must stay asserted for at least
  40 ns.
* The first reset after power-up must assert all three together (block
  reset). This sets the divider phase and clears the mask table. The home
  and shadow pointers of every line must then be loaded by CONFIG before
  the line is used. After a block or core reset host_in_ready stays low
  while the table sweep runs.
* host_phase and mediaN_phase toggle on every rise of clk_host and
  clk_media and are low while their own domain is in reset. A neighbour on
  clk_core sees each toggle at the next clk_core edge. Both are timed
  against clk_core as well as against their own clock.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Input and output delay, against the mean clock arrival
   * - host_*
     - clk_host
     - 1.8 ns
   * - mediaN_*
     - clk_media
     - 0.8 ns
   * - host_phase, mediaN_phase, also
     - clk_core
     - 0.5 ns output
   * - every port, shift
     - clk_scan
     - 3.0 ns

Every input is taken as driven by BUFx4_ASAP7_75t_R and every output as
loaded with 5 fF.

Media back end
--------------

The back end must:

* reset its end of every link with rst_media_n, start with zero credits
  after the reset and return one credit for each flit buffer it has, by a
  one-cycle pulse on mediaN_tx_credit,
* send no more flits than the credits it holds (the unit returns eight
  after a media reset),
* answer requests in the order it receives them,
* answer a read with a header that echoes the identifier and pointer, then
  the eight data flits,
* send a write acknowledgement, a header alone that echoes the
  identifier, only once the written line is in persistent media,
* discard a write frame that ends with mediaN_tx_last high while
  mediaN_tx_valid is low (aborted), whatever its length, and any write frame
  shorter than a header and eight data flits,
* echo the 16-bit identifier unchanged, because the unit uses it to drop
  answers to requests made before a core reset.

The frame formats are in the interface specification, Media link. For full
throughput a merge's home read and write acknowledgement must complete
within the time given in the plan, Throughput.

The host front end resets its end of the host link with rst_host_n, packs
requests by codeword and takes responses in completion order, matched by
tag.

Power
-----

The supplies are VDD and VSS. The block's supply pins are its M9 straps, and
bump pads must sit over them. Over the PLB column (the centre 120 um of the
top strip) each rail's pads must be 40 um apart or less. The IR analysis
feeds the grid at source points on the M9 straps under each pad.

The block's static drop from its bumps is at most 3% per rail, 2.5% in the
top and 0.5% in a lane. The chip's drop up to the bumps is not part of this
share. For the analysis the SRAMs draw 6 mW for each 256x128, 3 mW for each
128x64 and 2 mW for each 256x34, which are estimates.

Rebuilding
----------

From a clean checkout with the installed tools, ``make signoff`` builds the
lane and then the top to GDS, writes the views above and runs sign-off and
the project's own checks on every level. ``make model`` runs the protocol
models. Tool versions and which tool runs each step are listed in tools/.
