Gilleleje-SMU integration notes
===============================

Gilleleje-SMU is delivered as one hard block, ``smu_top``, 1097.766 x
182.790 um, with its eight lanes and 16 SRAM macros inside. It sits in a
6:1 strip with the host front end on its north edge and the media back end
on its south edge. Every signal pin is on M5 on those two edges, and the
supplies are fed from bumps over its M9 straps. The lane, ``smu_lane``, is
hardened once and placed eight times, lanes 0 to 3 in R0 and lanes 4 to 7
mirrored (MY).

Release 1.1 is signed off at both levels, and the layout figures below
are those of its release run 4 (README), unless a row names another run.
Those that rest on the SRAMs' typical-only models are marked as estimates.
The rules of the ports, resets and throughput are those of the current
RTL, which mends the faults of release 1.1's listed in the README. On the
current RTL the lane is signed off, and the top is not: router markers
and shorts stay in the PLB column's west bank channel, with hold, slew and
clock-pin slew misses of a few picoseconds to tens (README, Current
state), so only release 1.1's views are fit to integrate.

Hand-off views
--------------

``make handoff`` builds both levels and writes each level's views into
build/handoff/LEVEL under the level's name. ``make lane-handoff`` and
``make top-handoff`` do one level, and ``make lane-handoff-views`` or
``make top-handoff-views`` write the views from the final databases as they
stand, without running a flow stage. Every run ends in a check that fails
on a missing, empty or truncated view and on a lane Liberty that differs
from the one the top was built with.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - File
     - Level
     - Corner or mode
     - Written by
   * - ``smu_top.gds``
     - top
     -
     - the layout tool, then KLayout, which merges the lane from
       ``smu_lane.gds`` (scripts/merge_gds.py). The SRAM cells stay empty.
   * - ``smu_top.lef``
     - top
     -
     - the layout tool's abstract: outline, signal pins on M5, supply pins on
       M9, obstructions on M1 to M9
   * - ``smu_top.v``
     - top
     -
     - the layout tool, with the scan chains stitched, followed by the lane's
       netlist
   * - ``smu_top.spef``
     - top
     - SS, TT and FF
     - the layout tool's extraction of the top's own nets
   * - ``smu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - top
     - SS, TT, FF
     - the layout tool's timing model, one corner a session (estimate)
   * - ``smu_top_func.sdc``, ``_shift.sdc``
     - top
     - func, shift
     - our constraints, which sign-off reads
   * - ``smu_lane.gds``
     - lane
     -
     - the layout tool, the GDS that sign-off passed
   * - ``smu_lane.lef``
     - lane
     -
     - the layout tool's abstract: signal pins on M5, supply pins on M6,
       obstructions on M1 to M6
   * - ``smu_lane.v``
     - lane
     -
     - the layout tool, with the scan chains stitched
   * - ``smu_lane.spef``
     - lane
     - SS, TT and FF
     - the layout tool's extraction
   * - ``smu_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - lane
     - SS, TT, FF
     - the layout tool's timing model, one corner a session, equal to the
       views the top was built with
   * - ``smu_lane_func.sdc``, ``_shift.sdc``
     - lane
     - func, shift
     - our constraints, as signed off

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The kit's extraction rules have a single RC corner, so there
is one SPEF for each level and every corner uses it. SS, TT and FF all read
``smu_top.spef`` for the top's nets and ``smu_lane.spef`` for each lane
instance (``u_lane0`` to ``u_lane7``). Flat timing reads both netlists and
these two files, the lane's once for each instance.

The SRAMs are the kit's abstracts (``fakeram_256x128``,
``fakeram7_256x34``, ``fakeregfile_128x64``). They have a LEF and a typical
Liberty only, and their cells are empty in the GDS, which is how sign-off
reads them. Their layouts must be merged in by cell name. The top's
Liberty carries them with the 10% derate of our constraints, so it is an
estimate at every corner. The lane has no SRAM.

The SDCs source the port-budget helper of the sign-off installation
(``at_mean_arrival``), which places each budget at the register nearest the
clock's mean arrival. A timer without it must replace each call by
``-clock CLOCK`` and account for the insertion given under Clocks.

Pins
----

The pin tables (smu_top pins, smu_lane pins) list every port with its
direction, edge, layer, place, clock and budget in each mode. They are
generated from the routed DEF and the SDCs by ``make pin-tables``, which
checks the rules below on the same DEF. Pins are 24 nm wide on M5 tracks
(48 nm pitch), with one free track between neighbours except where
noted below.

The north edge holds, from west to east:

- the scan ports of lanes 0 to 2, each above its lane's window,
- the resets, scan_mode, scan_en, clk_scan and scan_in[39:32],
- host ingress (host_in_valid, host_in_ready, host_in_data), ending just
  west of the PLB column, with lane 3's scan ports among its pins,
- clk_core on the centre line,
- host egress (host_out_valid, host_out_ready, host_out_data, host_phase),
  starting just east of the column, with lane 4's scan ports among its
  pins,
- scan_out[39:32],
- the scan ports of lanes 5 to 7.

The south edge holds the mediaN_* ports beneath lane N, each straight
below the lane pin that it feeds or is fed by. The east and west edges have
no pins.

The rules behind this order are:

- host ingress pins lie west of the PLB column (x = 487.744 to 610.424 um)
  and egress pins east of it, so that the host logic sits beside the
  column and not in the thin band above it,
- clk_core is on the centre line (x = 548.883 um), over the root of the
  clock tree,
- each lane's media pins lie on the south edge beneath that lane, so that a
  media path crosses only the south band's port buffer,
- each lane's top-facing window is at the lane's outer end, away from the
  PLB column, which the mirrored placement of lanes 4 to 7 gives.

In release run 4 every rule holds. clk_core is 9 nm east of the centre
line, and every media pin is exactly below its lane pin. The scan ports of
lanes 3 and 4 (scan_in and scan_out [19:12]) stand on the tracks between
host_in_data[137:122] and host_out_data[446:431], so those 48 pins have a
neighbour on the next track, which the plan allows at the top's north edge
(Pin windows). Inside the lane the window runs from its outer end
``cmd_*``, ``shd_*``, ``rsp_*``, ``cfg_*``, ``scan_*``, the clocks and the
resets.

Clocks
------

clk_core enters at the centre of the north edge and passes a port buffer
and the root mux (which selects clk_scan in shift) under the pin. From the
root an H-tree reaches the eight lanes' clock entries, where each lane gets
clk_core through a delay buffer and clk_media from its clock gate. The port
buffer, the root mux, the trunk's root buffer and the lanes' entries are
SLVT cells; every other clock cell is LVT. The
top's own registers hang on a separate tree from the same root, and the
host logic on a branch with the clk_host gate. clk_scan enters on the north
edge west of host ingress and joins at the root mux.

The chip must deliver clk_core at 1.0 GHz with its jitter inside our 30 ps
of setup uncertainty, and clk_scan at 100 MHz. clk_core must run while any
reset is asserted or released, because the registers reset synchronously
and the divided clocks are made from it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - From the clk_core port to
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Source
   * - the top's port registers (clk_core), mean
     - 517.2
     - 390.8
     - 320.3
     - top sign-off, clocks
   * - the host registers (clk_host), mean
     - 514.5
     - 377.1
     - 299.4
     - top sign-off, clocks
   * - every register (clk_core), flat
     - 502.2 to 563.8
     -
     - 297.2 to 370.2
     - clock check
   * - every register (clk_media), flat
     - 527.8 to 554.3
     -
     - 343.8 to 368.7
     - clock check
   * - the lanes' clk_core pins
     - 398.5 to 418.9
     -
     - 265.7 to 283.4
     - clock share check
   * - the lanes' clk_media pins
     - 391.5 to 412.0
     -
     - 261.9 to 279.8
     - clock share check
   * - the top's port registers on clk_scan (shift), mean
     - 556.7
     - 422.4
     - 346.6
     - top sign-off, clocks

The lane's own tree adds 144.7 ps (SS), 106.2 ps (TT) and 85.0 ps (FF) from
its clock pins, with 10.9 ps of skew (lane sign-off). The project's checks
read the sign-off parasitics of the same run. Flat, clk_core has 61.6 ps of
skew at SS and 73.0 ps at FF over its 94,145 registers, and the crossing
flops are within 8.5 ps (core to media) and 45.6 ps (core to host) at SS
and 37.5 ps (core to host) at FF, all against the 100 ps limit. The latest
lane clk_core pin is 1.1 ps inside the top's 420 ps share at SS. The worst
clock-pin slew at TT is 56.1 ps against 60 ps. The port budgets count from
the mean register arrival, so a neighbour on the chip's clk_core must see
its own registers clocked at that arrival, or move its budget by the
difference.

Divider phase
~~~~~~~~~~~~~

clk_media (2 ns) and clk_host (4 ns) are made inside by gating clk_core,
and no divided clock leaves the block. A neighbour runs on clk_core and
finds the phase from ``mediaN_phase`` and ``host_phase``. Each toggles on
every rise of its clock, which is a clk_core edge E, and the constraints
make the toggle settle before edge E + 1 and hold past edge E. A neighbour
that samples the output at every clk_core edge therefore sees the toggle
first at E + 1 and knows that E was a divided rise. clk_media then rises at
E + 2, E + 4 and so on, and clk_host at E + 4, E + 8 and so on. Every
clk_host rise is also a clk_media rise.

The dividers keep their phase through a core, media or host reset, and a
prediction learned once stays right. A block reset (all three resets
asserted together) reloads the divider, and clk_media and clk_host first
rise together on the ninth clk_core edge after the first reset is
released. The unit sees each reset on clk_core from the second clk_core
edge after its assertion to the fourth after its release, so a reset
asserted before the second clk_core edge after another's release counts as
asserted with it, and a reset that changes at a clk_core edge may count on
either side of that edge. A phase output is low while its own domain is
in reset, and the neighbour must learn the phase again from its first
toggle after a block reset. The phase outputs toggle again within 16
(media) and 32 (host) clk_core cycles of their domain's release.

Port budgets
------------

Every budget is the delay outside the block, against the mean clock
arrival at the block's registers. Every minimum delay is 0, every input is
taken as driven by BUFx4_ASAP7_75t_R and every output as loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports of smu_top
     - Clock
     - func
     - shift
   * - host_in_*, host_out_*
     - clk_host
     - 1.8 ns of 4 ns, in and out
     - 3.0 ns of 10 ns on clk_scan
   * - host_phase
     - clk_host, clk_core
     - 1.8 ns, and 0.5 ns against clk_core
     - 3.0 ns
   * - mediaN_* data, valid, last, credits
     - clk_media
     - 0.8 ns of 2 ns, in and out
     - 3.0 ns
   * - mediaN_phase
     - clk_media, clk_core
     - 0.8 ns, and 0.5 ns against clk_core
     - 3.0 ns
   * - scan_in[39:0]
     - clk_core in func, clk_scan in shift
     - 0.5 ns, hold check only
     - 3.0 ns
   * - scan_out[39:0]
     - clk_core in func, clk_scan in shift
     - 0.5 ns
     - 3.0 ns
   * - scan_mode, scan_en
     - static
     - held at 0
     - held at 1
   * - clk_scan, clk_core
     - clocks
     - clk_scan held at 0
     - clk_core held at 0
   * - rst_core_n, rst_media_n, rst_host_n
     - asynchronous
     - 1.0 ns from the port to the synchronizers, no hold check
     - 3.0 ns

A host or media port moves data only on its divided edges, so a neighbour
on clk_core launches at a divided rise and the block captures at the next
one, 4 ns or 2 ns later.

In func scan_mode and scan_en are held at 0, so no scan flop takes its scan
input and a path from a scan_in port has no function. Our functional SDC
therefore removes the setup check of every path from a scan_in port and
keeps its hold check, with the 0.5 ns budget against clk_core. The exception
rests on the equivalence of each level's final netlist with both test inputs
at 0 against the RTL, and on a bench run of the final netlists with scan_in
random in every cycle (the plan, Scan). The scan_out ports are 0 in func and
keep their 0.5 ns output budget.

The lane's own budgets, which the top's wiring meets, are in the plan (Port
budgets) and in the lane's pin table.

Resets
------

The three resets are active low and asynchronous, and each must stay
asserted for at least 40 ns (ten clk_host cycles). They may be asserted and
released at any time, in any order. The first reset after power-up must be
a block reset, which sets the divider phase and clears the mask table. The
home and shadow pointers are not reset and must be loaded by CFG_WRITE
before a line is used.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - What the ports show
   * - rst_core_n
     - host_in_ready falls at the first clk_host edge after the assertion,
       and a flit taken at that edge counts as taken before the reset. It is
       low at the first 130 clk_host edges after the release (synchronizer
       and the 128-cycle sweep). Complete requests queued in
       the ingress, the open transaction, the PLB and every unacknowledged
       merge are lost. A home line holds
       its old or its new words, never a mix. No request of any kind taken
       before the reset is answered after it, except one whose response
       header host_out_data offered by the second clk_core edge after
       assertion. Such a response is sent in full, completed with fill
       codewords (data zero, check byte 0xFF) if the reset cut it. A write
       frame that the reset cuts on a media link is
       ended as aborted. The host framing and the media links keep running,
       and the core-reset generation steps. flip_threshold, the three
       counters and inject return to their reset values, and the open
       transaction epoch in status to 0, so a flip threshold other than the
       reset value must be written again after every core reset.
   * - rst_media_n
     - mediaN_tx_valid and mediaN_rx_credit are low during the reset. Both
       ends then start with zero credits, and the unit returns its eight
       receive credits, none before the fifth clk_media edge after the
       release.
       Every unacknowledged merge and every READ waiting for home data
       starts again from its home read. The generation returns to 0.
   * - rst_host_n
     - host_in_ready and host_out_valid are low during the reset. A packet
       partly received is dropped. Requests taken before the reset still
       take effect but are never answered, so the front end may reuse every
       tag at once. READs and pointer reads then wait until the READ answers
       owed at the reset have arrived. Transactions, merges and the table
       are kept.

The media back end must:

- reset its end of every link with rst_media_n, start with zero credits
  after the reset and return one credit for each flit buffer it has, one
  for each clk_media edge at which mediaN_tx_credit is high, none before
  the fifth clk_media edge after the release,
- send no more flits than the credits it holds,
- answer requests in the order it receives them, a read with a header that
  echoes the identifier and pointer and then eight data flits, and echo the
  16-bit identifier unchanged,
- send a write acknowledgement only once the written line is in persistent
  media,
- discard a write frame that ends with mediaN_tx_last high while
  mediaN_tx_valid is low (aborted), whatever its length. The unit aborts a
  frame only when a core reset cuts it.

Identifier bits [7:5] carry the core-reset generation, which steps at every
assertion of rst_core_n. After a core reset the back end may still return
answers to older requests, read data and acknowledgements alike, after any
number of further core resets. The unit takes them off the link, drops them
and returns their credits (interface specification, Media link).

The host front end resets its end of the host link with rst_host_n, packs
requests by codeword and takes responses in completion order, matched by
tag. Frame formats are in the interface specification (Host requests,
Responses, Media link).

Power
-----

The supplies are VDD and VSS at 0.7 V. The top's supply pins are its M9
straps, and the bumps must sit over them. The grid below is the one the
flow builds (flow/top/pdn.tcl), and the database of release run 4, from
which the views of release 1.1 are written, has it.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Layer
     - Top
     - Lane
   * - M1, M2
     - rails under every row, 0.018 um
     - the same, M1 doubled on M2
   * - M5
     - straps 0.12 um every 5.4 um in the strip and bands, and over each
       SRAM straps of its own, 0.312 um, one pair every 2.7 um, which take
       its M4 pins
     - straps 0.12 um every 5.4 um
   * - M6
     - straps 0.288 um every 5.4 um, one pair every 21.6 um over the PLB
       column
     - straps 0.288 um every 5.4 um, which are the supply pins (16 a rail)
   * - M7
     - straps 0.544 um every 10.8 um over the whole die, which take the
       lanes' M6 pins, and straps of both rails of each SRAM's own, two of
       each rail over the check SRAMs and the mask-table banks
     -
   * - M8
     - straps 1.6 um, one of each rail every 5.4 um
     -
   * - M9
     - straps 1.6 um under the bump columns (2.0 um over the PLB column),
       VDD and VSS alternating every 20 um, which are the supply pins
     -

Bumps stand in nine rows 20 um apart, VDD and VSS rows alternating, so each
rail has a bump every 40 um in x and in y. VDD bumps are at x = 19.2 + 40i
and y = 11.395 + 40j um (135 bumps), VSS bumps at x = 39.2 + 40i and
y = 31.395 + 40j um (108 bumps), with 16 um pads. The analysis feeds each
bump at five points 3.5 um apart on the M9 strap under its pad.

The static drop is shared between the levels because their drops add. A
lane may drop 0.5% from its M6 pins and the top 2.5% from the bumps to the
lane pins, 3% (21 mV) in all. The chip's drop up to the bumps is not part
of it. The table holds the figures in force and is the one to update as
runs come in.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Lane
     - Top
   * - Static drop, VDD
     - 0.293%, 2.05 mV
     - 1.670%, 11.7 mV (estimate)
   * - Static drop, VSS
     - 0.293% or less
     - 1.295%, 9.06 mV (estimate)
   * - Lane and top, worst rail
     -
     - 1.962% against 3%
   * - Power at TT on the workload
     - 15.9 mW a lane
     - 265.9 mW with the lanes (estimate)
   * - Source
     - lane sign-off
     - top sign-off, IR sum check

The worst VDD drop lies at a data SRAM (u_plb.g_bank[3].u_data) and the
worst VSS drop at a clock buffer beside the PLB column.

The top's power is the sign-off figure at TT over the whole workload run
(4,994.5 ns), with the activity of the bench. It counts every lane at the
power of the lane's own sign-off run and every SRAM twice, once from its
typical Liberty and once from the analysis' estimate for the macro. It is
an estimate, because the SRAM models are typical-only stand-ins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - mW
     - Share
   * - Eight lanes, 15.91 mW each from the lane's sign-off
     - 127.3
     - 47.9%
   * - SRAM estimates of the analysis (6 mW for each 256x128, 3 mW for each
       128x64, 2 mW for each 256x34)
     - 56.0
     - 21.1%
   * - SRAMs by their typical Liberty (eight 128x64 banks 27.9, four 256x128
       11.4, four 256x34 11.3)
     - 50.6
     - 19.0%
   * - Top registers
     - 15.0
     - 5.6%
   * - Combinational cells of the top
     - 9.0
     - 3.4%
   * - Clock network of the top
     - 7.9
     - 3.0%
   * - Total
     - 265.9
     -

Leakage is 2.3 mW of the top's own cells and SRAMs. The top's sign-off run
4 gave 138.3 mW because that run counted each lane only by its Liberty
view, which carries no power, so the lanes' 127 mW were missing. Release
run 1 and later count them from the lane's run. Each SRAM counted once,
from its Liberty alone, would bring the total to 209.9 mW.

Test
----

There are 40 scan chains, four in each lane and eight in the top, all
shifted on clk_scan at 100 MHz. Chain 4N + c runs through lane N, and
chains 32 to 39 through the top. Each lane's scan_in and scan_out bits
stand on the north edge above its window.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Chains
     - Registers
     - Length
     - Output
   * - 4N, 4N + 1, 4N + 2
     - lane N, clk_core
     - 2,413
     - inverted
   * - 4N + 3
     - lane N, clk_media
     - 2,641
     - inverted
   * - 32 to 38
     - top
     - 1,877
     - inverted
   * - 39
     - top
     - 1,876
     - true

A load therefore takes 2,641 shifts (26.4 us). The chains hold 94,055
flops, and every chain shifts in the project's scan check of release run 4.
The kit's scan flop has only an inverted output, so a chain of odd length
delivers its data inverted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - scan_mode
     - scan_en
     - clk_core
     - clk_scan
   * - func
     - 0
     - 0
     - 1.0 GHz
     - held low
   * - shift
     - 1
     - 1
     - held low
     - 100 MHz

In shift the root mux selects clk_scan, every clock gate is held open (the
dividers are bypassed) and the reset synchronizer outputs are held
inactive. The scan outputs are gated by scan_mode, so they are 0 in func.
Only func and shift are constrained, and capture (scan_mode high, scan_en
low) has no constraints of its own.

Performance
-----------

With all eight lanes busy on hazard-free 64-byte writes the slowest lane
merges 0.314 beats per core cycle, against the target of 0.3 (the bench's
workload run, as both levels' sign-off runs record it). Strided 64-byte
WRITEs, of the words o, o + 4, ... o + 28 in eight beats, merge the same.
Both were measured with 32 lines a transaction, four in each lane, and
with the back end answering every read request and write frame 16
clk_media cycles (32 ns) after the request's last flit. One commit is in
flight at a time, so both the transaction size and the back end's latency
are in the loop of these figures.

Smaller transactions merge less. With contiguous 64-byte WRITEs and the
back end at 16 clk_media cycles, the slowest lane gives:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Lines a transaction
     - Merged beats per core cycle
   * - 8
     - 0.116
   * - 16
     - 0.203
   * - 24
     - 0.279
   * - 32
     - 0.325

The target is therefore met at 32 lines a transaction and missed at 24.

The back end must answer within 17 clk_media cycles (34 ns) of the last
flit of a request for the target to hold at 32 lines a transaction. The
workload run gives 0.305 at 17 cycles and 0.297 at 18, and stays below 0.3
from 20 cycles on (0.216 at 40). The runs are in runs/latency_1.rst.
Strided WRITEs give the same figures from 16 to 20 cycles, so the limit
holds for them too, and the strided run checks the target at 17 cycles
(0.305).

Rebuilding
----------

From a clean checkout with the installed tools, ``make signoff`` builds the
lane and then the top to GDS, writes the views above and runs sign-off and
the project's own checks on every level. ``make handoff`` alone builds both
levels and their views. Tool versions and which tool runs each step are
listed in tools/.
