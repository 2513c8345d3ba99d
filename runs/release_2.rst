Release run 2
=============

``make signoff`` on a clean clone of commit faba685, with an empty build
folder, from 17:03 to 19:52 (2 h 49 min). It rebuilt the lane, ran the
lane's sign-off with --record, rebuilt the top, ran the top's sign-off with
--record, then the project's checks, their fault runs, the floorplan check
of each level and the final equivalence of each level. The script failed,
as it must while any part fails, on one project check target (clock share)
and the top's final equivalence. The layout equivalence of the top and its fault run, which the
script runs from commit 42d5e2e on, were run after it on the same build
from that commit (make top-equivalence-layout and its fault target); no
stage was redone.

The lane's outputs equal those of release run 1. The top's routed database
(``5_route.def``) is byte for byte that of route run 37, and its final DEF
that of route run 38 (top route record 7), so the flow rebuilds from
committed files.

Sign-off
--------

::

  SIGNOFF PASS smu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS smu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off took 1 h 54 min; the clocks, exceptions, constrained and
sdc groups end last (6,837 s). Excerpts of the top's items:

===========================  ===========================================================
Item                         Figure
===========================  ===========================================================
setup/func/SS                +22.7 ps, u_lane3/rsp_valid to crossbar stage 3
hold/func/FF, hold/shift/FF  +4.7 ps, crossbar stage 3 to mask-table bank 3's write mask
setup/shift/SS               +2,183.5 ps
slew, SS / TT / FF           0 pins over; worst load_slew36324/A 312.6 ps at SS (320)
capacitance                  0 pins over; worst 16.7 fF (23.04)
port_buffers                 0 ports meet logic with no buffer or pad between
clock-pin slew, TT           56.2 ps at the worst of 15,025 pins (60)
clock tree, port skew        15,057 clock pins; clk_host 3.0 ps, clk_scan 18.2 ps
routing                      0 violations, 0 opens, 0 shorts of 123,141 nets
DRC                          258 rules on 418 of 2,090 windows; no marker judged (the
                             438,899 in the 16 rules that stock blocks break too are
                             not judged)
LVS                          0 opens, 0 shorts, every port labelled (metal traced to
                             the cells' pins; the kit has no LVS deck)
IR drop                      1.67% VDD, 1.29% VSS (2.5%)
cells                        64,982 (65,000 planned)
die                          200,660 um2 (200,700)
===========================  ===========================================================

Project checks
--------------

=====================  ======  =====================================================
Check                  Result  Figure
=====================  ======  =====================================================
Scan shift, lane       PASS    4 chains, 9,880 flops
Scan shift, top        PASS    40 chains, 94,055 flops
Four-state reset       PASS    12 lane and 75 top control outputs known
SLVT share             PASS    lane 0.20%, whole block 2.64%
Channels               PASS    11.56 to 11.63 um
Lane utilization       PASS    59.1% after scan stitching
Clocks, flat           PASS    clk_core skew 73 ps (85 at FF), insertion 577 ps at SS;
                               clk_scan insertion 621 ps
Clock share            FAIL    lane clk_core pins at most 430.4 ps (mean 401.1),
                               clk_media at most 423.2 ps, at SS, against 420
Flat timing            PASS    func SS setup +26.5 ps; hold +4.2 ps func FF,
                               +0.3 ps shift FF
IR sum                 PASS    lane 0.293% + top 1.670% = 1.962%, limit 3%
Scan noise             PASS    4,994 core cycles, 99,532 scan_in changes
Fault runs             PASS    every check failed its bad input
Floorplan, both        PASS
Final equivalence      PASS    lane
Final equivalence      FAIL    top: undecided, no relation between the registers
                               found in 900 s (search share used up at 732 s)
Layout equivalence     PASS    top, final netlist against the synthesized one,
                               register by register; its fault run was found
=====================  ======  =====================================================

The clock share misses at lanes 2 and 3, which share the trunk arm
clk_pair_2_3: 365 um of wire from the arm's driver to the two pair
buffers, whose lane 2/3 buffer then takes 94 ps at SS against 71 ps for
lanes 0/1. Against release run 1 every lane pin is 4 to 5 ps later; flat,
the registers are at 577 ps against 590 ps.

Against release run 1 (route run 33): setup from -56.9 ps to +22.7 ps,
slew pins from 64 to 0, the port without a buffer (clk_scan) and the
clock-pin slew miss (60.47 ps) gone, hold from +0.5 ps to +4.7 ps, flat
setup from -61.9 ps to +26.5 ps.

Top equivalence
---------------

The top's final equivalence against the RTL stays undecided. To find
which half of the flow the search fails on, the proof was split:

- Layout: the final netlist against the synthesized netlist, registers
  paired by name, test inputs held low. EQUIVALENT in under a minute, with
  the fillers and decaps dropped as cells without function; the fault run
  (the output buffer of host_in_ready turned into an inverter) was found
  with exit 1. This is ``make top-equivalence-layout``.
- Synthesis: the RTL against the synthesized netlist, in four jobs at
  4 threads (top equivalence attempt 4): from the reset of all three
  domains (1500 s), the same with the unreset registers chosen after reset
  (1800 s), from an unknown start with registers settled after four ticks,
  and with only moved registers searched. All four ended without an answer;
  none found a relation between the registers. Each lists the same 128
  golden registers without partner: bits of u_plb.g_queue[*].entry_beat and
  entry_bank, which synthesis removed as constant.

So the undecided part is the synthesized netlist against the RTL, not the
layout. The row equivalence_final_top stays pending.

The layout picture of this run is runs/images/top_release_2.png (signal
and clock wires of the final DEF, supplies hidden).

Not run: ``signoff run --release``, since the project's clock-share check
and the top's final equivalence do not pass.

CI on a clean clone of commit faba685 passed 9 of 9 steps, beside the
first steps of this run.
