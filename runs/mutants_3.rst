Surviving mutants 3
===================

The top's sign-off run of commit 9d3d8a3 (runs/repair_signoff_1.rst)
passed its mutant check but left five mutants alive. Four are those of
runs/mutants_1.rst under new numbers, with the reasons given there:

======  ==========================================  ==================
Number  Change                                      Reason in
                                                    runs/mutants_1.rst
======  ==========================================  ==================
17      stage 1 of the clkgen media synchronizer    reason 4 (top 17)
        on the falling edge
19      sweep writes bit 39 of bank 6               reason 5 (top 19)
97      lane 5 rx_drop_frame loads in every cycle   reason 7 (top 98)
104     engine_valid taken as 1 in engine_access    reason 8 (top 105)
======  ==========================================  ==================

Mutant 91 was new. It holds bit 1 of slot 45's decremented pin count at 0
in the PLB directory, so a count of 3 falls to 0 on the first unpin and
wraps to 13 and 12 on the next two, and the slot stays pinned. No case had
three READs pinning one slot at once. The pin counts case at the end of
the limits run (``+test=pin_counts`` alone) fills the PLB with 64 lines,
has three READs of each line pin its slot together with host egress held
until all three have sent their home reads, and then requires a WRITE of
every line to be answered within 3,000 cycles and no slot to be in use
after the COMMIT.

=======================================  ===========  ================
Run                                      RTL          RTL with mutant
                                                      91 on slot 45
=======================================  ===========  ================
``+test=pin_counts``                     BENCH PASS   4 errors (WRITE
                                         (6,179       behind the READs
                                         cycles)      never answered)
``+test=limits``                         BENCH PASS   10 errors
=======================================  ===========  ================

``signoff run signoff/smu_top.toml --only lock,design,bench,mutants`` on
the commit that adds the case reports mutant 91 caught by test=limits:
28 of 30 drawn and 18 of 20 in the control draw caught, with 17, 19, 97
and 104 left. The twelve runs pass in Verilator and in the four-state
simulator.
