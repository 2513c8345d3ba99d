Power of release 1.2, before and after clock gating
===================================================

Sign-off's power figure at TT on the workload, as in release 1.1: the lane
over its window of the top's workload (1,800 to 4,200 ns, lane 0), the top
over the whole run (4,994.5 ns). Release 1.1's figures are those of
release run 4 (runs/release_4.rst). Release 1.2's lane figures are the
lane's sign-off run with --record on the build of the release 1.2
candidate (SIGNOFF PASS, 27 checks); the top's are a partial sign-off run
(``--only parasitics,slack,electrical,power``) on the top built on that
lane, whose top is not closed (see below). Every figure that rests on the
SRAMs is an estimate: their models are typical only, and sign-off counts
each SRAM twice, from its Liberty and from the analysis' estimate.

Lane
----

=====================  ===========  ===========  ======
Figure (mW)            Release 1.1  Release 1.2  Change
=====================  ===========  ===========  ======
Sequential             10.353       2.993        -71%
Clock network          4.434        2.713        -39%
Combinational          1.124        0.947        -16%
Leakage                0.008        0.032        +0.024
Total                  15.911       6.654        -58%
=====================  ===========  ===========  ======

Sequential, clock and combinational power add up to the total; leakage is
inside them and is given apart. The target of the plan is 11.1 mW or less
(``[[goal]]`` in signoff/smu_lane.toml): met, with 4.4 mW to spare.
Leakage rose fourfold, from the LVT clock gates and the timing repair's
LVT and SLVT cells, but stays under 0.5% of the lane's power.

Top
---

=================================================  ===========  ===========
Group (mW)                                         Release 1.1  Release 1.2
=================================================  ===========  ===========
Eight lanes, each at its own sign-off figure       127.289      53.232
SRAMs, analysis estimate and typical Liberty       106.623      106.616
Top's registers (sequential)                       15.016       15.059
Top's combinational cells                          9.013        9.251
Top's clock network                                7.919        8.205
Sign-off's figure                                  265.859      192.364
Top's own part (the figure less eight lanes)       138.570      139.132
=================================================  ===========  ===========

The SRAMs' row is sign-off's macro power less the eight lanes. The top's
target, 225 mW or less (``[[goal]]`` in signoff/smu_top.toml), is met
with 32.6 mW to spare. The top's own part, which the plan holds to 136.2
mW (review finding R17), is missed: 139.1 mW. The top's own registers
are not gated in release 1.2, because the top's route did not close with
its own clock gates in four runs (runs/top_route_9.rst); its own part
rose by 0.6 mW with the hold buffers of this build.
