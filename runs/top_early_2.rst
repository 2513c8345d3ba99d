Top constraints, early sign-off 6 and 7
=======================================

CI builds the top's netlist on a fresh checkout, where the lane has no views.
The top's configuration in flow/top/config.mk then keeps smu_lane as a black
box of its RTL ports (LEVEL_BLACK_BOXES), and `make ci-early-top` runs
synthesis and ``signoff run signoff/smu_top.toml --early``.

Before that, `make ci-early-top` from the repository root built the top into
build/smu_lane from the lane's RTL, because the outer make exported the
lane's BUILD and LEVEL_RTL and the inner one took them from the environment
(both are set with ``?=``)::

  inputs changed: build/smu_lane/hash/synth.sha
  ERROR: [SV-001] there is no module 'smu_top' to be a top

The level wrappers and CI targets now start the inner make without them.

Run 6 is `make ci-early-top` in a copy of the working tree without build/
(65,960 cells synthesized, 4 min 53 s in all). Run 7 is the same early run
on the repository's netlist of the seventh placement run, with the lane's
views in place. Both read the functional SDC that holds the lanes' scan_out
pins at 0, which is the tenth exception::

  Run 6
  PASS  exceptions   3 of 3 items passed, 260 s
  PASS  constrained  12 of 12 items passed, 274 s
        note: there is no Liberty yet for smu_lane (build/smu_lane/views/smu_lane_SS.lib),
        so its paths, unconstrained endpoints and unclocked registers were not judged
  PASS  sdc          21 of 21 items passed, 275 s
  SIGNOFF PARTIAL smu_top (not signed off): 3 passed; not applicable: lock, placement

  Run 7
  PASS  lock         2 of 2 items passed, 0 s
  PASS  exceptions   3 of 3 items passed, 279 s
  PASS  constrained  19 of 19 items passed, 280 s
  PASS  sdc          21 of 21 items passed, 287 s
  figures: timed_endpoints=48548 exceptions=10 excepted_endpoints=104 max_delays_ns=4

=============  ==============  ==============
Group          Run 6           Run 7
=============  ==============  ==============
lock           N/A             PASS
placement      N/A             N/A
exceptions     PASS            PASS
constrained    PASS            PASS
sdc            PASS            PASS
=============  ==============  ==============

In run 6 the lock check did not apply, because the checkout it ran in had
no locked limits to compare its own with.

The flow's own constraint check (flow/checks.tcl) on the top's stitched
placement now lists 16 unconstrained endpoints in each mode, the lanes'
rst_core_n and rst_media_n pins, down from 48: the lanes' views now carry
the chains' arcs, and the remaining pins carry a setup check that the views
make from the synchronizers' recovery check. Sign-off counts them as bounded
by set_max_delay.
