Third sign-off run of the mended RTL
====================================

Both levels of the RTL with every repair (the retire port, READ turns, the
lane outputs' early reset clear and the codeword staging), rebuilt from an
empty build folder in a clean clone, signed off with ``--record`` and
checked by the project's checks.

How it ran
----------

``make signoff`` on a clean clone of commit 6267333 from 12:40 UTC built
the lane to GDS and its hand-off views and signed it off (SIGNOFF PASS,
27 checks). Its top build stopped at the routed ECO's placement check:
clkbuf_leaf_176_clk_registers had slid into the gap that a data SRAM's
halo cuts out of its row. Commit 1a27045 keeps a slid leaf inside a row.
The clone was brought to that commit (it changes ``flow/eco.tcl`` and
``flow/top/eco.tcl`` and records only), ``make lane-handoff`` rebuilt the
lane's ECO stage, whose output was the same database as before (the lane's
route is clean, so its ECO passes through), and nothing after it, so the
lane's GDS, abstract, netlist and views kept their checksums. The steps of
``scripts/signoff.sh`` from ``make top-handoff`` on then ran from 14:09 UTC
on the top's route and hold databases, which no change had touched.

::

  SIGNOFF PASS smu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL smu_top (not signed off): 23 passed; failed: clocks; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Lane
----

=================================  ==========================================
Figure                             Result
=================================  ==========================================
Setup, func SS                     +40.9 ps
Hold, shift FF (worst)             +8.4 ps
Cells (synthesis)                  21,181 (20,208 before the retire port,
                                   READ turns and codeword staging)
Power (bench activity)             6.982 mW
Static IR drop                     0.306%
clk_core insertion, mean at SS     154.6 ps, skew 17.3 ps, clock-pin slew
                                   29.7 ps
Coverage                           99.7% of lines, 99.6% of branches
Mutants                            2 of 2 items; survivors 94 and 96
Router violations, DRC             0, 0 judged
=================================  ==========================================

The two surviving mutants are those of runs/mutants_1.rst under new
numbers: 94 is the core-domain copy of rst_core_n never asserted (reason 2
there; the lane's outputs now clear from the first clocked stage, which the
mutant leaves alone), and 96 is the last beat of a frame ignoring
order_passed (reason 3). The old survivor 24 (prefer_retire) is gone with
the response port's retire kind.

Top build
---------

==========================  ===================================================
Stage                       Result
==========================  ===================================================
Synthesis                   67,788 cells (the lanes as blocks)
Route stage                 first extraction setup -55.4 ps; routed repair
                            kept round 13, setup -15.6 ps, hold +10.2 ps, 155
                            pins at or over a limit; last detailed route 0
                            violations
Fast-corner hold            func +4.3 ps before, +10.2 ps after; shift +5.1
                            ps before and after. The func repair kept its
                            first round although its reroute left 51
                            violations on M6 in the west bank channel (x =
                            531 to 535 um, "more nets than tracks"), and the
                            stage ended with 51
Routed ECO                  12 clock leaves widened in their rows (one slid
                            4.4 um), 22 nets routed again, 69 violations left
                            and not reduced by a further call; 6 register
                            clock pins of u_plb.g_queue[4] at 60.2 to 61.9 ps
                            at TT; the limit repair kept 3 rounds: setup +1.8
                            ps, 142 pins over a slew or load limit at SS; the
                            routing ECO's further call left 53 violations
==========================  ===================================================

Top sign-off (``--record``)
---------------------------

============  ======  ============================================================
Group         Result  Figure
============  ======  ============================================================
lock, size,   PASS    bench 16 of 16, coverage, mutants 2 of 2 with survivors 17,
design,               19, 98 and 104 (reasons 4, 5, 7 and 8 of
bench,                runs/mutants_1.rst; 104 was 105), gate-level bench 24 of
coverage,             24, crossings 5 of 5, equivalence 6 of 6, macros 19 of 19
mutants,
gatesim,
structure,
placement,
crossings,
equiv, grid,
macros, rtl
parasitics,   PASS    power 195.83 mW against the 225 mW goal; static IR drop
                      1.73% against the top's 2.5%
corners,
power, ir
exceptions,   PASS
constrained,
sdc, levels,
goals
clocks        FAIL    2 register clock pins of u_plb.g_queue[4] at 61.5 ps at TT
                      against 60 ps (no pending row then; one now)
electrical    OPEN    120 pins over the 320 ps slew limit at SS, 57 at TT, 43 at
                      FF, worst rebuffer41853/A 869.5 ps; one pin over its load
                      limit at each corner (rebuffer47530/Y 23.9 fF against
                      23.04 fF)
slack         OPEN    setup +15.8 ps at SS; hold -3.9 ps at FF in func
                      (6 of 36,988 endpoints, 12.4 ps in all) and shift (7),
                      worst u_xbar.g_stage[5].u_stage.pending_kind[0] to
                      u_mask_table.g_bank[5].u_bank.u_macro/wmask_in[12]
lvs           OPEN    32 shorts
drc           OPEN    M6.S.2 6, on 418 of 2,090 windows
routing       OPEN    57 markers in 8 of 12 items, all in the west bank channel
                      (x = 514 to 537 um): 34 shorts, 15 end-of-line
                      keep-outs, 3 end-of-line spacings, one corner and one
                      metal spacing on M6, two shorts on M2 and one on M7 (the
                      37 shorts also fail the shorts item)
============  ======  ============================================================

Against the second sign-off run of the mended RTL (runs/repair_signoff_2.rst):

======================  ==============  ==============
Figure                  Second run      This run
======================  ==============  ==============
Router markers          963             57
LVS shorts              71              32
DRC rules with markers  6 (215)         1 (6)
Setup, func SS          -117.0 ps       +15.8 ps
Hold, FF                met             -3.9 ps
Slew pins at SS         77              120
======================  ==============  ==============

Cause
-----

Every routing, DRC and LVS marker lies in the west bank channel between
data SRAM 0's check macro and data SRAM 1, where the router reports more
nets than M6 tracks. The route stage closes there, but every later reroute
in the channel (the hold buffers, the clock leaves' nets, the limit
repair's rounds) leaves a few dozen violations that further calls do not
clear. The slew pins are the nets that the limit repair could not buffer,
since each of its later rounds left violations in the same channel and was
undone. The hold miss is a write-mask pin of mask-table bank 5, at the
east end of the channel's traffic, where the sign-off extraction reads a
few picoseconds less than the flow's. The two clock pins over 60 ps at TT
hang on a leaf that the ECO widened for that very limit: on the wires it
judged they met the aim, but its net, routed again in the channel, came
out longer.

Project checks
--------------

The script's last line was ``failed: signoff_smu_top verdict_smu_top
checks`` (16:59 UTC). Every other step passed: the fault runs, both
floorplan checks (every scan flop on a chain), the final equivalence of
both levels, the top's equivalence fault run, the host rows proof and its
fault run, and the top's layout equivalence and its fault run.

::

  clock_report: FAIL SS smu_top flat, clk_core skew 81 insertion 591, clk_media skew 35 insertion 589, clk_host skew 7 insertion 545, ...
  clock_report: PASS FF smu_top flat, clk_core skew 85 insertion 395, clk_media skew 29 insertion 395, clk_host skew 9 insertion 319, ...
  clock_share: FAIL SS 6_final.odb, SS.spef, clk_core mean 428 min 419 max 439, clk_media mean 420 min 411 max 432 (ps, top's share 420)
  clock_share: PASS FF 6_final.odb, FF.spef, clk_core mean 290 min 282 max 300, clk_media mean 286 min 278 max 296 (ps, top's share 420)
  flat_timing: PASS func SS smu_top flat, setup 14.2 ps, hold 27.6 ps
  flat_timing: FAIL func FF smu_top flat, setup 276.0 ps, hold -2.9 ps
  flat_timing: PASS shift SS smu_top flat, setup 2093.2 ps, hold 11.6 ps
  flat_timing: FAIL shift FF smu_top flat, setup 2465.8 ps, hold -62.4 ps
  ir_sum: PASS, worst rail: lane 0.306% + top 1.733% = 2.039%, limit 3%

The clock report's one problem is ``clk_core insertion delay 590.6 ps,
limit 590``. The shift-mode hold misses are the host output ports against
clk_scan, whose port net carries two repeaters of the route stage's repair
(rebuffer73171 and rebuffer73172). Scan shift (40 chains of the top, 4 of
the lane), the four-state reset check, reset views, SLVT share, scan noise
and the lane's utilization report (49.7% after scan stitching, the listed
miss) ran as before.

Next steps
----------

- Give the west bank channel more M6 tracks, or take load off it: the
  plan's channel width of 17.28 um was set for the route stage alone.
  Wider channels, M6 straps thinned over the channel, or moving the check
  macros so that fewer buses cross data SRAM 1's pin edge.
- Repair hold at the fast corner within the route stage's own rounds, or
  with the channel left out of the hold repair's buffering, so that the
  hold stage does not reopen the route.
