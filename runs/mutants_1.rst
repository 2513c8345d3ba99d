Surviving mutants 1
===================

The lane's fifth and the top's fourth full sign-off runs passed their
mutants groups, but each left eight survivors. We answered them from the
interface specification and the plan with new cases in the directed run of
the bench, and we give the reason for each survivor that no legal
stimulus exposes. Two stay open. Mutant numbers are the ones sign-off drew, which stay put while the
RTL is unchanged. In the lane's sign-off every lane instance carries the
mutant, and in the top's the mutant sits in the instance that its note
names.

New cases
---------

All of them are in ``+test=directed``, after the older cases, so that those
keep the PLB slots they had. Putting them first moved the slot rotation and
let top mutant 8 survive (it marks PLB slot 40 open on every allocation,
and the older cases only catch it through that slot), so we moved them.

* Merge slots. With the back end holding its read answers, every lane must
  send exactly eight home reads, one for each of slots 0 to 7, and the
  commands behind them must wait. This runs twice. In the second round the
  fifth READ of each lane is of a line whose PLB beat was spoiled through
  the inject register, so it takes slot 4 and its response must carry the
  error flag. A READ that pins a PLB slot waits behind the full lane with a
  plain READ behind it, and a WRITE of the pinned words must go ahead once
  the READs are done.
* Slot handover. A merge takes slot 0 and a READ slot 1. The READ's home
  data is held until the merge's write frame has left and READs fill slots
  2 to 7, with one more READ waiting. The acknowledgement is held behind the
  READ's home data and let go six cycles after it, so it arrives while the
  READ's response is leaving. Slots 1 and 0 are then freed on consecutive
  edges and the waiting READ is taken alone. Before this, 16 READs per lane
  queue behind a merge.
* Pointer reads. In every lane a READ is followed by 32 pointer reads of
  that lane's lines, so that pointer read results are ready while the READ
  response leaves its stage.

The directed run grew from 28,000 to 38,000 core cycles, and its watchdog
from 45,000 to 55,000. The twelve runs took 24 s together in Verilator,
with other jobs on the machine, and all pass in Verilator and in the
four-state simulator.

Mutants
-------

Each killed mutant was applied by hand to a copy of the RTL outside the
repository. The directed run fails on that copy and passes on the real RTL.
The same runs on sign-off's own mutated netlist (``+signoff_mutant=N``) gave
the same verdicts.

=====  ======  ==============================  ==================================  ======
Level  Mutant  Change                          Test or reason                      Killed
=====  ======  ==============================  ==================================  ======
lane   29      slot 7 never shows free         slot handover and merge slots: 7    yes
                                               home reads
lane   90      slot 0 taken by an allocation   slot handover, then merge slots:    yes
               of any slot                     slots fe
lane   94      slot 5 never leaves RESPOND     slot handover and merge slots:      yes
                                               slots df
lane   108     tag error of slot 4 left out    merge slots: spoiled READ in slot   yes
               of the READ header              4 without its error flag
lane   24      prefer_retire toggles while     reason 1                            no
               idle
lane   92      core-domain copy of rst_core_n  reason 2                            no
               never asserted
lane   93      last beat of a frame ignores    reason 3                            no
               order_passed
lane   30      slot 4 freed whenever           open 1                              no
               read_slot is 4
top    96      lane 5 stage loads entry_pin    merge slots: the pinned READ loses  yes
               at the wrong edges              its pin and the WRITE behind it
                                               never goes
top    102     lane 7 stage never locks the    pointer reads: a pointer result     yes
               chain for a READ response       lands inside lane 7's READ
                                               response
top    17      stage 1 of the clkgen media     reason 4                            no
               synchronizer on the falling
               edge
top    19      sweep writes bit 39 of bank 6   reason 5                            no
top    30      bank 3 rotation bit 0 cleared   reason 6                            no
top    98      lane 5 rx_drop_frame loads in   reason 7                            no
               every cycle
top    105     engine_valid taken as 1 in      reason 8                            no
               engine_access
top    94      lane 1 PLB queue entry 7 takes  open 2                              no
               the previous push's bank
=====  ======  ==============================  ==================================  ======

Reasons
~~~~~~~

1. ``prefer_retire`` only orders a READ header against a retire event of the
   same lane when both are ready. The specification leaves that order free,
   and the mutant still lets the two take turns.
2. The lane's run signal is the AND of the core-domain and media-domain
   copies of the core reset. The media-domain copy releases later, so the
   release is unchanged. At assertion the lane runs up to two core cycles
   longer, but its ports are forced low at once by the asynchronous output
   in both cases, so nothing crosses them, and whatever the lane does inside
   in those cycles is lost or kept as the specification allows for a core
   reset. None of the five reset runs sees a difference.
3. The PLB request generator always leaves a frame's entry before the merge
   reaches the frame's last beat. A dirty beat's shadow arrives at least five
   cycles after its request, and a line without dirty beats is passed in four
   cycles, long before its home data has merged.
4. This synchronizer feeds only the block reset detector. On the falling edge
   it releases one core cycle earlier, so the phase counter is loaded one
   cycle earlier. clk_media and clk_host still rise together after a block
   reset, which is all that the specification fixes.
5. Bit 8 of that 33-bit mux is bit 39 of the bank's write data (home pointer
   bit 1). The sweep's write mask covers bits 0 to 37 only, so the macro
   never stores it.
6. ``grant_lane`` only moves the rotation pointer of bank 3. Every grant still
   serves one waiting lane per cycle and each lane's reads stay in order, so
   only the timing of PLB reads changes.
7. The register only differs when a core reset passes while a frame is
   paused with no flit arriving. The rest of that stale frame is then
   dropped by the link instead of by the merge unit, which takes only beats
   of an active frame. A credit is returned for every flit either way, a few
   cycles apart.
8. ``engine_phase`` is READ only while ``engine_valid`` is high: both are set
   together on a read-modify-write, and ``engine_valid`` falls only in the
   WRITE phase. The mutant is equivalent.

Open
~~~~

1. Lane 30 frees slot 4 in RESPOND whenever the last READ header sent was
   slot 4's. It shows only when a second READ in slot 4 completes its line
   while the lane's response register holds an item the crossbar does not
   take, slots 0 to 3 are busy and another command reaches slot 4 before the
   header leaves. We have not found a way to hold that register that long
   without sending another READ header first, and we built no case for it.
2. Top 94 needs eight PLB reads of lane 1 queued at once, with the head
   blocked for about ten cycles while the lane issues the rest, and the
   seventh and eighth reads in different banks. The rotation gives lane 1 a
   grant within seven others, and a host WRITE keeps the write engine on one
   bank for at most four cycles in a row, so a case would need all eight
   lanes' shadow reads and the host writes on one bank at once. We built no
   case for it.

Both now have tests, and reason 6 a stated bound with its check
(runs/mutants_2.rst).

Sign-off
--------

Both mutants groups pass with the new bench. The survivors after this work:

=====  ======  =====  ==============================  ==============================
Level  Before  After  Caught of 30 drawn (bar 26)     Caught of 20 in control (bar 14)
=====  ======  =====  ==============================  ==============================
lane   8       4      28                              18
top    8       6      27                              17
=====  ======  =====  ==============================  ==============================

The lane's run took 3.6 minutes and the top's 15 minutes with four cores.
The lane leaves 24, 30, 92 and 93, and the top 17, 19, 30, 94, 98 and 105,
exactly the ones listed above. Top mutant 8 is caught again by the
directed run.

Commands::

  signoff run signoff/smu_lane.toml --only mutants -j 4 --out build/mutants_smu_lane
  signoff run signoff/smu_top.toml --only mutants -j 4 --out build/mutants_smu_top

The directed run on a mutated copy of the RTL was built as
``scripts/run_bench.sh`` builds the bench, with the file list pointed at the
copy, and run as ``smu_tb +test=directed +period_ns=1.0``.
