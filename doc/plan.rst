Gilleleje-SMU plan
==================

Design
------

Gilleleje-SMU is the shadow merge unit of a persistent-memory DIMM
controller, built in ASAP7 for a 1.0 GHz core clock. During a host
transaction it keeps a 32-bit dirty mask for each 256-byte media line and
stores the touched words in a partial-line buffer (PLB). On commit it reads
the home line, replaces the dirty words and writes the whole line back, or
flips the line to its shadow copy when the dirty count reaches the flip
threshold. Words travel as SEC-DED codewords, so the unit checks but never
encodes. What is seen at the ports is given in the interface specification.

The block sits in a 6:1 strip between the host front end (north) and the
media back end (south). It is one top level, ``smu_top``, with eight copies
of one hardened lane, ``smu_lane``. Each lane serves one media channel. We
plan about 24,000 cells per lane and 14,000 for the top's own logic, 206,000
in all, plus 16 SRAM macros.

Levels and units
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Module
     - Function
   * - top
     - ``smu_host_rx``
     - Host ingress on clk_host, packet framing, items of one or two
       codewords on clk_core
   * - top
     - ``smu_cfg``
     - Configuration packet decoder and registers
   * - top
     - ``smu_xbar``
     - Steering crossbar with one stage above each lane, table lookup and
       update, response chain, commit sequencer
   * - top
     - ``smu_mask_table``
     - Eight table banks, bank N for lane N, and the clearing sweep
   * - top
     - ``smu_plb``
     - Four banks, slot directory and allocator, read-modify-write, read
       arbiter, read data registered at the macro
   * - top
     - ``smu_host_tx``
     - Host egress, packs tagged responses into flits
   * - top
     - ``smu_clkgen``
     - Root clock mux, phase counter, core-domain reset synchronizers
   * - lane
     - ``smu_lane_ingress``
     - Command register, dirty count and flip decision, slot allocation
   * - lane
     - ``smu_lane_cam``
     - Hazard CAM over the merge slots, compare and bypass select in one
       cycle
   * - lane
     - ``smu_lane_staging``
     - Reorder staging of home and shadow beats for each slot
   * - lane
     - ``smu_lane_merge``
     - Word-select merge datapath with codeword checkers
   * - lane
     - ``smu_lane_gearbox``
     - 2:1 gearbox between 144-bit core beats and 288-bit media flits
   * - lane
     - ``smu_lane_link``
     - Credit link framing and credit counters
   * - lane
     - ``smu_lane_rsp``
     - Read data and retire events to the top, on two ports

SRAMs, clock gates, the clock mux and the synchronizers sit behind the
wrappers ``smu_sram_*``, ``smu_clock_gate``, ``smu_divided_clock``,
``smu_clock_mux`` and ``smu_reset_sync``. The number of merge slots,
MERGE_SLOTS, is the lane's sizing parameter (8 to 24, planned 16). It is set
after the first synthesis to bring the lane nearest 24,000 cells.

Data units
~~~~~~~~~~

A codeword is one 72-bit word, a beat is two codewords (144 bits), a line
is 32 words or 16 beats, a media flit is two beats and a host flit is eight
codewords. Bit positions are in the interface specification, Data units.
Line L belongs to lane L[2:0] at table index L[9:3].

Pipelines
---------

Host ingress and the table
~~~~~~~~~~~~~~~~~~~~~~~~~~

``smu_host_rx`` parses the codeword-packed host flits on clk_host and hands
the core side one item per core cycle. An item is a header alone or one or
two data codewords of one packet. The crossbar stage of the addressed lane
looks the line up in that lane's table bank on clk_core, and ``smu_plb``
stores the WRITE data.

Table updates (mask bits and slot on a WRITE, clearing and pointer swap on
a retire) go through the bank's bit-masked write port on clk_host, so an
update can wait up to three core cycles for its host edge. Pending updates
are held in clk_core registers, and a lookup of the same line takes its
mask, slot and pointers from them. Each stage has two such registers.
A bank takes one update per clk_host cycle, that is one line
update per four core cycles for each lane.

Merge of one line
~~~~~~~~~~~~~~~~~

On COMMIT the commit sequencer sends each dirty line of the closed
transaction to its lane as a command with its table entry. The lane then:

#. takes a merge slot, counts the dirty words and decides merge or flip,
#. sends a one-flit read request for the home line, with the slot and the
   core-reset generation in its identifier,
#. issues one PLB read for each beat with a dirty word (at most eight
   outstanding),
#. stages the nine returned flits by slot, and the dirty codewords of the
   shadow beats in a queue of 16,
#. merges one beat per core cycle, checking home and shadow codewords and
   the PLB tag,
#. sends a write frame (header and eight flits) to the home pointer, or to
   the shadow pointer for a flip,
#. retires the line when its write acknowledgement arrives, and sends the
   retire event to the top.

The slot, the PLB slot and the old pointers stay allocated until the
acknowledgement. After a media reset every unacknowledged merge starts
again from its home read.

PLB read
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Place
     - Step
   * - 1
     - lane
     - Request register drives ``shd_req_*``
   * - 2
     - PLB column
     - Arbiter input register, after up to 530 um of wire
   * - 3
     - PLB bank
     - Macro clocked with the winning slot and beat
   * - 4
     - beside the macro
     - Read data register
   * - 5
     - lane
     - Input register, after one 4:1 bank select and up to 600 um

Each lane's 4:1 select by bank is placed at the edge of the PLB column on
that lane's side, and it is the only logic in the last cycle. The two banks
of the far side send their registered outputs (144 data and 18 tag bits)
across the column, and one 162-bit bus runs from each select to its lane.
Each bank's arbiter serves one lane per cycle in rotation, and each lane's
reads return in its request order.

READ to media
~~~~~~~~~~~~~

A READ that hits a merging line must reach its media link within eight core
cycles of the lane input, uncontended. Edges are counted on clk_core from
the edge that takes the command into the lane.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register loaded
   * - 1
     - Command register (``cmd_*`` taken)
   * - 2
     - CAM compare against every merge slot and bypass select
   * - 3
     - Read request header (kind, pointer, identifier)
   * - 4
     - Transmit queue entry
   * - 5
     - Gearbox core-side register, after the frame arbiter (a read waits
       only for the end of a write frame already started)
   * - 6 or 7
     - Gearbox media-side register on the next clk_media edge, which drives
       ``media_tx_*``

The worst phase gives seven cycles, one inside the requirement. The
gearbox's media-side register is the output register, and the top's south
band holds only buffers, so no further stage is allowed on this path.

The lane's line buffer holds one READ line (16 beats), and we do not make
it larger. A READ's home read therefore leaves only when no other READ
line of the lane is on its way or in the buffer, so its data always finds
room and the answers behind it on the link never wait for host egress.
The slot table keeps the lane's READs in a queue in the order they are
taken, and the READ at its head is the only one whose home read may leave.
It leaves the queue when its last beat is sent on the response port. A
media reset keeps the head, which sends its home read again. A merge
taken after a READ whose home read has not left sends its own home read
only once that READ's home read has left, because it could otherwise write
the home line before the READ reads it. Each merge slot notes, when its
command is written, the READ taken last before it if that READ's home read
is still to send; READs send their home reads in queue order, so the merge
waits for the READs ahead of it and never for a READ taken after it, and
READs that keep coming cannot hold it. Merges whose home reads have left
go on, so an acknowledged line never waits for host egress. Uncontended above means that no other READ
of the lane is ahead, which adds no register to the path, because the
head is registered on the edge that writes the slot.

Responses
~~~~~~~~~

Lane responses travel toward the centre in one chain on each side, one
crossbar stage per core cycle, and enter ``smu_host_tx`` as one bus from
each side. A stage passes its own lane's response ahead of the one arriving
from the outer side. Ready is registered in every stage, so no
combinational path spans more than one lane pitch.

The lane offers retire events on a port of its own, and they take a
14-bit chain of their own beside the response chain, so that a retire's
table write is queued as soon as the stage takes it from the lane and never
waits for host egress. A stage and its outer neighbour take turns
on that chain, and the centre takes one retire per core cycle.

Throughput
----------

The target is 0.3 merged beats per core cycle for the slowest lane, with all
eight lanes busy on hazard-free 64-byte writes. The testbench's workload
run prints ``FIGURE lane_beats_per_cycle``. A 64-byte WRITE is a header and
eight data codewords, and its line later merges as 16 beats.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Resource
     - Cost of one 64-byte WRITE line
     - Merged beats per core cycle per lane
   * - Host link, 2 codewords per core cycle
     - 9 codewords, 4.5 cycles
     - 16 / (4.5 x 8) = 0.44
   * - Core side of ingress, 1 item per core cycle
     - header item and 4 data items, 5 cycles
     - 16 / (5 x 8) = 0.40
   * - Table write port, 1 update per 4 core cycles per lane
     - WRITE and retire, 8 cycles
     - 16 / 8 = 2.0
   * - Media link, 1 flit per 2 core cycles each way
     - 10 flits each way, 20 cycles
     - 16 / 20 = 0.80
   * - Merge datapath, 1 beat per core cycle
     - 16 cycles
     - 1.0

The core side of ingress sets the rate at 0.40. A COMMIT header costs one
more item for each transaction, so eight lines per transaction give
16 x 8 / (41 x 8) = 0.39 at the ingress. One commit is in flight at a time,
which this budget does not count, and a transaction's merges start only
once the previous commit has been answered. With the back end at 16
clk_media cycles, eight lines per transaction therefore give about 0.12.
A line of w dirty words costs 1 + w/2 items at the ingress. In the design
ten contiguous dirty words give 0.281 (32 lines a transaction, back end at
16 clk_media cycles), below the target.

On the media link a merge sends a read request flit and a nine-flit write
frame, and receives nine read flits and a one-flit acknowledgement. At 0.40
a lane's link is busy half the time in each direction.

A lane at 0.40 retires a line every 40 core cycles. With its 8 merge slots it
keeps that rate while a merge takes less than 8 x 40 = 320 core cycles from
its command to its acknowledgement, which bounds the back end's read and
persist latency for full throughput.

PLB budget
~~~~~~~~~~

The four single-port banks give four accesses per core cycle for the block.
A line costs one write per stored beat, one read and one write more for
each beat filled by two WRITEs, and one shadow read per beat with a dirty
word. At the ingress rate of one line per five core cycles:

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Word pattern of each WRITE
     - Accesses per line
     - Bank load
   * - 8 contiguous words (4 beats)
     - 8
     - 1.6 per cycle, spread over all four banks, 40%
   * - words 0, 4, ... 28 (8 beats)
     - 16
     - 3.2 per cycle. The even beats of a line fall twice in each bank,
       so each bank sees 0.8 per cycle.
   * - same, with bank = b mod 4
     - 16
     - banks 0 and 2 only, 1.6 per cycle each, which caps the lane at
       0.25. This is why the mapping below adds the slot and b/4.

The crossbar sends the PLB one write per core cycle. When both words of an
item close beats of their own in a fresh slot, and the two beats lie in
different banks, that write carries both beats and the two banks are
written in the same cycle, so the strided pattern above keeps one item per
core cycle. An item whose two beats share a bank, or whose first word
completes a beat begun by the item before, takes one cycle per beat.

The shadow reads of a commit come while the crossbar writes the next
transaction, and with all eight lanes merging the banks are then nearly
always busy, so a read can wait some 25 core cycles for its bank. A lane
therefore sends a line's reads as soon as its staging queue has room for
their dirty codewords. The queue holds 16 codewords rather than eight
beats, so the reads of any line of eight dirty words run a whole line
ahead of its merge, whether the words fill four beats or eight. With eight
whole beats staged a strided line was only its own length ahead, and its
merges stalled on late reads.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 14 22 18

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Clocks
     - Place
   * - Mask table bank
     - fakeregfile_128x64
     - 8
     - 8.36 x 33.6
     - write clk_host (bit mask), read clk_core
     - above its lane, beside its crossbar stage
   * - PLB data
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - clk_core
     - PLB column, centre of the strip
   * - PLB check and tag
     - fakeram7_256x34
     - 4
     - 8.93 x 42.0
     - clk_core
     - beside its data macro

A table entry holds the dirty mask [31:0], the PLB slot [37:32], the home
pointer [50:38] and the shadow pointer [63:51]. A PLB entry is one beat.
The data macro holds its 128 data bits. The 34-bit macro holds the 16 check
bits and an 18-bit tag {epoch, line, beat} that the lane compares on every
shadow read.

Beat b of slot s is stored in bank (s + b + b/4) mod 4 at address 4s + b/4
(integer division). The four beats of a slot in one bank take the four
addresses 4s to 4s + 3, so 64 slots fill the 256 rows. Slot 0 keeps beats
0, 7, 10 and 13 in bank 0, and beats 0, 4, 8 and 12 in banks 0, 1, 2 and 3.
A strided word pattern therefore uses all four banks within one line, and
moves to the next bank with each new slot.

Banks 2 and 3 store a beat with its two codewords exchanged: the codeword
of the beat's upper half in the macros' lower half, and the other way
round. A strided 64-byte WRITE gives words of the same half in beats b and
b + 2, which lie two banks apart, so one of the two stores exchanged and
one 144-bit bus carries both codewords in the order that each bank stores
them; the PLB writes such a pair in one cycle. Every bank's data pins take
the write engine's data as it is. The engine turns the data once, when it
takes a beat for an exchanged bank, and the read side turns it back by
wiring.

Every macro is placed R0 or MY, because a FinFET macro cannot be turned by
90 degrees. Its pins are on one long edge (M4, the west edge in R0), which
faces the logic that reads it. The macros have only typical timing views, so every figure below
that uses them is an estimate with the 10% derate applied.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 34 14 28

   * - Clock
     - Period
     - Made by
     - SDC edges
     - Drives
   * - clk_core
     - 1.0 ns
     - port, mid-north, through the root mux
     -
     - merge datapath, crossbar, PLB, table reads
   * - clk_media
     - 2.0 ns
     - a clock gate at each lane's clock entry
     - ``-edges {1 2 5}``
     - media links, gearbox media side
   * - clk_host
     - 4.0 ns
     - clock gates at the host logic and at each table bank
     - ``-edges {1 2 9}``
     - host ingress and egress, table writes
   * - clk_scan
     - 10 ns
     - test port, through the root mux
     -
     - every register, shift mode only

The divided clocks are gated copies of clk_core
(``smu_divided_clock``), high for half a core period on every second or
fourth core edge. The SDC creates them as generated clocks on the gate
outputs with the edges above. They share the core trunk up to the gate, and
the core branch beside each gate has a buffer of the gate's delay. Every
crossing between the three is synchronous and timed edge to edge, with no
exception, so a core-to-host path is a one-cycle path to the next host edge.

The PLB and table macros hang on the register tree of their clock, not on a
separate macro tree, so each macro and its read register see the same
arrival.

Divider phase
~~~~~~~~~~~~~

The 2-bit phase counter in ``smu_clkgen`` has no reset, so the divided
clocks keep running through every reset. It is loaded with 2 on the core
edge after a block reset (all three resets asserted) is seen to release.
Each gate's enable then passes the counter's enable register and the gate's
own enable register, so clk_media and clk_host first rise together on the
fourth core edge after the load.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - clk_core edge
     - Counter after it
     - clk_media
     - clk_host
     - Note
   * - E1
     - 2
     - old phase
     - old phase
     - load
   * - E2
     - 3
     - old phase
     - old phase
     -
   * - E3
     - 0
     - old phase
     - old phase
     - last edge of the old phase
   * - E4
     - 1
     - no rise
     - no rise
     -
   * - E5
     - 2
     - rise
     - rise
     - aligned
   * - E7
     - 0
     - rise
     -
     -
   * - E9
     - 2
     - rise
     - rise
     -

From E5 on, clk_media rises where the counter becomes 0 or 2 and clk_host
where it becomes 2, so every clk_host rise is a clk_media rise. E1 is the
fifth clk_core edge after the first of the three resets is released (two
synchronizer stages, two clocked stages, the release detector). One
clk_host period across the step can be 2 or 3 ns and one clk_media period
3 ns. Both fall while the host and media synchronous registers are still in
reset, because their synchronizers release at least four of their own
edges after the raw reset. For this reason the table write enables and
every host-side control register have a reset.

``host_phase`` and each ``mediaN_phase`` toggle on every rise of their clock
and are held low while their own domain is in reset.

Resets
~~~~~~

The three resets are asserted asynchronously and released through
``smu_reset_sync`` in each domain that needs them, at each level. Its first
two stages use the kit's flop with asynchronous clear and stay out of the
scan chains. Its asynchronous output is asserted at once and only forces
low the ready, valid and credit outputs of an interface whose far end
restarts with the same reset. Its first clocked stage holds host_in_ready
low from the first clk_host edge of a core reset, because the host framing
runs through a core reset. In each lane the same stage clears the registers
that drive cmd_ready, rsp_valid and shd_req_valid, one edge before the rest
of the lane resets, so that these outputs stay register outputs and are low
by the edge at which the lane's registers take the reset. Its synchronous
output passes two more clocked stages, and every other register resets
synchronously from it, because no ASAP7 scan flop has an asynchronous
reset. A write under way at assertion is therefore completed or not
started.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Reset
     - Seen on
     - Where
     - Used for
   * - rst_core_n
     - clk_core
     - top, each lane
     - core registers, host_in_ready (through the core side), cmd and rsp
       handshakes
   * - rst_core_n
     - clk_media
     - each lane
     - generation counter, stale answer count, abort of a cut write frame
   * - rst_media_n
     - clk_media
     - each lane
     - link framing and credits, mediaN_tx_valid, mediaN_rx_credit
   * - rst_media_n
     - clk_core
     - each lane, ``smu_clkgen``
     - restart of unacknowledged merges, block release
   * - rst_host_n
     - clk_host
     - top
     - host framing and egress, host_in_ready, host_out_valid
   * - rst_host_n
     - clk_core
     - ``smu_clkgen``
     - block release

The longest chain that a reset must cover is the host synchronizer. Its
synchronous output is asserted on the second clk_host edge after the raw
reset, and the host registers take it on the third, 12 ns at most. A block
reset also needs the three core-side copies asserted together, which takes
three core edges after the last one is asserted. The interface
specification's minimum length (Resets) leaves more than three times this.

Modes
~~~~~

``func`` has scan_mode and scan_en low. ``shift`` has both high. The root
mux then selects clk_scan, every clock gate is forced open (the dividers
are bypassed), and the synchronizer outputs are held inactive. Scan outputs
are gated by scan_mode, so they are constant in func. There are 40 chains,
four in each lane and eight in the top. A lane has no clk_scan pin. In
shift both its clock pins carry clk_scan, and its shift SDC creates
clk_scan on both.

Scan
~~~~

The chains are stitched by location after the first global placement, four
in each lane and eight in the top, 40 in all. Each chain starts at a
scan_in port and ends at a scan_out port. They shift on clk_scan (10 ns)
with scan_mode and scan_en high. At a chain head the shift clock arrives
late against the port, so the hold repair puts delay cells between the
scan_in port and the first scan flop (two cells, about 190 ps at SS, on the
chains into the lanes).

In func scan_en is held low, so no scan flop takes its scan input and a
path from a scan_in port ends at a mux input that is never selected.
Timed against clk_core with the 500 ps input budget of a core port, those
paths missed setup by up to 25.5 ps at 7 endpoints (top sign-off run 4),
all through the shift hold cells. We remove the setup check of every path
from a scan_in port in func (``set_false_path -setup`` in the top's
functional SDC) and keep its hold check. Flat timing reads the same SDC,
so the exception applies there too. The other choice was a retiming flop
on the falling edge of the shift clock at each chain head, inserted by the
scan stage, which would need no delay cells for shift hold. It adds a cell
and a falling-edge flop to every chain and changes the scan stage, and it
would still leave a functional timing check on a path that has no
function, so it was not taken.

The exception rests on two checks:

- the final routed netlist of each level, with scan_en and scan_mode held
  at 0, is proved equal to the RTL, whose scan inputs go nowhere (``make
  lane-equivalence-final`` and ``make top-equivalence-final``);
- a bench run on the final netlists with scan_in random in every core
  cycle matches the reference model (``make check-scan-noise``).

Floorplan
---------

Die and lane size
~~~~~~~~~~~~~~~~~

We size the lane from its cell count and derive the die from the 6:1
outline. These are estimates, replaced after the first synthesis.

* Lane cells, taking a third as scan flops: 8,000 x 0.36 + 16,000 x 0.09 =
  4,320 um2. At 58% utilization the lane needs 7,450 um2.
* Die height H = 95 um of top strip + lane height + 2 um of south band, and
  width W = 6H. Eight lanes and seven 12 um channels share W.
* H = 164 um gives W = 984 um and, with 5 um at each end, lanes of
  111.25 x 67 um (7,454 um2) and nothing spare.
* We take H = 165 um and W = 990 um. Lanes are 111 x 68 um (7,548 um2), and
  9 um is left at each end.

The sketch is not to scale.

::

    y (um)  x = 0                        495                           990
     165   +------------------------------------------------------------+
           |       host band, north pins centred on clk_core             |
           |  crossbar stages,     +------------+     crossbar stages,   |
           |  table banks 0 to 3   | PLB column |     table banks 4 to 7 |
      70   +--+------+--+------+---+--+------+--+---+------+--+------+--+
           |  |lane 0|  |lane 1| ... |lane 3|  |lane 4| ... |lane 7|  |
       2   +--+------+--+------+-----+------+--+------+-----+------+--+
       0       south band: port buffers, mediaN pins beneath lane N

Lane N starts at x = 9 + 123N um and y = 2 um. The centre line x = 495 um
falls in the middle of the channel between lanes 3 and 4.

Floorplan as built
~~~~~~~~~~~~~~~~~~

The first synthesis replaced the estimates. With ``MERGE_SLOTS`` = 8 the
lane has 34,810 cells (9,888 registers, 5,232 um2), and at 58% its core is
124.902 x 82.350 um inside a die of 127.062 x 84.510 um.
flow/top/floorplan.tcl derives the top from the lane's abstract:

* The lane pitch is the lane width plus the largest channel up to 12 um that
  keeps every lane on whole sites (0.054 um) and M5 tracks (0.048 um), so
  floor((127.062 + 12) / 0.432) x 0.432 = 138.672 um and each channel is
  11.610 um.
* The die is 7 x 138.672 + 127.062 = 1097.766 um wide, with lanes 0 and 7
  on the west and east edges. Its height is the width over six, rounded down
  to whole rows inside the 1.08 um row margins: 182.790 um (6.006:1).
* The lanes stand on a 4.05 um media band above the south edge, so the
  strip above them is 94.23 um high. The PLB column spans x = 487.7 to
  610.4 um, with 17.28 um channels between the SRAMs whose pins face each
  other, and the host band above it is 9.13 um. With 12.96 um channels, as
  on the frozen RTL, the mended RTL's route failed on M6 over the data
  SRAMs' pin edges (top route record 11).
* Every SRAM stands east of its grid position by less than one M5 pitch
  (0.048 um), so that the nearest M5 track lies 0.004 um outside its pin
  edge. With a track through the pins, the router put its vias on the pins
  and their M4 ends onto the macro's supply strips (about 290 violations at
  each R0 mask-table bank, top route record 3).

Host ingress pins end just west of the column and host egress pins start
just east of it, with clk_core on the centre line. With both centred over
the column, the global route overflowed by 11,906 tracks, almost all in the
column. Beside it, the overflow fell to a few hundred tracks (the top's
placement records in runs/).

Outline of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gates the lane's registers' clocks (Release 1.2 below), which
takes the feedback multiplexers of the gated registers out of the lane. By
the rules above, the gated netlist (20,079 cells, 4,827.7 um2 of cells at
the floorplan) gives a lane core of 116.748 x 71.550 um inside a die of
118.962 x 73.710 um, and a top of 1035.234 x 172.530 um with 11.934 um
channels. The strip is 94.770 um high and holds the PLB column at x =
460.5 to 574.6 um.

That outline does not route: the top's detailed route stopped at 511
violations in the PLB column with the top ungated, and at more with its
own clock gates (runs/top_route_9.rst). Release 1.2 therefore keeps
release 1.1's lane core, 2,313 sites by 305 rows (``lane_core_sites`` and
``lane_core_rows`` in flow/lane/settings.tcl), and with it the top's
outline above. The gated lane fills 47.0% of that core at the floorplan
(4,835.6 um2 of cells), against the 58% by which the outline was derived.

Top cells by unit
~~~~~~~~~~~~~~~~~

The flat synthesis of the top has 67,711 standard cells besides its 16
SRAMs and eight lanes, and 15,346 of them are registers. Registers keep
their hierarchical names in that netlist and combinational cells do not,
so we synthesize every unit alone with the top's libraries, dont-use list
and clocks (``make unit-cells``, reports in build/units). Each crossbar
stage is synthesized with its own LANE. The top's own logic is the top
with every unit as a black box, so no cell is counted twice.

.. list-table::
   :header-rows: 1
   :widths: 30 30 13 13 14

   * - Unit
     - Instance
     - Registers
     - Other cells
     - Cells
   * - Host ingress
     - ``u_host_rx``
     - 3,260
     - 9,496
     - 12,756
   * - Host egress
     - ``u_host_tx``
     - 2,363
     - 6,831
     - 9,194
   * - Crossbar stage, each
     - ``u_xbar.g_stage[N].u_stage``
     - 621
     - 2,171 to 2,184
     - 2,792 to 2,805
   * - Crossbar stages, all eight
     -
     - 4,968
     - 17,417
     - 22,385
   * - Crossbar without its stages
     - ``u_xbar``
     - 1,666
     - 5,938
     - 7,604
   * - Mask table
     - ``u_mask_table``
     - 10
     - 1,122
     - 1,132
   * - PLB
     - ``u_plb``
     - 2,884
     - 13,761
     - 16,645
   * - Configuration
     - ``u_cfg``
     - 103
     - 454
     - 557
   * - Clock generation
     - ``u_clkgen`` and 17 clock gates (``u_host_clock``,
       ``g_lane_clock[N]``)
     - 34
     - 55
     - 89
   * - Top's own logic (threshold copies, host-side reset synchronizers,
       host phase)
     - ``smu_top``
     - 58
     - 71
     - 129
   * - Sum of the units
     -
     - 15,346
     - 55,145
     - 70,491
   * - Flat synthesis
     -
     - 15,346
     - 52,365
     - 67,711

Per-unit synthesis is not the flat netlist. The registers agree unit by
unit with the register names of the flat netlist, but the units'
combinational cells add up to 2,780 more than the flat count, so their sum
is 4.1% above it. A unit alone inverts the register outputs that leave it,
buffers its ports and ties its constant outputs, and the flat run removes
logic across unit boundaries, such as the chain inputs that are tied off at
the two edge stages. A unit's ports carry no input or output delay, so its
port paths are built for area.

The top is about five times its first estimate of 14,000 cells because
its datapaths are wide and repeated for each lane. The eight crossbar
stages take 22,385 cells, a third of the top, and most of each stage's 621
registers are the two-entry skid buffer of the 149-bit response chain and
the retire chain beside it. The PLB takes 16,645 cells: its 64-slot
directory (1,109 registers, with a 10-bit owner compare in every slot and a
pin count), eight read queues of eight entries, the 648 read data registers
at the banks, the eight 162-bit bank selects and the write engine. The 576-bit host flits take 21,950 cells in ingress and egress
together, with a five-flit row buffer (2,880 registers) and its codeword
select in ingress, and a two-row codeword queue with 576-bit skid and
output registers (2,304 registers) in egress.

Placement
~~~~~~~~~

* Lanes 0 to 3 are placed R0 and lanes 4 to 7 MY, so the floorplan is
  symmetric about the centre and every pin window is at its lane's outer
  end, clear of the PLB column.
* The strip is 95 um high because the PLB data macro is 84 um high. A 2 um
  halo below it and a host band of about 9 um above make up the rest. The
  top's own 65,000 cells (Top cells by unit) take about 12,700 um2 after
  placement (route run 26), so they do not set the height, and the spare
  area carries the wide buses and their repeaters.
* The PLB column is about 120 um wide (11,400 um2). The eight macros take
  102.6 um, and the rest is pin-edge space for the read registers and the
  hold buffers on the macro inputs. Each check macro is half the data
  macro's height, and the 42 um beside it holds the bank's arbiter,
  read-modify-write and slot directory.
* Each table bank sits in the strip above its lane's pin window, with its
  pin edge facing the lane's crossbar stage.
* Channels carry no signal. They hold the lanes' 2 um halos and a placement
  blockage, because rows narrower than 14 um beside a block get no tap
  cells. Their width is what the outline leaves: (990 - 8 x 111 - 2 x 9) / 7
  = 12 um.
* Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
  only.

Pin windows
~~~~~~~~~~~

Pins on a north or south edge are on M5, whose tracks are vertical at a
48 nm pitch. Pins stand on M5 tracks and never closer than the next track
(48 nm). Where a window has room we leave one free track between pins
(96 nm), which every pin of the lane's north window and every host port
has. The free track is not needed for access, as the top's release run
shows (below).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Lane top-facing group, as built
     - Pins
     - Order in the window, from its outer end
   * - ``cmd_*``
     - 90
     - first, at x = 8.5 um (lanes 0 to 3)
   * - ``shd_*``
     - 174
     -
   * - ``rsp_*``
     - 213
     -
   * - ``cfg_*``
     - 6
     -
   * - ``scan_*``
     - 10
     -
   * - clk_core, clk_media
     - 2
     -
   * - rst_core_n, rst_media_n
     - 2
     - last, at x = 56.1 um
   * - Total
     - 497
     - 497 x 0.096 um = 47.7 um, x = 8.5 to 56.1 um

The order is the order of the interfaces in the lane's port list, which the
floorplan script places from the outer end of the north edge (flow/lane/
settings.tcl, top_facing_pins). The first plan had ``shd_*`` at the inner
end, nearest the PLB column, and the test and clock pins outermost. We kept
the built order because the top closed on it: ``shd_*`` and ``rsp_*`` sit
in the middle of the window, whose inner end is 1.3 um from the lane's
mask-table bank, and both meet their port budgets (Timing) with the top's
setup slack positive at SS. Lanes 4 to 7 are mirrored, which puts their
window at the east end of the north edge.

The lane's 583 media pins take three M5 tracks each (0.144 um), 84 um
centred on its south edge above the top's port buffers. The top's 1,244
north pins (host ports, host_phase, clocks, resets and scan) take 119 um at
two tracks, centred on clk_core at mid-north. The top's mediaN ports are on
the south edge directly beneath lane N's media pins. The east and west
edges have no pins.

At the top, the scan ports of lanes 3 and 4 (scan_in and scan_out [19:12])
sit on the free tracks between host_in_data[137:122] and
host_out_data[446:431], so those 48 pins have a neighbour on the next
track. We kept them there rather than reopen the top's closure, and state
the rule from what the route did at them (scripts/pin_access.py on the
final DEF of release runs 3 and 4, which are the same). The route reaches
every one of the 48 on M5 and leaves it as the other host pins are left.
Within 0.5 um of the pin, 24 stay on M5, 21 have dropped to M4 or below, 2
have risen to M6 and 1 does both, against 556, 562, 37 and 2 of the 1,157
host pins with a free track. Sign-off's routing check finds no violation
and no short on the die, and its DRC passes. Pins on adjacent tracks are
therefore allowed at the top's north edge, and any new pin should still
take a free track where there is room.

Wires across the PLB column
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the column only M6 and the host band carry horizontal wires, about
1,480 M6 tracks plus the band's. Commands leave the centre outward and
responses and PLB requests end at it, so only bank outputs cross: the two
banks of each side reach the selects of the other, 4 x 162 = 648 wires,
about 700 with control. This is an estimate for the first global route.

Power
-----

Each lane has M1 rails doubled on M2, M5 and M6 straps and its supply pins
on M6. The M2 copy is there because the stacked vias from bare M1 rails to
M5 broke the via spacing rule V1.S.3. The top
has rails in its rows, M5 and M6 straps in the strip, and a grid on M7, M8
and M9 over the whole die that reaches the lanes' M6 pins and, through M5
straps, the macros' M4 pins. The supplies are fed at bumps, modelled as
source points on the M9 straps under each bump pad, with each rail's pads
40 um apart or less over the PLB column, where the straps are widened.

Over each SRAM a macro grid replaces the strip's M6 and the die's M7
straps (flow/top/pdn.tcl). Its M6 straps are one pair every 21.6 um, so
that the nets which cross the PLB column keep their M6 tracks (one pair
every 10.8 or 5.4 um routed with 563 and 3,347 violations, top route
record 4); they start 10 um above the macro's lower edge, so that no M5
strap runs more than about 11 um to one. Its M7 straps, both rails 5.4 um
apart from 1.0 um inside the macro's edge, give every SRAM both rails'
M6-M7 vias: with the die's M7 alone, a macro 8.4 or 8.9 um wide could fall
between two straps of one rail, and six SRAMs had a rail with no M6-M7 via
(IR drop of 39.1% in sign-off run 3).

Power grid
~~~~~~~~~~

We traced the supply current of the worst SRAMs through the grid from the
sign-off ir report of top sign-off run 4 (route run 26), which lists the
current of every grid resistor. From the macro's M4 pin we followed the
resistor with the largest current up to M6, and took each segment's
resistance from the technology LEF (sheet resistance of 0.487, 0.463 and
0.38 ohm a square on M4, M5 and M6, 11.8 ohm for each V4 and V5 cut) and
the wire's width and length. The segments below M6 hold nearly all of the
drop. Their sum (55.5 mV at the bank, 41.0 mV at the check SRAM) is a
little more than the drop that the report gives at the macro (53.0 and
36.4 mV), because the solver spreads the macro's current over all of its
pin nodes rather than the one taken here, so the split is good to about
10% and the part above M7 is a few millivolts at most.

Mask-table bank 7 (128x64 register file, 6.5 mW at sign-off), VDD:

.. list-table::
   :header-rows: 1
   :widths: 28 32 12 12 16

   * - Segment
     - Geometry
     - Current
     - Drop
     - Share of 53.0 mV
   * - M4 pin to the M5 strap
     - 0.87 um of 0.096 um, 4.4 ohm
     - 1.48 mA
     - 6.6 mV
     - 12%
   * - V4
     - 2 cuts, 5.9 ohm
     - 1.48 mA
     - 8.7 mV
     - 16%
   * - M5 strap to the M6 strap
     - 2.67 um of 0.12 um, 10.3 ohm
     - 2.5 to 2.9 mA
     - 28.5 mV
     - 54%
   * - V5
     - 2 cuts, 5.9 ohm
     - 1.98 mA
     - 11.7 mV
     - 22%
   * - M6, V6, M7, M8, M9 and bump
     - rest of the path
     - below 1.5 mA
     - under 1 mV
     -

Check SRAM of PLB bank 3 (256x34, 4.8 mW), VDD:

.. list-table::
   :header-rows: 1
   :widths: 28 32 12 12 16

   * - Segment
     - Geometry
     - Current
     - Drop
     - Share of 36.4 mV
   * - M4 pin to the M5 strap
     - 0.29 um of 0.096 um, 1.5 ohm
     - 1.09 mA
     - 1.6 mV
     - 4%
   * - V4
     - 2 cuts, 5.9 ohm
     - 1.09 mA
     - 6.4 mV
     - 18%
   * - V5
     - 2 cuts, 5.9 ohm
     - 3.6 mA
     - 21.3 mV
     - 58%
   * - M6 strap to the SRAM's M7 strap
     - 2.2 um of 0.288 um, 2.9 ohm
     - 3.6 mA
     - 10.6 mV
     - 29%
   * - V6, M7 and above
     - rest of the path
     -
     - about 1 mV
     -

The cause is the same at both. The strip's 0.12 um M5 straps, one of each
rail every 5.4 um, cross a macro once or twice, so a bank's 9 mA enter M5
through one column of V4 cuts, and the macro grid's M6 straps, one pair
every 21.6 um, leave two M5-M6 crossings of each rail for the whole macro.
Every milliampere then runs along thin M5 and through two V5 cuts. The
grid beside the banks and at the top of the check stacks (2.95% and 3.7%)
sits on the same M5 straps, which carry the macro's current past the
rows in its halo to the nearest M6 strap, so it is the same segment and
not M7, M8 or the bump pitch.

The fix is a macro grid for each kind of macro, built from the M4 pins up:

- M5 straps of the macro's own, 0.312 um wide and one pair every 2.7 um,
  since the SRAMs block only M1 to M4 (three of each rail over a bank,
  six V4 cuts for each M4 pin of a rail in place of two);
- over a mask-table bank, which stands above its lane where no column bus
  crosses, M6 straps at the strip's 5.4 um pitch, and two M7 straps of
  each rail, so that no M5 segment runs more than 2.7 um to its M6 and no
  M6 segment more than 2.7 um to its M7;
- over the PLB SRAMs the M6 straps stay at one pair every 21.6 um, for the
  nets that cross the column, and the wider M5 and its more numerous M5-M6
  crossings carry the current to them; a check SRAM, which has only two
  M6 crossings of each rail, carries two M7 straps of each rail;
- M8 straps every 5.4 um for each rail in place of 20 um, 1.1 um apart,
  since M8 carries no signal, so that no M7 strap runs more than 2.7 um to
  its M8.

With the first form of this grid (M8 every 10 um and one M7 strap of each
rail over a check SRAM, route run 31) the worst drop fell from 7.57% and
7.46% to 2.47% (VDD, check SRAMs) and 2.84% (VSS, upper check SRAMs); the
banks fell to 1.95% and 1.30%. With the grid as listed (route run 33) the
top reads 1.67% (VDD, data SRAMs) and 1.29% (VSS, cells), and the sum with
the lane's 0.293% is 1.96% against 3% (top route record 5).

The 3% static drop is shared between the levels because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part
     - Share
     - At 0.7 V
   * - Inside a lane, from its M6 pins
     - 0.5%
     - 3.5 mV
   * - Top, from the bumps to the lane pins
     - 2.5%
     - 17.5 mV
   * - Sum
     - 3.0%
     - 21 mV

For the analysis the SRAMs draw 6 mW for each 256x128, 3 mW for each 128x64
and 2 mW for each 256x34. The PLB column then draws 4 x 6 + 4 x 2 = 32 mW in
11,400 um2, 2.8 W/mm2, or 46 mA at 0.7 V. The table banks add 3 mW above
each lane. A drop of 1.3% has been seen on this kit at 1.6 W/mm2 with source
points on the straps under a 16 um pad and each rail's bumps 50 um apart.
Scaled by power density (x 1.75) and by the square of the pitch (x 0.64),
that gives about 1.5% over the PLB column, an estimate inside the top's
2.5%. Logic power is taken from the workload at sign-off and is not
estimated here.

Timing budgets
--------------

Gate and wire figures
~~~~~~~~~~~~~~~~~~~~~

We took these from the kit's slow-corner Liberty (0.63 V, 100 C) and its
per-layer RC, on a hand-built path in the static timer. They are estimates
for planning.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - SS figure
   * - Register clock to output (DFFHQNx2, RVT)
     - 83 ps
   * - Register setup
     - 15 to 25 ps
   * - One gate level (AO22 or OR2, RVT, light load)
     - about 45 ps
   * - 4:1 select (AO22 and OR2)
     - 85 ps
   * - M4 with LVT BUFx12f repeaters every 100 um
     - 0.53 ns/mm
   * - M6 with LVT BUFx12f repeaters every 150 um
     - 0.39 ns/mm
   * - M7 with LVT BUFx12f repeaters every 190 um
     - 0.36 ns/mm
   * - PLB or table macro read, typical view plus 10%
     - 240 ps
   * - Register clock to output at FF
     - 36 ps

One-cycle budgets
~~~~~~~~~~~~~~~~~

A core cycle leaves 1000 - 30 (setup uncertainty) - 100 (skew limit) =
870 ps for the data path, which is derated by 5% for OCV.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Path
     - Delays (ps)
     - With 5%
     - Margin
   * - PLB read data, bank register to lane 0 input register, 600 um
       (540 on M6, 60 on M4)
     - 83 + 85 select + 250 wire + 20 setup = 438
     - 460
     - 410
   * - Same, all on M4
     - 83 + 85 + 320 + 20 = 508
     - 533
     - 337
   * - Response chain, one crossbar stage to the next, 123 um on M6
     - 83 + 41 wire + 20 setup = 144, plus the stage's logic
     - 151
     - 685 ps of logic, about 15 levels
   * - Command broadcast, centre to lane 0's stage, 450 um on M6
     - 83 + 176 + 20 = 279
     - 293
     - 577 for steering logic
   * - Lane request to the arbiter register, 530 um on M6
     - 83 + 207 + 20 = 310
     - 326
     - 544
   * - CAM compare (10-bit line, 3 levels) and 16-way select (4 levels)
     - 83 + 135 + 180 + 20 wire + 20 = 438
     - 460
     - 410, about 365 at 24 slots
   * - PLB macro read to its register
     - 240 + 10 wire + 20 = 270
     -
     - 600

Crossings are one core cycle in both directions, because every divided edge
is a core edge. Their hold check is on the same edge. At FF a register's
36 ps output delay covers 8 ps of hold uncertainty, the flop's 6 ps hold
and about 22 ps of skew, so crossings with more skew get hold buffers in
the flow. We plan core and divided clocks within 30 ps at the crossing
flops.

The logic depth rule follows from the stage row: about 15 gate levels
between registers at SS, fewer where a path also crosses the strip.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Sign-off measures each level alone, so the 590 ps limit for clk_core is
split at the lane's clock pins. The lane's share is its measured mean of
145 ps (lane sign-off) plus a margin of 25 ps, 170 ps in all. The margin
covers the lane's own skew of 10.9 ps and leaves about 14 ps for a later
build of the lane. The top keeps the rest, 420 ps from the clk_core port to
the lanes' clk_core and clk_media pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment, SS
     - First budget
     - Split
     - Measured
   * - Top, port to lane clock pins
     - 330 ps
     - 420 ps
     - 418.9 ps latest, 409.3 ps mean
   * - Lane, pin to registers
     - 260 ps
     - 170 ps
     - 145 ps mean
   * - Total at the lane registers
     - 590 ps
     - 590 ps
     - 564 ps flat

The top's share is measured on the routed top database of release run 3
(route run 42) with sign-off's parasitics, in the functional mode (``make
check-clock-share``). A pin's arrival is the mean of its early and late
arrival from the clk_core port, as in the flat clock check.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Lane pins
     - Corner
     - Mean
     - Earliest
     - Latest
   * - clk_core
     - SS
     - 409.3 ps
     - 398.5 ps
     - 418.9 ps
   * - clk_media
     - SS
     - 402.4 ps
     - 391.5 ps
     - 412.0 ps
   * - clk_core
     - FF
     - 274.9 ps
     - 265.7 ps
     - 283.4 ps
   * - clk_media
     - FF
     - 271.2 ps
     - 261.9 ps
     - 279.8 ps

The lane trunk's buffers stand on the first row above the lanes whose M6
is free of supply straps along the whole trunk (91.53 um), since each
mask-table bank has M6 straps of its own 2.7 um below the core's. The
trunk's arms and pair nets are routed first, on M6 and M7, because the wires
to the banks' and lanes' pins fill M6 there. Before this (route run 38) the
arm to lanes 2 and 3 went round them on M7 and lane 2's clk_core pin came
at 430.4 ps. Routing the whole trunk first moved the nets round the PLB
column instead, whose slew the ECO could then not repair within setup
(route run 41). The latest pin now meets the share by 1.1 ps, at lane 2,
and lanes 0 to 3 arrive within 5 ps of each other. The arm to lanes 0 and 1
still steps round bank 1's pin field (79 um of M7), which is where a next
build of the top would gain. The root net of the top's register tree, which
crosses the column from the root buffer to the tree's two halves, is routed
among the signal nets. On the mended RTL its west arm went round the column
and reached 720 ps of slew, and routing it first on M6 and M7 made the
routed timing worse, not better (top route record 11).

Clock cells of the top are LVT, but for 19 cells in SLVT: clk_core's port
buffer, the root mux and the trunk's root buffer, which every register
shares, and each lane's clock entry, its clk_media gate and the clk_core
buffer of equal delay. With all of them LVT the mended RTL's top reached the
lanes' latest registers 598 ps after the port and the lanes' pins 442 ps
after it at SS. The 19 cells bring the lanes' pins about 30 ps earlier, and
the branch balance below the trunk keeps the register tree and the host
branch level with the lanes. The lane trunk's repeaters and pair buffers stay
LVT: in SLVT too, the lanes' clock came 63 ps earlier at SS but only 19 ps
at FF, against the LVT register tree, and the fast corner's hold repair then
cost the PLB's paths to the lanes their setup (top route record 15).

The top's own registers are balanced to the same 590 ps, within 50 ps, so
that flat skew stays under the 100 ps limit. Inside a lane the clk_media
tree has fewer sinks than the clk_core tree, and the lane's clock tree
must pad it to clk_core's latency within 30 ps at SS and FF. Matching at the
lane pins alone does not give that. The divided clocks' limit of 710 ps
does not bind, because the 100 ps crossing skew limit holds them within
690 ps wherever they meet clk_core.

Routed ECO
~~~~~~~~~~

The top's ECO stage edits the routed database after the fast-corner hold
repair (``flow/top/eco.tcl``), before the routing ECO clears what is left:

- Clock leaves. The specification holds register clock pins to 60 ps of
  slew at the typical corner, which the tree builder does not aim at. Every
  leaf driver with a register clock pin over 57 ps at TT, on exact
  extraction, takes the next clock buffer up. On route run 37 that was nine
  BUFx6f leaves of 1 to 21 registers, each now a BUFx8; no other cell of the
  tree changes. A wider leaf keeps its place where the sites it newly
  covers are free, or slides along its row to the nearest free stretch
  within 10 um, so no neighbour moves and only the leaf's own two nets are
  routed again. A leaf that finds no room keeps its size. In the bank
  channels, where M6 is full, nets taken off and routed again by the
  dozen did not close (top route record 12), so neither this edit nor the
  routing ECO after it takes the wires off any other net. Where violations
  remain, the router is called again on its own wires while their count
  falls.
- clk_scan gets a port buffer beside its pin, as clk_core has, since every
  port that switches drives a buffer. Both clocks pass the same root mux, so
  the buffer moves every shift-mode register and the virtual clocks that
  follow the tree alike.
- Slew and load limits are repaired once more on exact extraction of every
  net. The route stage's repair prices only the nets that can decide timing
  exactly and read the nets laid round the PLB column within the limit; a
  full extraction of the same layout put 58 pins over it at SS. This repair
  also aims at 10 ps of setup in hand, since sign-off's extraction has read
  up to 7.3 ps less than the flow's. The nets of the west bank channel are
  kept out of it, since their reroutes broke the channel's route. The
  channel's nets that are still over the slew limit afterwards are then
  freed alone, with the rest of the channel kept, and the repair runs once
  more; on the build of top route record 15 this took the pins over a limit
  at SS from 116 to 1 with no routing violation. Drivers of nets still over
  the limit then take the SLVT flavor of their cell, which changes no wire.

A last stage before the final one puts hold cells from sign-off's
parasitics (``flow/signoff_hold.tcl``). Sign-off extracts the routed top
with its own via resistances and reads the lane trunk later at FF than the
flow does, so paths into the lanes' command inputs and the mask-table banks
that meet hold in the flow can miss it there. ``make LEVEL=smu_top
signoff-hold-list`` reads the ECO's database with the fast-corner SPEF of a
sign-off run of the same layout and writes, for every endpoint under 5 ps
of hold in either mode, one HB1xp67 for each 10 ps it lacks
(``flow/top/signoff_hold_cells.tcl``, a generated file). The stage puts the
cells in front of their endpoints, legalizes only the new cells and routes
again only the nets they split.

On route run 38 (this ECO on the routed database of route run 37) the limit
repair took three rounds to no pin over a limit at SS, TT and FF, and sign-off
--only slack,electrical passed both groups: setup +22.7 ps at SS, hold
+4.7 ps at FF, no pin over the slew or load limit and a buffer at every
port. With sign-off's typical-corner parasitics of that run, the worst
register clock pin reads 56.2 ps. See top route record 7.

Port budgets
~~~~~~~~~~~~

The top's budgets are the requirements'. Against the mean clock arrival,
host ports have 1.8 ns of 4 ns, media ports 0.8 ns of 2 ns, and every port
3.0 ns of 10 ns in shift. Every minimum delay is 0. The phase outputs are
also timed against clk_core, with 0.5 ns outside, which leaves about 470 ps
from the phase register to the port.

The mean clock arrival of the top's own constraints counts the top's
registers alone, while flat timing counts every register, five sixths of
them the lanes'. In shift mode the host egress registers sit on the host
branch, whose delay buffers shrink at FF more than the trees' wires do, so
the host outputs can meet hold at the top and miss it flat. The fast-corner
hold repair after the route therefore counts the host outputs' shift hold
budget from the lanes' mean register arrival at FF, the lanes' clock pins
plus the fast view's latest clock tree path (``flow/top/hold_shift.tcl``),
which lies at or after the flat mean. The constraints themselves are
unchanged.

The lane's budgets below are derived from the top's and from the lane's
place in the strip. The clk_core ports keep about 100 ps or more
unassigned for flat timing, where top and lane registers may differ by up
to the skew limit. The media ports keep only 10 ps beyond the top's own
figure, because the path between the lane pin and the top port is a single
buffer. These are derivations from the figures above and will be replaced
by the flow's measurements.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 14 16

   * - Lane ports
     - Clock
     - Outside the lane (estimate)
     - Budget
     - Lane keeps
   * - ``media_*``
     - clk_media
     - top's 0.8 ns and 30 ps of south band buffer and stub
     - 0.84 ns in and out
     - 1.10 ns
   * - ``media_phase``, also
     - clk_core
     - top's 0.5 ns and 30 ps
     - 0.84 ns out
     - 0.13 ns, so the register sits at the pin
   * - ``shd_rsp_*``
     - clk_core
     - bank register, select and 570 um: 418 ps with 5%
     - 0.60 ns in
     - 0.37 ns
   * - ``shd_req_*``
     - clk_core
     - 530 um and setup at the arbiter: 238 ps with 5%
     - 0.65 ns out
     - 0.32 ns
   * - ``cmd_*``, rsp_ready, retire_ready, ``cfg_*``
     - clk_core
     - stage register and 100 um: 135 ps with 5%
     - 0.25 ns in
     - 0.72 ns
   * - cmd_ready, ``rsp_*``, ``retire_*``
     - clk_core
     - stage register and 100 um: 135 ps with 5%
     - 0.25 ns out
     - 0.72 ns
   * - ``scan_*``, shift
     - clk_scan
     - top's 3.0 ns and up to 600 um of top wiring
     - 3.0 ns in and out
     - 6.7 ns
   * - rst_core_n, rst_media_n
     - none
     - raw resets straight from the top's ports
     - 1.0 ns maximum delay to the synchronizers, no hold check
     -

The lane's outputs on ``shd_req_*``, ``rsp_*`` and ``media_tx_*`` come
straight from registers. ``shd_rsp_*`` goes straight into the lane's input
register.

RTL freeze
----------

The RTL is frozen at commit 98ccdc0, the last change to rtl/. Both levels
were taken to GDS from it, and the lane's fourth full sign-off run (SIGNOFF
PASS) and the top's first full sign-off run read it. From the freeze on,
coverage runs in CI beside the bench and mutant checks, and an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit.

Open items at the freeze that may call for such a change:

- The top has 65,103 synthesized cells against the locked bar of 42,000.
- The PLB read data to the lanes and the west bank channel of the column
  carry more wire over the SRAMs than M6 takes (top route record 2).
- Throughput depends on the back end's write acknowledgement latency,
  because one commit is in flight at a time (0.314 merged beats per cycle at
  the bench's latency, 0.226 at 40 media cycles).

Release 1.2
-----------

Release 1.2 gates the clocks of the lane's registers that hold their
value, for power, and changes no function: the RTL stays as frozen at
98ccdc0, and the testbench and reference model are those of release 1.1.

Gates
~~~~~

Synthesis turns each load enable of a bank of 8 or more registers into the
kit's integrated clock gate (ICGx4, LVT), at most 16 registers behind one
gate: the lane's release 1.1 tree drove 20 registers a leaf net on average
from BUFx6f, and the gate is the weaker cell. Synthesis keeps the feedback
multiplexer of an enable that arrives late or has no timing. The settings
are in tools/tools.mk, and ``make LEVEL=NAME clock-gating`` reports the
registers gated and ungated by unit (runs/clock_gating_1.rst). The lane's
reset synchronizers are not gated.

Only the lane gates (``CLOCK_GATE_LEVELS``). With the top's own registers
gated, the top's detailed route did not close in the PLB column in four
runs, on either outline (runs/top_route_9.rst). The settings for the top
stay for the next attempt: the divider (phase counter, divider gates and
the registers that feed them) and the PLB's read registers are excepted,
and a synthesis-only SDC (constraints/smu_top_synth.sdc) gives clk_core
again at the clock generator's output, since synthesis traces no clock
through the root mux, which the RTL writes as logic; without it synthesis
gated none of the top's registers. Host ingress and egress, on clk_host
behind the RTL's own divider gate, got no gate even so (5,585 bits with a
late or untimed enable by synthesis' count).

Leaf clusters
~~~~~~~~~~~~~

Synthesis shares a bank among its gates by bit. After global placement
(flow/clock_gates.tcl, called from the scan stitch) the registers of all
gates on one enable are cut again by place into clusters of at most 16,
spanning at most 50 um (lane) or 40 um (top) in width plus height, one gate
a cluster, and each gate moves to the middle of its cluster. The tree
builder then takes each gate as a sink at the leaf level, so a gated
register sees as many cells from the clock pin (three buffers and its gate)
as an ungated one (four buffers), and it sizes each gate by its load. The
top's routed ECO would size a gate whose registers read over the
clock-pin slew aim up through the gate sizes of its Vt, as it does a leaf
buffer; the lane's own tree needs no such step (worst clock-pin slew
30.6 ps at TT).

Each inserted gate's test enable is scan_en (joined by the scan swap), so
in shift every gate is open. The gates are not scan cells, and the chain
counts stay 4 a lane and 8 at the top. The divided clocks are defined on
the RTL's divider gates alone (u_gate in each divided clock), so an
inserted gate stays under the clock that reaches it.

Equivalence
~~~~~~~~~~~

The final and layout equivalence jobs read each library clock gate as the
enable of the registers behind it, and the layout job lets a register sit
behind another gate of its enable, since the clusters move registers
between the gates of one enable.
