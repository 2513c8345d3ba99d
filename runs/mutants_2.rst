Surviving mutants 2
===================

Two of the survivors of runs/mutants_1.rst had no test (lane 30 and top 94),
and the reason given for top 30 rested on a bound that neither the
interface specification nor the plan stated. Each now has a case at the
end of the limits run (``+test=limits``), after the older cases, so that
those keep their PLB slots and cycle counts, and each new case starts from
the back end's and the host's power-up settings. The other runs' logs are
unchanged line for line, with the same figures. Each case was applied by hand to a copy of the RTL outside
the repository, fails there and on sign-off's mutated netlist
(``+signoff_mutant=N``), and passes on the RTL.

Slot reuse
----------

Lane mutant 30 frees slot 4 in RESPOND whenever the last READ header sent
was slot 4's. It shows only when a second READ in slot 4 completes its
line while the lane's response register holds an item that the crossbar
does not take, slots 0 to 3 are busy and another command takes slot 4
before the header leaves. The host model could stall egress but not
release it in steps, so we added a flit budget (``egress_budget``): with
``hold_egress`` set the host still takes that many flits. At zero the
host behaves exactly as before, and the twelve older runs print the same
lines and cycle counts.

The slot reuse case works in lane 0. Host egress is stalled
behind a READ of lane 4, merges of four lines take slots 0 to 3 with
their home data held, and a READ takes slot 4. Its home data is let
through ahead of the merges' acknowledgements, so the merges wait at
their retire step behind its response. Nine more READs then queue for
slots, and the egress takes one flit at a time, 24 cycles apart, for
eight flits. The lane's response path thus stops at each point near the
end of the READ and the retires behind it. Four rounds each put one
more CFG_READ response (two codewords) ahead, which moves those stops.
The checks are the scoreboard's (Interface specification, Responses, and
the host egress stall row of When requests meet). Every READ must return
its own line under its own tag, exactly once. On the mutant a READ
returns another line's data, its tag comes back twice and an older READ
never answers. Each round kills the mutant alone, and without the flit
steps no round does.

=====  ======  ==============================  ==================================  ======
Level  Mutant  Change                          Test or reason                      Killed
=====  ======  ==============================  ==================================  ======
lane   30      slot 4 freed whenever           slot reuse: READ data of another    yes
               read_slot is 4                  line, tag answered twice, READ
                                               lost
=====  ======  ==============================  ==================================  ======

The case took 4,475 core cycles (0.4 s in Verilator) as a run of its own and passed in
Verilator, in the four-state simulator and on the lane's gate-level
bench. It fails on a copy of the RTL with the mutant applied by hand, in
both simulators, and on sign-off's mutated netlist with
``+signoff_mutant=30``. The lane's mutants group now catches 29 of 30
drawn (bar 26) and 18 of 20 in control (bar 14), and leaves 24, 92 and
93. The top's group was unchanged at 27 of 30 and 17 of 20, with the new
run passing on the top's netlist. The case covers lane 0 only and relies
on the stall stepping through the end of the READ within eight flits, so
deeper crossbar or egress buffers would call for more steps.

Bank contention
---------------

Two of the top's survivors were in the PLB read arbiter and its lane
queues, and no run put every lane on one bank. The interface
specification said only that the arbiter serves one lane per cycle in
rotation. A READ's response time under load depends on each of its shadow
reads being served within a bounded number of grants, so we added the
bound that the RTL gives. The rotation starts again after the lane served
last, so a waiting lane is served before any other lane is served twice,
and host writes to the bank go first.

The bank contention case counts the PLB slots that its WRITEs
take. It uses (beat + slot) mod 4 to place whole beats in one bank. The
count is relative, so the rounds cover all four banks. First lane 0
merges a line with one dirty beat, once alone for each beat position and
then once per bank behind three lines of every other lane, all with their
dirty beats in that bank. Measured from its home read request to the write
flit of that beat, the merge may take at most 8 core cycles longer than
alone. The 8 cycles cover the seven other lanes and the next clk_media
edge. After that, lane 1 merges a line with all 16 beats dirty. Its first
beat is in the bank that the other lanes read, and eight host WRITEs of
four whole beats in that bank follow the COMMIT. Lane 1's first shadow
read waits 7 cycles (five on the write engine and one each for lanes 7 and
0), so all eight reads are queued at once. The scoreboard and the media
comparison check the result.

On the RTL, lane 0 took exactly as long behind the other lanes as alone
(16 or 18 core cycles), because its home data came later than its shadow
beat. With mutant 30 it took 30 cycles on bank 3 against 16 alone. With
mutant 94 the eighth read of lane 1 went to the seventh read's bank:

::

  ERROR at 2686500 cycle 2687: bank 3: lane 0 shadow read waited 14 core cycles longer than alone, limit 8
  ERROR at 2877500 cycle 2878: response to COMMIT tag 163 (lane 2): error flag 1, expected 0
  ERROR at 3069500 cycle 3070: response to CFG_READ tag 175 address 5 line 0 (lane 0): value 1, expected 0 (compared bits ffffffff)
  ERROR at 3102500 cycle 3103: media lane 1 queue full on bank 3: lane 1 pointer 4033 word 14 is 705f41c0e802c737d2, expected 14f102eb6ce5a4bbe4

=====  ======  ==============================  ==================================  ======
Level  Mutant  Change                          Test or reason                      Killed
=====  ======  ==============================  ==================================  ======
top    30      bank 3 rotation bit 0 cleared   bank contention: lane 0 waits 14    yes
                                               cycles more than alone, limit 8
top    94      lane 1 PLB queue entry 7 takes  bank contention: COMMIT error       yes
               the previous push's bank        flag, a tag error, lane 1 words 14
                                               and 22 wrong in media
=====  ======  ==============================  ==================================  ======

Both verdicts were the same on a hand-mutated copy of the RTL and on
sign-off's mutated netlist (``+signoff_mutant=30`` and ``94``). As a run
of its own the case took 3,555 core cycles (0.4 s in Verilator and 0.8 s
in the four-state simulator).

Both cases were first written as runs of their own. The first attempt of
release run 4 then failed the lane's design check, because sign-off allows
at most twelve bench runs::

  FAIL  design       13 of 14 items passed, 53 s
          fail bench/runs: 14 runs (at most 12)

So both cases moved to the end of the limits run, each after a return to
the back end's and the host's power-up settings (latency 12, no jitter, no
gaps, credits after one cycle). The limits run then ends at cycle 21,771,
within its watchdog of 40,000, and must check at least 500 responses. On
the RTL copies with each mutant it fails with the same errors as the runs of
their own did:

=======  ======  =================================================================
Mutant   Errors  First error of the limits run
=======  ======  =================================================================
lane 30  20      READ tag 115 line 40 (lane 0): word 0 is 9b9a7f...ee, expected
                 9dc1ff...0e
top 30   1       bank 3: lane 0 shadow read waited 14 core cycles longer than
                 alone, limit 8
top 94   11      COMMIT tag 91 (lane 6): error flag 1, expected 0
=======  ======  =================================================================

All twelve runs pass in Verilator and in the four-state simulator, and the
other eleven runs' logs are unchanged.

Sign-off
--------

Each case was first judged as a run of its own by the mutants group on
the build of release run 3, whose RTL is unchanged:

=====  ======  =====  ==============================  ================================
Level  Before  After  Caught of 30 drawn (bar 26)     Caught of 20 in control (bar 14)
=====  ======  =====  ==============================  ================================
lane   4       3      29                              18
top    6       4      28                              18
=====  ======  =====  ==============================  ================================

With both cases in the limits run, the design, bench and mutants groups
ran again on the same build (lane 5 minutes, top 19 minutes, four cores
each). Both passed their design check with twelve runs, and the mutants
groups gave the same counts, now from ``test=limits``::

  30,all,caught,test=limits,"rtl/smu_lane_cam.sv:244: u_cam.release_valid stuck at 1 ...
  30,all,caught,test=limits,"rtl/smu_plb.sv:264: bit 0 of the value after ...
  94,control,caught,test=limits,"rtl/smu_plb.sv:129: '!next_valid[index] && ...

The lane now leaves 24, 92 and 93, and the top 17, 19, 98 and 105, which
keep their reasons in runs/mutants_1.rst (reasons 1 to 5, 7 and 8; reason 6
is answered above). The release run's mutants groups are in
runs/release_4.rst.

Not checked:

- The slot reuse case works in lane 0 only. At the top a mutant sits in one
  lane instance, so a copy of lane 30 in another lane would be reached only
  through lane 0's case in the lane's own sign-off, where every lane carries
  it.
- The slot reuse kill depends on the stepped egress reaching the end of the
  READ within eight flits (four to six were enough on this RTL). Deeper
  crossbar or host egress buffers would call for more steps.
- The queue case depends on exact timing. Nothing at the ports shows
  that lane 1's queue filled, so if the ingress, the commit sequencer or
  the lane pipeline changes, the case can stop reaching the eighth entry
  and still pass. We saw the queue fill (four pushes into the last entry
  over the two rounds) only with a probe outside the bench.
- The rotation check looks at lane 0 only, with no host writes to the
  bank. It detects only a wait that is more than 8 cycles longer than the
  slack its home data leaves. The bound on cycles while host writes hold
  the bank is not stated or checked.

Commands::

  signoff run signoff/smu_lane.toml --only mutants -j 4 --out build/mutants_smu_lane
  signoff run signoff/smu_top.toml --only mutants -j 4 --out build/mutants_smu_top
  build/bench/obj/smu_tb +test=limits +period_ns=1.0
