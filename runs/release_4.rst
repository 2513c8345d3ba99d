Release run 4
=============

``make signoff-release`` on a clean clone of commit bc0a684 with an empty
build folder, 06:23 to 08:34 UTC. It rebuilds both levels, runs
``signoff run signoff/smu_lane.toml --release --out build/signoff/smu_lane``
and ``signoff run signoff/smu_top.toml --release --out build/signoff/smu_top``,
then the project's checks, the final and layout equivalence of both levels
with their fault runs, and the row-bound proof of host ingress with its
fault run. Every step passed (``failed: none``).

::

  SIGNOFF PASS smu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS smu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       17 of 17 items passed, 0 s                      (each level)
  mutants/all (lane):     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  mutants/all (top):      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
  mutants/control (both): 90 % (at least 70), 18 of 20 caught
  clock_share: PASS SS 6_final.odb, SS.spef, clk_core mean 409 min 398 max 419, clk_media mean 402 min 392 max 412 (ps, top's share 420)
  flat_timing: PASS func FF smu_top flat, setup 251.2 ps, hold 2.7 ps
  flat_timing: PASS shift FF smu_top flat, setup 2489.9 ps, hold 1.2 ps
  clock_report: PASS SS smu_top flat, clk_core skew 62 insertion 564, clk_media skew 26 insertion 554, ...
  ir_sum: PASS, worst rail: lane 0.293% + top 1.670% = 1.962%, limit 3%

Both levels' layouts equal those of release run 3: the top's final DEF has
the same SHA-256 (5ca8a454...), and every sign-off figure of both levels
is the same except the mutant counts, which rose with the new cases.

=========================  ================  ==================
Figure                     Release run 3     Release run 4
=========================  ================  ==================
Lane verdict               PASS (27, plain)  PASS (28, release)
Top verdict                PASS (29, plain)  PASS (30, release)
Lane mutants, all drawn    28 of 30          29 of 30
Top mutants, all drawn     27 of 30          28 of 30
Top mutants, control       17 of 20          18 of 20
Bench runs                 12                12
Top setup, SS              +19.5 ps          +19.5 ps
Top hold, FF               +1.7 ps           +1.7 ps
Clock share, latest pin    418.9 ps          418.9 ps
=========================  ================  ==================

Against the plain run, the release run adds the record check, which
compares the run's figures with runs/signoff.csv instead of writing them
(17 of 17 at each level), and requires an empty pending list, which
signoff/pending is.

First attempt
-------------

The first attempt, on commit 255ffcc from 06:04, stopped after the lane's
sign-off, which failed its design check::

  FAIL  design       13 of 14 items passed, 53 s
          fail bench/runs: 14 runs (at most 12)
  SIGNOFF FAIL smu_lane (not signed off): 27 passed; failed: design; ...

The two new bench runs of runs/mutants_2.rst made fourteen, and sign-off
allows twelve. CI on that commit failed the same check in its lane and top
function steps. Both cases now end the limits run, and the mutants groups
were run again on them before this run started (runs/mutants_2.rst). We
stopped the attempt's top build, and its sign-off of the top did not run.

The layout picture of this run is runs/images/top_release_4.png, and the
floorplan picture runs/images/top_floorplan_release_4.png
(``make LEVEL=smu_top floorplan-picture``).

Not run: the top's DRC deck outside the windows that sign-off sampled.
