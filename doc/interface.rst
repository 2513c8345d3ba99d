Gilleleje-SMU interface specification
=====================================

Gilleleje-SMU redirects the words that a host transaction touches to a
shadow copy and merges them into the home line on commit. This note gives
what is seen at the ports of ``smu_top`` and ``smu_lane`` and in the
configuration registers, exactly enough to build a testbench from. The
plan gives the structure behind it.

Data units
----------

A word travels as a 72-bit SEC-DED codeword: data in bits [63:0] and check
bits in [71:64]. The unit never encodes and never corrects. It only checks.

================  =====  ==========================================
Unit              Bits   Contents
================  =====  ==========================================
codeword          72     one word
beat              144    words 2b (bits [71:0]) and 2b+1 ([143:72])
line              2304   32 words, 16 beats
media flit        288    beats 2f ([143:0]) and 2f+1 ([287:144])
host flit         576    codewords 0 to 7, codeword k in [72k+71:72k]
================  =====  ==========================================

The check code is an extended Hamming code. Number the positions of a
71-bit Hamming word from 1 to 71, and place data bits 0 to 63 in order at
the positions that are not powers of two. Check bit j (j = 0 to 6) is the
XOR of the data bits whose position has bit j set. Check bit 7 is the XOR
of all 64 data bits and check bits 0 to 6. A codeword passes its check
when all eight recomputed bits equal bits [71:64]. ``smu_pkg::cw_check``
is this function.

Lines are numbered 0 to 1023. Line ``L`` belongs to lane ``L[2:0]`` at
table index ``L[9:3]``. Home and shadow pointers are 13-bit line addresses
in the lane's media channel.

Host requests
-------------

Host flits are codeword-packed. A packet is a header codeword followed by
its data codewords, and the next header can start in any codeword of the
same or the next flit. An idle codeword (opcode 0) fills slots with no
packet. The check byte of a header or idle codeword is ignored.

Request header, bits [63:0]:

=========  =======================================================
Bits       Field
=========  =======================================================
[3:0]      opcode
[11:4]     tag, returned in the response
[21:12]    line (WRITE, COMMIT ignores it, READ, pointer registers)
[53:22]    word mask (WRITE)
[29:22]    register address (CFG_WRITE, CFG_READ)
[63:54]    zero
=========  =======================================================

=======  ==========  ====================================================
Opcode   Name        Data codewords after the header
=======  ==========  ====================================================
0        IDLE        none; one codeword long
1        WRITE       one per set mask bit, in ascending word order
2        COMMIT      none
3        READ        none
4        CFG_WRITE   one; the value in bits [63:0]
5        CFG_READ    none
other    (unknown)   none; answered with opcode 15 and the error flag
=======  ==========  ====================================================

Fields that an opcode does not use are ignored.

``host_in_data`` is taken when ``host_in_valid`` and ``host_in_ready`` are
both high at a clk_host edge. The unit never splits or reorders packets.

WRITE
  Sets the line's mask bits and stores the words in the partial-line
  buffer (PLB). The line's first WRITE in a transaction allocates a PLB
  slot (slots are handed out in rotation). A word written twice in one
  transaction keeps the last value. The response is sent once the words
  are in the PLB. A WRITE with an empty mask stores nothing, is answered
  with the refused bit set and is counted in refused_writes.

COMMIT
  Closes the open transaction and opens the next one. Every line of the
  closed transaction is merged when its dirty count is below the flip
  threshold and flipped otherwise. The response is sent once the last line
  of the transaction has retired or, for an empty transaction, as soon as
  the COMMIT is taken, without waiting for any lane. One commit is in
  flight at a time: a COMMIT that arrives while another is in flight is
  held until that one's response has been sent.

READ
  Returns the line as the host would see it after every open and in-flight
  transaction had committed: the home line with every dirty word replaced
  by its PLB copy.

CFG_WRITE, CFG_READ
  Write or read one configuration register.

Responses
---------

Every request gets exactly one response, in completion order, with its
request's tag. Response header, bits [63:0]:

=========  ==============================================================
Bits       Field
=========  ==============================================================
[3:0]      the request's opcode (15 for an unknown one)
[11:4]     tag
[21:12]    line, copied from the request's [21:12]
[22]       error: a codeword failed its check or a PLB tag mismatched
           (READ, COMMIT), the address is unknown (CFG), or the opcode
           is unknown
[23]       refused: a WRITE that found no free PLB slot
[63:24]    zero
=========  ==============================================================

A READ response is the header and 32 codewords, words 0 to 31. A CFG_READ
response is the header and one codeword that holds the value in [63:0]
with a zero check byte. All other responses are the header alone. The
check byte of a response header is zero. Codewords are passed on as they
were stored, failing ones included.

``host_out_data`` packs responses by codeword in the same way as requests.
When no more codewords are ready at a clk_host edge and the last one in the
flit ends a response, the rest of the flit is filled with idle codewords.
Idle codewords never stand inside a response. A flit is held while
``host_out_ready`` is low.

When requests meet
------------------

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
READ of a line whose merge or flip is in   Returns the committed words, as if the merge had
flight                                     retired. Whether it reads home before or after
                                           the merge's write is free, since both give the
                                           same line.
CFG_READ of a pointer of a line whose      Returns the pointer before or after the swap.
flip is in flight                          Which one is free.
WRITE to a line whose merge or flip has    The WRITE is held (host_in_ready falls) until
not retired                                that line retires, then proceeds.
WRITE to a line whose PLB slot is pinned   The WRITE is held until every READ that pinned
by a READ in flight                        the slot has completed.
READ of a line whose slot already has 15   The READ is held until one of them completes.
READs in flight
WRITE that needs a slot, all 64 in use     Held while a commit is in flight. Refused
                                           (refused bit set) when no commit is in flight.
Two WRITEs of one beat's two words         The second read-modify-writes the beat, so both
                                           words are kept.
Two lanes reading one PLB bank             The arbiter serves one per cycle in rotation,
                                           starting after the lane it served last, so a
                                           waiting lane is served before any other lane
                                           is served twice. Host writes to the bank go
                                           first. Each lane's reads return in its request
                                           order.
All merge slots of a lane busy             The lane's commands wait in the crossbar stage.
                                           Commands for other lanes are not held.
Media transmit credits exhausted           The lane stops sending. No frame is cut.
Host egress stalled                        Responses queue, then the lanes' read data
                                           stop. Retires go on. No response is dropped.
Two READs of one lane                      The second READ's home read leaves the lane
                                           once the first READ's line has left the
                                           lane. A lane's READs take turns in the order
                                           the lane takes them. A merge of the lane
                                           sends its home read once every READ of the
                                           lane taken before it has sent its own, so a
                                           later merge never writes a line before an
                                           earlier READ has read it, and READs taken
                                           after a merge do not delay it.
Two responses ready in one cycle           The one nearer the centre of the response chain
                                           goes first. The order between lanes is free.
=========================================  ==================================================

Configuration registers
-----------------------

========  ================  ======  ===========  ==========================================
Address   Name              Access  Reset        Contents
========  ================  ======  ===========  ==========================================
0x00      flip_threshold    RW      24           [5:0]: a line flips when its dirty count
                                                 is at least this value
0x01      home_pointer      RW      (kept)       [12:0]: home pointer of the header's line
0x02      shadow_pointer    RW      (kept)       [12:0]: shadow pointer of the header's line
0x03      status            RO                   [6:0] PLB slots in use, [11:8] open
                                                 transaction epoch, [12] commit in flight,
                                                 [13] table sweep running
0x04      codeword_errors   RW      0            [31:0]: failing codewords among the 32
                                                 that a READ returns or a merge writes;
                                                 any write clears it
0x05      tag_errors        RW      0            [31:0]: READs and merges that met a PLB
                                                 tag mismatch; a write clears
0x06      refused_writes    RW      0            [31:0]: refused WRITEs; a write clears
0x07      inject            RW      0            [0]: invert tag bit 0 of the next PLB write;
                                                 clears itself once used
========  ================  ======  ===========  ==========================================

Bits outside each field, and status bits 7 and 14 to 63, read as 0.

Pointers are not reset. They must be loaded by CONFIG after power-up and
before the line is first used.

A line's merge or flip is decided by the flip threshold in force when its
commit command reaches its lane. A write of flip_threshold taken while a
commit is in flight (status bit 12) can therefore apply to some lines of
that commit and not to others, so the threshold must be written only while
no commit is in flight. A CFG_WRITE of a pointer of a line whose
merge is in flight is held like a WRITE.

Media link
----------

Each lane has one link on clk_media. A flit moves when ``tx_valid`` (or
``rx_valid``) is high at a clk_media edge. Both directions use credits of
one flit. A receiver returns one credit for each clk_media edge at which
its credit output is high. After ``rst_media_n`` is released both ends
start with zero credits, and each receiver then returns one credit for
every flit buffer it has. The unit's receiver has 8. A receiver returns no
credit before the fifth clk_media edge after the release, because the other
end's credit counter is held until its reset synchronizer has passed four
edges. ``tx_valid`` may be low between the flits of a frame.

Every frame starts with a header flit. Header bits [3:0] give the frame's
kind, [16:4] the pointer and [32:17] a 16-bit request identifier. The rest
of the header flit is zero. The last flit of a frame has ``last`` high.

============  =========  ==============================================
Direction     Kind       Frame
============  =========  ==============================================
tx            1 read     header alone
tx            2 write    header and 8 data flits (beats 0 to 15)
rx            1 read     header (identifier and pointer echoed) and 8
                         data flits
rx            2 ack      header alone (identifier echoed), sent once
                         the write frame is in persistent media
============  =========  ==============================================

The back end answers requests in the order it receives them, once for
each read request and each write frame that is not aborted. The unit
sets identifier bits [4:0] to the merge slot (a READ holds a slot too),
[7:5] to the core-reset generation and [15:8] to zero. The generation is
counted on clk_media and steps each time ``rst_core_n`` is asserted. A
core reset asserted while rst_media_n is asserted, or within 12 clk_media
cycles of its release, leaves the generation at 0 or 1.

Each lane also counts on clk_media the answers that the back end still
owes, and only ``rst_media_n`` clears that count. Every answer owed when
``rst_core_n`` is asserted is stale, however many core resets pass before
it arrives. A stale answer, or one whose generation is not the current
one, is taken off the link and dropped, and its credits are returned. A
lane that is owed 255 answers sends nothing until one arrives.

``tx_last`` high while ``tx_valid`` is low ends the open write frame as
aborted. The back end must discard an aborted frame whatever its length.
The unit sends an abort only when a core reset cuts a write frame.

A line retires when its write acknowledgement arrives. Only then are its
mask bits and PLB slot freed and, for a flip, its pointers swapped.

Phase outputs
-------------

``host_phase`` and each ``mediaN_phase`` toggle on every rising edge of
their clock, so a neighbour on clk_core can find the phase. Each is held
low while the reset of its own domain is asserted. Both are
registered on their own clock and constrained against clk_core as well,
so that the toggle is seen at the first clk_core edge after the clock
edge that made it, at every corner.

Resets
------

The three resets are asserted asynchronously and released through a
synchronizer in each clock domain. Assertion also reaches the synchronous
registers through two more clocked stages, so a write in progress is
either completed or not started. A host reset forces host_in_ready and
host_out_valid low at once, and a media reset forces mediaN_tx_valid and
mediaN_rx_credit low at once, because the far end restarts with the same
reset. A core reset reaches host_in_ready through clocked stages only,
because the host framing keeps running through it. host_in_ready falls at
the first clk_host edge after rst_core_n is asserted, and a flit taken at
that edge counts as taken before the reset. Each reset must stay asserted
for at least 40 ns (ten clk_host cycles).

==============  ==============================================================
Reset           Effect
==============  ==============================================================
all three       Block reset. A reset asserted before the second clk_core edge
                after another's release counts as asserted with it, and a
                reset that changes at a clk_core edge may count on either side
                of that edge. Everything below, the phase counter is loaded so
                that clk_media and clk_host next rise together, and the table
                sweep runs.
rst_core_n      The open transaction, the PLB contents and every merge not yet
                acknowledged are lost. Lines already acknowledged keep their
                new data (see the window below), and a line whose whole write
                frame had left before the reset can still land.
                A home line holds its old or its new words, never a mix. Write frames that the
                reset cuts are aborted on the media link. After release the
                sweep clears the mask and slot fields of all 1024 entries in
                128 clk_host cycles, keeping the pointers, with host_in_ready
                low. Host framing and the media links keep running.
                flip_threshold, the three counters and inject return to their
                reset values, and the open transaction epoch in status to 0.
                No request taken before the reset and not yet answered gets
                a response, whether WRITE, COMMIT, READ, CFG_WRITE or
                CFG_READ, unless its response header was already offered on
                ``host_out_data`` when the reset took hold (see below).
rst_media_n     Both ends of every media link restart their framing and
                credits. Every merge that has not been acknowledged starts
                again from its home read once the reset ends, and so does
                every READ waiting for home data. Nothing else is lost.
                Whether a merge whose acknowledgement was still in the
                receive buffer starts again is free, since its line ends the
                same.
rst_host_n      Host framing and egress restart. A packet partly received is
                dropped. Every request taken before the reset still takes
                effect, but none of them is answered. Transactions, merges
                and the table are kept.
==============  ==============================================================

The host interface keeps its framing through a core reset. Complete
request packets still queued in the ingress are dropped by a core reset, and
a packet whose first flits were taken before the reset is delivered once its
last flit arrives. Host egress sees a core reset two clk_core edges after
assertion. A response whose header is offered on ``host_out_data`` by then
has started to leave and is sent in full. If the reset cut it, its missing
codewords are fill codewords (data zero, check byte 0xFF), which fail their
check, so the host stays in step with the framing. Every other response
waiting in host egress is dropped. A host reset drops the rest of a response
that had started to leave.

After a host reset, READs and pointer reads (CFG_READ of home_pointer or
shadow_pointer) are held until the unit has received every READ answer that
was owed at the reset, because lanes may answer READs out of order.

A retire reaches the table shortly after its acknowledgement, and a core
reset in between leaves the line as it was before its COMMIT. The lane
offers the retire on its retire port 5 clk_core cycles after the
acknowledgement's header flit arrives, when no earlier answer on its link is
still being handled. The crossbar then writes the pointer swap and the
clearing to the table within 12 clk_core cycles of the offer. A core reset
asserted 17 clk_core cycles or more after the header flit arrives therefore
keeps the line. Host egress has no part in this window, because READ
responses leave the lane on its response port and retires on a port and a
path to the centre of their own, and a READ's data always finds room in
the lane (see "Two READs of one lane" above), so no answer on the link
waits for a READ response. The window can be longer only when a burst of
retires meets on one path to the centre. The retires of lanes 0 to 3, and
those of lanes 4 to 7, share one path, which takes one retire per clk_core
cycle, the two sides in turn. Each crossbar stage takes its own lane's
retires and those of the stages outside it in turn, and a lane offers its
acknowledged lines lowest merge slot first. When every lane has its eight
merge slots acknowledged back to back, at any offset between the lanes, the
window is at most 50 clk_core cycles if each lane's acknowledgements arrive
in the order of its merge slots, as those of merges started together do,
and at most 62 otherwise, when acknowledgements that arrive later for lower
slots of the lane go ahead. Such a burst holds all 64 PLB slots, so no
other merge starts before it has retired. These figures hold while no READ
response's header reaches the centre and no WRITE or pointer CFG_WRITE is
written to the table: each READ header holds every retire at the centre
for one clk_core cycle, and each such table write takes its lane's table
port for one clk_host cycle.

While a reset is asserted, and during the sweep, no port behind it accepts
a transfer: host_in_ready is low during a host reset, from the first
clk_host edge of a core reset and during the sweep, host_out_valid is low
during a host reset, and mediaN_tx_valid and
mediaN_rx_credit are low during a media reset. Flits that arrive at a
media receiver during a core reset are accepted against credits already
given and dropped.

Top ports
---------

=======================  =====  ==========  ======================================
Port                     Dir    Clock       Function
=======================  =====  ==========  ======================================
clk_core                 in                 1.0 GHz core clock
clk_scan                 in                 100 MHz scan shift clock
rst_core_n               in     async       core reset, active low
rst_media_n              in     async       media reset, active low
rst_host_n               in     async       host reset, active low
scan_mode                in     static      test mode
scan_en                  in     clk_scan    shift enable
scan_in[39:0]            in     clk_scan    chains 0 to 31 lanes (four each), 32 to 39 top
scan_out[39:0]           out    clk_scan    zero while scan_mode is low
host_in_valid            in     clk_host    request flit valid
host_in_ready            out    clk_host    request flit accepted
host_in_data[575:0]      in     clk_host    request flit
host_out_valid           out    clk_host    response flit valid
host_out_ready           in     clk_host    response flit accepted
host_out_data[575:0]     out    clk_host    response flit
host_phase               out    clk_host    toggles on every clk_host rise
mediaN_tx_valid          out    clk_media   N = 0 to 7
mediaN_tx_last           out    clk_media   last flit of a frame, or abort
mediaN_tx_data[287:0]    out    clk_media
mediaN_tx_credit         in     clk_media   one transmit credit returned
mediaN_rx_valid          in     clk_media
mediaN_rx_last           in     clk_media
mediaN_rx_data[287:0]    in     clk_media
mediaN_rx_credit         out    clk_media   one receive credit returned
mediaN_phase             out    clk_media   toggles on every clk_media rise
=======================  =====  ==========  ======================================

In functional mode scan_mode and scan_en are low. In shift mode both are
high, clk_scan clocks every register and the dividers are bypassed.

Lane ports
----------

The lane's top-facing ports are all on clk_core. ``cmd``, ``rsp`` and
``retire`` are valid/ready interfaces, and a transfer happens when both are
high at a clock edge.

=======================  ======  ============================================
Port                     Dir     Function
=======================  ======  ============================================
clk_core, clk_media      in      clk_media is the lane's gated divided clock
rst_core_n, rst_media_n  in      raw asynchronous resets
cmd_valid, cmd_ready     in/out  command handshake
cmd_read                 in      1: READ, 0: commit of one line
cmd_line[9:0]            in
cmd_mask[31:0]           in      dirty mask from the table entry
cmd_slot[5:0]            in      PLB slot from the table entry
cmd_epoch[3:0]           in      transaction epoch of the mask and slot
cmd_home[12:0]           in      home pointer
cmd_shadow[12:0]         in      shadow pointer
cmd_tag[7:0]             in      READ tag
cmd_pin                  in      READ: the top pinned cmd_slot for it
shd_req_valid            out     one PLB beat read
shd_req_slot[5:0]        out
shd_req_beat[3:0]        out
shd_rsp_valid            in      the read data, in request order
shd_rsp_data[143:0]      in      the stored beat (two codewords)
shd_rsp_tag[17:0]        in      stored tag {epoch, line, beat}
rsp_valid, rsp_ready     out/in  READ response handshake
rsp_kind                 out     0 read header, 1 read data beat
rsp_tag[7:0]             out     read header: the READ's tag
rsp_line[9:0]            out     read header
rsp_error                out     read header: a check failed
rsp_error_count[5:0]     out     read header: failing codewords among the 32
                                 that the READ returns
rsp_tag_error            out     read header: a PLB tag mismatched
rsp_slot[5:0]            out     read header: pinned slot
rsp_pin                  out     read header: rsp_slot is to be unpinned
rsp_data[143:0]          out     read data beat
rsp_last                 out     last read data beat
retire_valid             out     retire offered
retire_ready             in      retire taken
retire_line[9:0]         out     retired line
retire_slot[5:0]         out     PLB slot freed
retire_flip              out     the line was flipped
retire_home[12:0]        out     home pointer after the retire
retire_shadow[12:0]      out     shadow pointer after the retire
retire_error_count[5:0]  out     failing codewords among the 32 that the
                                 merge writes
retire_tag_error         out     a PLB tag mismatched
cfg_flip_threshold[5:0]  in      static
scan_mode, scan_en       in
scan_in[3:0]             in
scan_out[3:0]            out     zero while scan_mode is low
media_*                  io      the lane's link, named as at the top
                                 without the lane number
=======================  ======  ============================================

cmd_ready, rsp_valid, retire_valid and shd_req_valid come straight from
registers and take the core reset one clk_core edge ahead of the rest of the
lane. Number the clk_core edges after rst_core_n is asserted E1, E2 and so
on. These outputs are cleared at E2, so they are low at E3 and every later
edge until the lane's core reset is released.

A lane may have at most eight PLB reads without a response, and the top
accepts every request within that count. A READ's response from a lane is
its header and then its 16 beats in order, with no other response between
them.
