Second sign-off run of the mended RTL
=====================================

The top of commit f105400 (one codeword bus for the paired PLB write,
17.28 um bank channels, the register tree's root buffer moved up its
channel; runs/top_route_11.rst), rebuilt from synthesis in a clean clone
with the lane of a clean run, then signed off with ``--record`` and checked
by the project's checks.

How it ran
----------

- Lane: ``make signoff`` on a clean clone of commit 21082c1 with an empty
  build folder, from 06:23 UTC, built the lane to GDS and its hand-off views
  and gave SIGNOFF PASS (27 checks). Its run was stopped after the lane,
  since its top was the one that commit b624ba5's route record describes.
- Top: a clean clone of commit f105400, into whose empty build folder the
  lane's build, hand-off and sign-off folders of that run were copied. The
  lane's inputs are the same in both commits (every commit between them
  changes the top's flow, records or documents), and ``make lane-handoff``
  rebuilt nothing (no stage's inputs changed). The steps of
  ``scripts/signoff.sh`` then ran from ``make top-handoff`` on, from 06:58
  UTC, without the lane's sign-off step.

::

  SIGNOFF PASS smu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN smu_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

"Open" means that each failed check has its row in signoff/pending; the
rows were those of commit f105400, written for the previous run, and now
carry this run's figures.

Lane
----

As in runs/repair_signoff_1.rst: setup +43.4 ps at SS, hold +11.2 ps at
FF, 6.721 mW, 20,208 cells, a clean route and DRC.

Top build
---------

==========================  ===================================================
Stage                       Result
==========================  ===================================================
Tree                        root buffer moved from (568.296, 101.520) to
                            (568.296, 154.980) um
Route stage                 last detailed route 0 violations; routed repair
                            kept setup -31.2 ps (round 11), 109 pins over a
                            slew or load limit
Fast-corner hold            func +10.1 ps before, +25.0 ps after; shift -40.9
                            ps before, +25.0 ps after; 4,790 hold buffers in
                            all; no violation
Routed ECO                  13 clock leaf drivers resized for the register
                            clock pins' slew at TT, clk_scan's port buffer;
                            rerouting them left 46 violations and setup
                            -134.1 ps; the routing ECO ended with 819
                            violations
==========================  ===================================================

The ECO's reroute moved the register tree's root net again: on the ECO's
database its west arm reads 396.7 ps of slew at
clkbuf_1_0_0_clk_registers/A (720.4 ps in the route of commit b624ba5),
and clknet_5_8__f_clk_registers reads up to 258.7 ps at its leaf buffers.

Top sign-off (``--record``)
---------------------------

============  ======  ============================================================
Group         Result  Figure
============  ======  ============================================================
lock,         PASS    bench 16 of 16, mutants 2 of 2 with survivors 17, 19, 98
size,                 and 105 (the reasons of runs/mutants_1.rst), gate-level
design,               bench 24 of 24, crossings 5 of 5, equivalence 6 of 6
bench,
coverage,
mutants,
gatesim,
structure,
placement,
crossings,
equiv,
grid,
macros,
rtl
parasitics,   PASS    static IR drop within the top's 2.5%; power 193.78 mW
corners,              against the 225 mW goal
power, ir
exceptions,   PASS
clocks,
constrained,
sdc,
levels,
goals
electrical    OPEN    77 pins over the 320 ps slew limit at SS, 29 at TT, 21 at
                      FF; worst load_slew41583/A 603 ps
slack         OPEN    setup -117.0 ps func SS, 113 of 36,956 endpoints, 2.71 ns
                      in all, worst u_host_rx.read_position[5] to
                      u_host_rx.read_position[0]; 41 of 42 items pass, hold
                      among them (+0.03 ps in the record)
lvs           OPEN    71 shorts
drc           OPEN    M4.S.2 25, M5.S.2 8, M6.S.2 136, V4.S.1-2-3 2,
                      V5.S.1-2-3 31, V6.S.1-2-3 13, on 418 of 2,090 windows
routing       OPEN    963 markers in 24 of 28 items, all in the bank channels
                      (x = 526 to 565 um); 369 end-of-line keep-outs and 267
                      shorts on M6
============  ======  ============================================================

Against the first sign-off run of the mended RTL: router markers 33,262 to
963, LVS shorts 168 to 71, setup -309.1 to -117.0 ps, hold -11.0 ps to a
pass, slew pins at SS 155 to 77.

The run took from 07:55 to 09:46 UTC; routing and DRC took the first
hour, the clock and constraint audits of both modes at SS the rest.

Next steps
----------

- Keep the register tree's root net short through the ECO: the route
  stage's result (0 violations, setup -31.2 ps) is lost when the ECO's
  reroute moves it. Either hold that net's wires through the ECO, or build
  the register tree from the lane trunk's two arms, so that no net of it
  crosses the column.
- The clock leaf resizing of the ECO touches 13 drivers at the centre;
  rerouting their nets is what reopened the route in the bank channels.

Project checks
--------------

The script's last line was ``failed: verdict_smu_top checks`` (09:58 UTC).

::

  clock_report: FAIL SS smu_top flat, clk_core skew 186 insertion 712, clk_media skew 27 insertion 577, clk_host skew 6 insertion 532, ...
  clock_report: FAIL FF smu_top flat, clk_core skew 182 insertion 486, clk_media skew 22 insertion 376, clk_host skew 8 insertion 312, ...
  clock_share: FAIL SS 6_final.odb, SS.spef, clk_core mean 429 min 423 max 439, clk_media mean 430 min 424 max 439 (ps, top's share 420)
  clock_share: PASS FF 6_final.odb, FF.spef, clk_core mean 287 min 282 max 297, clk_media mean 285 min 279 max 294 (ps, top's share 420)
  flat_timing: FAIL func SS smu_top flat, setup -122.6 ps, hold 31.3 ps
  flat_timing: PASS func FF smu_top flat, setup 234.6 ps, hold 0.2 ps
  flat_timing: PASS shift SS smu_top flat, setup 2052.8 ps, hold 31.3 ps
  flat_timing: PASS shift FF smu_top flat, setup 2406.2 ps, hold 0.2 ps
  ir_sum: PASS, worst rail: lane 0.299% + top 1.733% = 2.032%, limit 3%
  final equivalence fault run: PASS, the inverter at host_in_ready was found
    (equivalence fault: inverter after output34961 (HB2xp67_ASAP7_75t_R) at host_in_ready)

The scan shift of every chain (4 in the lane, 40 at the top), the
four-state reset of both levels, the reset views, the SLVT share, the
channels, the IR sum, the scan-noise bench, the fault runs of the project's
checks, both floorplan checks, the final equivalence of the lane and of the
top with its fault run, the top's layout equivalence with its fault run and
the host rows proof with its fault run pass. The lane's utilization prints
its listed miss (47.8% against 58%). The clock report, clock share and
flat timing misses at SS come from the register tree's root net, whose west
arm the routed ECO sent round the column again.
