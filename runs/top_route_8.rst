Top route runs 39 to 42: the lane trunk's arms
==============================================

Release run 2 (route run 38) missed the top's share of the clock insertion
delay: lane 2's clk_core pin was at 430.4 ps at SS with sign-off's
parasitics, against 420 ps. Runs 39 to 42 restart the top from release run
2's placement (run 40 and later from its tree stage) with the flow's thread
counts, and change only the lane trunk.

Cause
-----

The lane trunk's arm ``clk_trunk_0_3`` feeds the pair buffers of lanes 0/1
and 2/3 over 139 um each at y = 90.3 um, the first row above the lanes. On
route run 38 its wire held 84 um of M7 beside its 277 um of M6: the branch
to lanes 2/3 climbed in steps to y = 125 um and back between x = 302 and
374 um. The wire delay to ``clk_pair_2_3_buffer/A`` was 46.4 ps with a slew
of 158 ps, against 28.5 ps and 111 ps to the lanes 0/1 pair, and the slower
slew cost the pair buffer another 5 ps.

Two things stand on that row:

- Each mask-table bank (y = 89.7 to 123.3 um, pins on its left edge) has M6
  straps of its own at 90.5 to 91.2 um and every 5.4 um above, 2.7 um below
  the core's straps. A wire at 90.3 um has to leave M6 at every bank it
  crosses.
- The wires to the banks' and lanes' pins fill M6 there. Over x = 312 to
  377 um at y = 91.2 to 93.2 um, 148 signal nets hold M6 wires (run 42).

Runs
----

Figures marked "session" come from the flow's own extraction with the kit's
rules, as the mean of early and late arrival at the lane pins in the
functional mode at SS; on run 38 they read 19.3 ps below sign-off's
parasitics (411.1 against 430.4 ps), and 19.4 ps below on run 41.

======  =====================================  ==========  ==========  ============  ===========
Run     Change                                 Route,      Final,      M7 on arms    ECO exact
                                               session     session     0_3 / 1_3     setup
======  =====================================  ==========  ==========  ============  ===========
38      none (release run 2)                   407.9 ps    411.1 ps    84 / 38 um    +9.9 ps
39      whole trunk routed first, M6-M7        395.8 ps    403.5 ps    59 / 56 um    +2.7 ps
40      trunk on the first strap-free row      426.2 ps    stopped     128 / 100 um  not run
41      both of the above                      384.7 ps    391.8 ps    38 / 34 um    +0.3 ps
42      strap-free row, arms and pair nets     402.3 ps    398.6 ps    79 / 39 um    +27.6 ps
        routed first
======  =====================================  ==========  ==========  ============  ===========

- Run 39 (route hook, ``route_first_nets`` of the whole trunk). Lanes 2/3
  came 23.6 and 16.1 ps earlier, but the right half's arm now stepped round
  bank 5's straps and lanes 4/5 came 16 to 19 ps later.
- Run 40 (trunk row only, at 91.53 um, 7 rows above the lane entries).
  Among the signal wires the arms took longer detours; the pair buffers'
  input slew rose to 148 to 182 ps. Stopped after the route stage.
- Run 41 (both). All eight lanes within 11 ps at the route stage, pair
  inputs at 299 to 307 ps with 109 to 116 ps of slew. Sign-off --only
  slack,electrical: latest lane pin 411.2 ps, setup +23.8 ps, hold +2.8 ps,
  but the electrical group failed: the ECO found 57 pins over a slew or load
  limit at SS (5 at TT and FF) and undid both rounds of its repair, each of
  which cost 17.6 ps of setup. The worst pins lie on nets round the PLB
  column (``load_slew36373``, 200 um for 55 um of distance, 404 ps of slew),
  which the reordered routing moved.
- Run 42 (trunk row, and only ``clk_trunk_*_3`` and ``clk_pair_*`` routed
  first). The arm to lanes 0/1 still steps round bank 1 (79 um of M7), but
  the latest pin is 12.5 ps earlier than on run 38 and the nets round the
  PLB column are left to the router as before.

Sign-off figures of run 42
--------------------------

From ``signoff run --only slack,electrical`` on run 42's final database,
``make clock-share-SS clock-share-FF`` and ``make check-flat-timing`` on
its parasitics (the lane's from release run 2):

::

  PASS  electrical   13 of 13 items passed, 704 s
  PASS  slack        42 of 42 items passed, 705 s
  figures: period_ns=1 setup_slack_ns=0.019535 hold_slack_ns=0.001694
  clock_share: PASS SS 6_final.odb, SS.spef, clk_core mean 409 min 398 max 419,
    clk_media mean 402 min 392 max 412 (ps, top's share 420)

=============================  ==============  ==============
Figure                         Run 38          Run 42
=============================  ==============  ==============
Latest lane pin, SS            430.4 ps        418.9 ps
Mean lane pin, SS (clk_core)   401.1 ps        409.3 ps
Latest lane pin, FF            296.0 ps        283.4 ps
Setup, func, SS                +22.7 ps        +19.5 ps
Hold, FF                       +4.7 ps         +1.7 ps
Slew and load pins over        0               0
Flat func SS setup             +26.5 ps        +33.1 ps
Flat func FF hold              +4.2 ps         +2.7 ps
Flat shift FF hold             +0.3 ps         +1.2 ps
=============================  ==============  ==============

The latest pin meets the top's share by 1.1 ps, and the hold slack is
thinner than on run 38. The mean rose by 8 ps, because lanes 0 to 3 now
arrive together at the later of their two arms' times. Run 42's settings
are committed in 11f281c (flow) and f0694e5 (route hook); release run 3
rebuilds them from a clean clone.
