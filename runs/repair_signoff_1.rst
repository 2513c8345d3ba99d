Sign-off run of the mended RTL
==============================

``make signoff`` on a clean clone of commit 9d3d8a3 with an empty build
folder, from 00:34 UTC. It rebuilt both levels from the mended RTL to GDS
and their hand-off views, ran ``signoff run signoff/NAME.toml --record`` on
each level, and then the project's checks.

::

  SIGNOFF PASS smu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL smu_top (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Lane
----

The lane rebuilt from the mended RTL (the count of owed media answers and
the clocked core-reset views of cmd_ready, rsp_valid and shd_req_valid)
signs off with every check passing:

=====================  ==============  ================
Figure                 Gated lane      Mended lane
                       (runs/power_1)  (this run)
=====================  ==============  ================
Synthesized cells      20,079          20,208
Setup, SS              +33.3 ps        +43.4 ps
Hold, FF               +11.7 ps        +11.2 ps
Power, TT              6.654 mW        6.721 mW
Static IR drop                         0.299%
Router violations      0               0
=====================  ==============  ================

Top
---

The top's flow ran to the end, but its route did not close: the route
stage left 10,518 violations and did not repair timing on them ("the route
is far from closing"), the fast-corner hold stage repaired nothing for the
same reason (-55.4 ps before and after, by the flow's extraction), and the
routed ECO rerouted 3,689 nets and ended with 28,602 violations. The cause
is the congestion of the PLB column that runs/top_route_10.rst traces to
the paired PLB write; the picture runs/images/top_floorplan_repair_1.png
shows the column's routing.

Sign-off of the top (``--record``):

==========  ======  ============================================================
Group       Result  Figure
==========  ======  ============================================================
lock,       PASS    bench 16 of 16, mutants 28 caught in the main draw and 17
size,               of 20 in the control draw (survivors in
design,             runs/mutants_3.rst), gate-level bench 24 of 24
bench,
coverage,
mutants,
gatesim
structure,  PASS    crossings 5 of 5 with the narrowed reset waiver
placement,
grid,
equiv,
crossings,
macros,
rtl
parasitics  PASS    static IR drop within the top's 2.5%
corners
power
ir
electrical  FAIL    155 pins over the slew limit at SS, 107 at TT, 93 at FF;
                    worst load_slew39325/A 772 ps against 320 ps
slack       FAIL    setup -309.1 ps func SS (637 endpoints,
                    u_xbar.u_completion.read_pointer to
                    u_xbar.response_item[77]); hold -4.0 ps func FF (3
                    endpoints), -11.0 ps shift FF (7 endpoints, scan_in[10] to
                    u_lane2/scan_in[2])
lvs         FAIL    168 shorts
drc         FAIL    9 rules: M2.S.6 5, M3.S.6 4, M4.S.2 1,110, M5.S.2 996,
                    M6.S.2 1,514, M7.S.2 228, V4.S.1-2-3 132, V5.S.1-2-3 691,
                    V6.S.1-2-3 675, on 418 of the die's 2,090 windows
routing     FAIL    39 of 43 rules, 33,262 markers, all between x = 473 and
                    624 um (the PLB column spans 492 to 606 um)
==========  ======  ============================================================

The clocks, sdc, constrained, levels and goals checks pass as well: the
top's power is 193.54 mW against its 225 mW goal (its own part, less
eight lanes of 6.721 mW, 139.8 mW against the 136.2 mW of review finding
R17). The run took from 01:54 to 03:56 UTC, two thirds of it in the
clock and constraint audits of the two modes at SS.

The gated lane's input hold, which release 1.2's top missed by 18.7 ps at
the lanes' command inputs (runs/top_signoff_5.rst), is not among the
misses: the worst functional hold endpoint is now inside host ingress. The
setup and slew misses lie on the nets that go round the column, so they
are not judged apart from the route.

Project checks
--------------

The script's last line was ``failed: signoff_smu_top verdict_smu_top
checks equivalence_fault_top equivalence_layout_fault_top`` (04:03 UTC).

::

  clock_report: FAIL SS smu_top flat, clk_core skew 122 insertion 653, clk_media skew 53 insertion 583, ...
  clock_report: FAIL FF smu_top flat, clk_core skew 104 insertion 413, clk_media skew 41 insertion 381, ...
  clock_share: FAIL SS 6_final.odb, SS.spef, clk_core mean 424 min 404 max 444, clk_media mean 425 min 405 max 445 (ps, top's share 420)
  flat_timing: FAIL func SS smu_top flat, setup -321.6 ps, hold 29.2 ps
  flat_timing: FAIL func FF smu_top flat, setup 167.8 ps, hold -5.0 ps
  flat_timing: FAIL shift FF smu_top flat, setup 2382.6 ps, hold -52.4 ps
  ir_sum: PASS, worst rail: lane 0.299% + top 1.681% = 1.980%, limit 3%
  final equivalence fault run: FAIL, exit 1 where a difference (exit 1) was due
    (equivalence fault: host_in_ready is driven by HB1xp67_ASAP7_75t_R, not a buffer)

The scan shift of every chain (4 in the lane, 40 at the top), the
four-state reset of both levels, the reset views, the SLVT share, the
channels, the IR sum and the scan-noise bench pass, as do the fault runs of
the project's checks, both floorplan checks, the final equivalence of the
lane and of the top, the top's layout equivalence and the host rows proof
with its fault run. The clock, clock share and flat timing misses lie on
the same unclosed route. The two equivalence fault runs could not plant
their inverter, because a hold buffer drives host_in_ready in this layout
and the fault script takes only a buffer; they fail, as a check that
cannot run must.

