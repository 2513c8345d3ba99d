Gilleleje-SMU design review
===========================

The plan was reviewed against the requirements before design work began.
Each row gives a failing case worked through the plan, its severity,
the fix now in the plan or the interface specification, and what covers it.
Testbench runs are named by their ``+test`` argument. ``make model`` runs
the protocol models formal/smu_messages.m and formal/smu_lane_pipeline.m.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Transaction T1 has line 0 in lane 0 and four lines in lane 1. Line 0
       retires early, but its mask bits and slot are freed only with the
       commit response, so a WRITE of line 0 by T2 either lands in T1's slot
       or loses its new mask bit to T1's late free.
     - serious
     - Each line's mask bits and PLB slot are freed when that line retires.
     - ``make model`` (smu_messages.m), directed
   * - R2
     - A READ looks up slot 5. The flip of that line retires, slot 5 goes to
       a held WRITE, and the READ's later PLB reads return the new line's
       words beside the old home words.
     - serious
     - The slot directory counts READs in flight on each slot. A counted slot
       is neither written nor reallocated.
     - directed (READ then WRITE of one line back to back), limits (READ
       during a flip's retire with the PLB full)
   * - R3
     - A WRITE of word 6, then a WRITE of word 7, rewrites the whole beat,
       because the PLB macros have no write mask. Word 6 becomes an all-zero
       codeword that passes its check.
     - serious
     - A WRITE that adds a word to a stored beat does a read-modify-write,
       with a bypass for a pending write to the same row, and the PLB budget
       counts it.
     - directed (both words of one beat in two WRITEs, then READ and
       COMMIT)
   * - R4
     - Words 0, 8, 16 and 24 are beats 0, 4, 8 and 12, all in bank 0 when
       the bank is the beat mod 4. Four writes and four reads per line on one
       bank give 0.25 merged beats per cycle per lane.
     - serious
     - Beat b of slot s is in bank (s + b + b/4) mod 4, slots are handed out
       in rotation, and writes and read-modify-writes are in the PLB budget.
     - strided
   * - R5
     - A READ response had no room for a tag or error flag. With responses
       in request order, READ data behind a commit response fill the lane,
       the lane stops returning receive credits, a merge never gets its home
       beats and the commit never retires.
     - serious
     - Every response starts with a header codeword, and responses leave in
       completion order.
     - directed (READ of lane 0 then lane 1 with lane 0 busy), limits
       (COMMIT of 17 lines in one lane, then READs to it), ``make model``
   * - R6
     - A core reset between the flits of a 20-word WRITE clears the parser,
       and the next flit's data word is read as a header.
     - serious
     - Framing is parsed on clk_host, which a core reset leaves running. The
       host front end resets its end with rst_host_n.
     - reset_core, reset_host (a reset in each flit of a multi-flit WRITE
       and READ response)
   * - R7
     - A core reset in a merge's line write leaves the back end waiting for
       the rest of the line, and the next frame completes it with foreign
       data. A media reset reloads a credit counter while credits are owed.
     - serious
     - Both ends of a link share rst_media_n, so credits and framing
       restart together. A frame cut by a core reset is aborted (S1).
     - reset_core (each cycle of a line write), reset_media (credits
       outstanding)
   * - R8
     - The table macro has no reset. After power-up a READ of line 0x005
       finds a random mask and slot, and after a core reset two lines can
       share one slot.
     - serious
     - After a block or core reset a sweep clears the mask and slot fields
       of all 1024 entries in 128 clk_host cycles, keeping the pointers,
       with host_in_ready low. Pointers are loaded by CONFIG after power-up.
     - reset_block (random start state), reset_core (an access in the first
       cycle after the reset), four-state simulation
   * - R9
     - The missing PLB write mask of R3, found again from the reset and
       error limits.
     - serious
     - As R3.
     - directed
   * - R10
     - With the phase counter held in a block reset the divided clocks stop,
       so host and media registers never see a reset edge. host_in_ready
       stays high and flits are lost for the length of the reset.
     - moderate
     - The counter runs through every reset and is loaded on the release of
       a block reset. Every ready, valid and credit output is forced low by
       a reset synchronizer, and host_in_ready in a core reset by its first
       clocked stage.
     - reset_block (divider phase check), reset_cross, and every reset run
       checks that no port accepts a transfer during reset
   * - R11
     - With flit-aligned packets a 64-byte WRITE takes two flits, eight core
       cycles for 16 merged beats, 0.25 per lane.
     - serious
     - Packets are packed by codeword. The core side takes the header and
       four two-codeword items in five core cycles, 0.40 per lane.
     - workload (prints ``FIGURE lane_beats_per_cycle``)
   * - R12
     - The strided bank conflict of R4, found again from the budgets.
     - serious
     - As R4.
     - strided
   * - R13
     - The PLB column draws 32 mW in about 11,300 um2 (2.8 W/mm2). Scaled
       from a kit figure, the drop over it was about 4.7%, above the top's
       first share of 2.0%.
     - serious
     - The split is 0.5% in the lane and 2.5% at the top. Bumps are source
       points on the M9 straps under each pad, 40 um apart or less per rail
       over the PLB, and the straps there are widened.
     - ``ir`` at both levels, flat IR sum script
   * - R14
     - Root mux, a 526 um trunk and an 8,000-sink lane tree came to about
       690 ps with RVT clock cells, against 590 ps, and sign-off measures
       each level alone.
     - moderate
     - 260 ps from the lane's clock pin to its registers and 330 ps from
       the clk_core port to the lane pins, LVT clock cells, trunk on M6 and
       M7.
     - latency and skew script on the flat design, SS and FF
   * - R15
     - Only M6 and the host band cross the PLB column, about 1,850 tracks
       for 1,300 to 1,740 wires, and with one R0 pin order lane 3's or lane
       4's pins lie under it.
     - moderate
     - Lanes 4 to 7 are placed MY with every pin window at the lane's outer
       end. Responses travel in one chain per side, and only the far banks'
       read outputs cross the column, to the bank selects at its edges.
     - the top's global-route congestion record in runs/

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset arrives just before the last flit of a write frame. The
       media side still runs and would pad the frame to full length with
       whatever the gearbox holds, so the back end persists a line of
       garbage.
     - serious
     - A frame cut by a core reset ends with mediaN_tx_last high while
       mediaN_tx_valid is low (abort). The back end discards an aborted
       frame whatever its length.
     - reset_core (a core reset in each cycle of a write frame),
       reset_cross
   * - S2
     - Home reads issued before a core reset return after it. The slot has
       been given to a new merge, which takes the old line's beats as its
       own.
     - serious
     - The read identifier carries a 3-bit core-reset generation, counted on
       clk_media so that it survives the core reset. A return of another
       generation is dropped and its credits are returned.
     - reset_core, reset_cross
   * - S3
     - A WRITE's table update waits for the next clk_host edge. A READ or
       COMMIT of the same line looked up in the core cycles before it sees
       the old mask and slot and misses the new words.
     - serious
     - Pending updates are held in clk_core registers and forwarded to
       lookups of the same line.
     - directed (WRITE then READ of one line back to back), random (seed 1
       and 2)
   * - S4
     - A line retired, its slot freed and its pointers swapped, once its
       write frame was sent. A media reset before the media held the line
       then lost the merge with no way to repeat it.
     - serious
     - A line retires on its write acknowledgement frame. Slot and old
       pointers are kept until then, and after a media reset every
       unacknowledged merge starts again from its home read.
     - reset_media, ``make model`` (smu_messages.m)
   * - S5
     - The asynchronous assertion of a reset reaching synchronous registers
       mid-write can tear a pointer swap or a table write, leaving half of
       the new value.
     - serious
     - The synchronizer output passes two more clocked stages before it
       resets synchronous registers. The asynchronous output only forces
       low the ports of an interface whose far end restarts with the same
       reset.
     - reset_cross, and reset_core, reset_media and reset_host at the
       minimum length, ``make check-reset-views``
   * - S6
     - host_phase and mediaN_phase were timed only against their own
       clocks, so at one corner a clk_core neighbour could see a toggle one
       core edge early or late.
     - moderate
     - The phase outputs are also constrained against clk_core, so the
       toggle is seen at the next core edge at every corner.
     - sign-off timing at SS and FF, reset_block (divider phase check)

Protocol model findings
-----------------------

The protocol models found three cases beyond the two reviews. Their traces
are in formal/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A flip's commit response leaves while its pointer swap still waits
       in a stage for the clk_host write port. A core reset then loses the
       swap, and a line reported committed reads back old.
     - serious
     - The commit response waits three clk_host periods after the last
       retire is counted, long enough for a stage's two-entry queue of
       table writes to drain.
     - ``make model`` (cx_response_before_pointer_write), directed (core
       resets from 12 cycles before to 8 cycles after a flip's commit
       response)
   * - M2
     - The 3-bit core-reset generation wraps after eight core resets, so a
       home read that the back end answers only after the eighth is taken
       for a current one.
     - moderate
     - Each lane counts the answers owed on clk_media. A core reset marks
       every answer then owed as stale, and only a media reset clears the
       counts, so the back end's answer time is not bounded.
     - ``make model`` (cx_generation_wrap), reset_core (a read answer and
       a write acknowledgement each held across eight core resets)
   * - M3
     - A READ holds a merge slot but its home read has not left when a
       later WRITE, COMMIT and merge of the same line write home first, so
       the READ returns a later value.
     - serious
     - Home reads and write frames leave each lane in command order, also
       after a media reset.
     - ``make model`` (cx_read_overtaken_by_merge), directed (READ, WRITE
       and COMMIT of one line with the lane's transmit credits withheld)

Review of the clock gating plan (release 1.2)
---------------------------------------------

The plan's section on clock gating for power was reviewed against the
requirements before release 1.2 began.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The gearbox's 288-bit media word has one enable near the lane's south
       pins. One gate for the whole bank drives about fourteen leaf loads,
       more than the largest gate drives within the 60 ps clock-pin slew,
       so buffers go under it and a gated register sees one more cell
       (about 45 ps at SS): the lane's mean insertion rises past its 170 ps
       share and flat insertion past 590 ps, or flat skew past 100 ps. The
       host egress word and the PLB read registers at the top are the same
       case.
     - serious
     - A gate drives at most one leaf buffer's load (16 registers, from the
       released tree's leaf fanout) and stands in place of that leaf
       buffer: after global placement the registers of one enable are cut
       into clusters by place, one gate each. The routed ECO sizes a slow
       gate as it sizes a leaf buffer. The gated lane's mean insertion is
       held to 159 ps before the top is rebuilt.
     - the gated lane's clock report after its first tree (runs/
       clock_gating_1.rst), lane sign-off clocks, and the flat clock check
       of all eight lanes at SS and FF
   * - R17
     - Eight lanes at exactly 11.1 mW are 88.8 mW, and with the top's own
       part unchanged at 138.6 mW the top reads 227.4 mW against 225 mW.
     - moderate
     - The top's own part (the top's figure less eight lanes) is held to
       136.2 mW or less and reported.
     - the power record's table of lanes, SRAMs and the top's own
       registers, logic and clock, before and after (runs/power_1.rst)
