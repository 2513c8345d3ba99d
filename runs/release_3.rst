Release run 3
=============

``make signoff`` on a clean clone of commit 6df4443 with an empty build
folder, 22:48 to 01:43 UTC. It rebuilds both levels, runs sign-off on each
with --record, then the project's checks, the final and layout equivalence
of both levels with their fault runs, and the row-bound proof of host
ingress with its fault run. Every step passed (``failed: none``).

The lane's outputs equal those of release run 2. The top's final DEF equals
that of route run 42 (sha256 5ca8a454...), so the flow rebuilds the top
from committed files.

::

  SIGNOFF PASS smu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS smu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  clock_share: PASS SS 6_final.odb, SS.spef, clk_core mean 409 min 398 max 419, clk_media mean 402 min 392 max 412 (ps, top's share 420)
  flat_timing: PASS func FF smu_top flat, setup 251.2 ps, hold 2.7 ps
  flat_timing: PASS shift FF smu_top flat, setup 2489.9 ps, hold 1.2 ps
  clock_report: PASS SS smu_top flat, clk_core skew 62 insertion 564, clk_media skew 26 insertion 554, ...
  ir_sum: PASS, worst rail: lane 0.293% + top 1.670% = 1.962%, limit 3%

=========================  ==============  ==============
Figure                     Release run 2   Release run 3
=========================  ==============  ==============
Top setup, SS              +22.7 ps        +19.5 ps
Top hold, FF               +4.7 ps         +1.7 ps
Top cell area              14,916 um2      15,045 um2
Clock share, latest pin    430.4 ps FAIL   418.9 ps
Flat clk_core insertion    577 ps          564 ps
Flat hold, func / shift    +4.2 / +0.3 ps  +2.7 / +1.2 ps
Top final equivalence      undecided       PASS (x as any value)
Row-bound proof            not run         PASS, fault run found
=========================  ==============  ==============

The top's final equivalence takes the RTL's x as any value; it is backed by
the row-bound proof, whose reset assumption (the resets held until the
host-side flush) is argued from the power-up reset and not proved. The
clock share meets its 420 ps by 1.1 ps and the top's hold slack is 1.7 ps;
both margins are thin.

The layout picture of this run is runs/images/top_release_3.png.

Not run: ``signoff run --release``.
