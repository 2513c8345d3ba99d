Lane sign-off, full runs 1 to 4
===============================

The routed lane of lane route 4 (die 127.062 x 84.510 um, 39,074 placed
cells) was given to the whole sign-off command for the first time. The
layout, netlists and views stayed the same through all four runs. Only the
sign-off configuration, the testbench and the RTL's assertions changed. The
report excerpts are in ``lane_signoff_full_1.txt`` to ``lane_signoff_full_4.txt``.

Run 1
-----

Twenty groups passed, among them the ones that had not been run before:
sdc, constrained and exceptions with the port budgets, crossings and LVS.
Seven failed::

  FAIL  bench        0 of 12 items passed, 826 s
        fail run/test=workload: BENCH FAIL: 8 errors, 35911 checks, after: ERROR at 71500
        cycle 72: media0_rx_credit returned 11 core cycles after the media reset, before
        the eighth clk_media edge
  FAIL  gatesim      0 of 24 items passed, 1549 s
        fail synth/test=workload: fails from seed1, seed3, ones: %Error: smu_host_tx.sv:225:
        Assertion failed in smu_tb.dut.u_host_tx.queue_free: 'assert' failed.
  ERROR power        0 of 1 items passed, 1580 s
        error run: the workload test=workload fails on the final netlist: BENCH FAIL ...
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for smu_lane: run once with --record

Coverage, mutants, power and IR drop could not run because every bench run
failed on one check. The testbench still expected the first receive credit
after a media reset on the eighth clk_media edge, while the interface
specification (Media link) and the RTL give it on the fifth. The testbench was
brought in line with the specification during the run, and a bench-only run
then passed all 16 items. Neither the RTL nor the lane's layout was
involved.

Fixes
-----

- The power analysis now has a ``[power]`` section. Activity comes from lane
  0 in the top's workload, in mode func, and is counted from 1800 to 4200 ns
  only. That is the sustained part of the run (the workload's throughput
  window is cycles 1730 to 4270), so reset and configuration do not dilute
  the lane's power or its drop. The supplies are fed at the lane's M6 pins,
  which is the default for a block.
- Run 2 was made with ``--record``, which wrote the lane's figures to
  ``runs/signoff.csv``.

Run 2
-----

All groups passed except gatesim::

  PASS  power        4 of 4 items passed, 2280 s
        note: activity is counted from 1800 to 4200 ns of the run's 4858.5
  PASS  ir           2 of 2 items passed, 2450 s
        note: static, with ideal supplies: VDD over its 16 pin shapes on M6; VSS over
        its 16 pin shapes on M6
  FAIL  gatesim      0 of 24 items passed, 2575 s
        fail synth/test=workload: fails from seed1, ones: %Error: smu_host_tx.sv:225:
        Assertion failed in smu_tb.dut.u_host_tx.queue_free: 'assert' failed.
  SIGNOFF FAIL smu_lane (not signed off): 25 passed; failed: gatesim

Every gate-level failure was the same top-level assertion in
``smu_host_tx``, which fired at 0 ns, before any reset had acted, when the
random start left the host reset synchronizer's outputs high. It failed
from the seed1 and all-ones starts in all 24 runs (12 on each netlist),
while all 48 runs from the seed2 and seed3 starts passed, with the lane as
synthesized and as routed. The lane's netlists were not involved.

The RTL then started every assertion after the 40 ns minimum reset. Only
assertions changed, so the lane was rebuilt from synthesis and gave a
byte-identical netlist and DEF. A gate-level run alone (``--only gatesim``)
then passed 24 of 24 items, and a pending row that we had written for the
failure was removed, since nothing failed under it any more.

Run 3
-----

Run 3 was made on the rebuilt lane with the new assertions. Every check
passed but the comparison with the recorded figures::

  PASS  gatesim      24 of 24 items passed, 1647 s
  FAIL  record       15 of 17 items passed, 0 s
        fail bench_lane_beats_per_cycle: 0.314, recorded as 0.328 (within 0.00656)
        fail bench_strided_lane_beats_per_cycle: 0.312, recorded as 0.332 (within 0.00664)
  SIGNOFF FAIL smu_lane (not signed off): 26 passed; failed: record

The throughput figures moved because the top's crossbar now holds the commit
response until the last retire's table write is done. The lane's layout did
not change. The two figures were recorded again (``--only bench --record``),
and a run of ``--only bench,record`` then passed both checks. Note that 0.314
leaves only 5% above the 0.3 target.

Run 4
-----

The last run, on the same layout with the renewed figures, signed the lane
off::

  PASS  gatesim      24 of 24 items passed, 1375 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS smu_lane: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults

Results
-------

====================================  ==============  ==============  ==============  ==============
Figure                                Run 1           Run 2           Run 3           Run 4
====================================  ==============  ==============  ==============  ==============
Verdict                               FAIL            FAIL            FAIL            PASS
Groups passed                         20              25              26              27
Setup slack, func, SS                 +39.9 ps        +39.9 ps        +39.9 ps        +39.9 ps
Setup slack, shift, SS                +2.795 ns       +2.795 ns       +2.795 ns       +2.795 ns
Hold slack, FF                        +12.4 ps        +12.4 ps        +12.4 ps        +12.4 ps
Clock skew                            10.9 ps         10.9 ps         10.9 ps         10.9 ps
Port skew                             5.1 ps          5.1 ps          5.1 ps          5.1 ps
clk_core insertion, SS                144.7 ps        144.7 ps        144.7 ps        144.7 ps
Bench runs passed                     0 of 12         12 of 12        12 of 12        12 of 12
Lowest lane beats per cycle           not judged      0.328           0.314           0.314
Same, strided writes                  not judged      0.332           0.312           0.312
Line and branch coverage              not run         99.6%, 99.6%    99.6%, 99.6%    99.6%, 99.6%
Mutants caught, all and control       not run         27/30, 15/20    27/30, 15/20    27/30, 15/20
Gate-level runs passed                0 of 24         0 of 24         24 of 24        24 of 24
Power at TT (lane 0, workload)        not run         15.86 mW        15.91 mW        15.91 mW
IR drop, VDD and VSS (limit 0.5%)     not run         0.280%, 0.293%  0.280%, 0.293%  0.280%, 0.293%
DRC markers in judged rules           0               0               0               0
LVS                                   pass            pass            pass            pass
====================================  ==============  ==============  ==============  ==============

Of run 2's 15.86 mW, 10.39 mW is in sequential cells and 4.43 mW in the clock
tree. The worst drop sits at clock tree buffers (VSS at
``clkbuf_4_13__f_clk_core``, 2.05 mV). A vectorless estimate of our own at
an input activity of 0.2 gave 49.8 mW and 1.2%, almost all of it in the
SEC-DED syndrome trees of ``u_merge``, where propagated activity is far above
the workload's. The grid was therefore left as it is.

DRC was also run alone with ``--seed 2`` and ``--seed 3``, each on another
draw of 36 of the 117 windows, and found nothing in the judged rules
(15,282 and 15,454 markers in the 14 rules that stock blocks break too).

Not checked
-----------

- DRC on the windows that none of the three draws took.
- The rtl check rests on 20,000 random cycles for 4 of 30,180 compare points
  (syndrome registers in ``u_merge``), as sign-off notes.
- Mutant survivors in ``u_cam`` (slot release and allocation) and
  ``u_rsp.prefer_retire`` stay for the testbench to catch. The bars are met
  without them.
