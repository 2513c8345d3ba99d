Top sign-off 1 and 2
====================

The top went through `signoff run signoff/smu_top.toml` twice, on routed
databases that differ only in the names of the clock trunk's buffers. Both
runs read the lanes through their Liberty views and abstracts, so the lane
itself is judged by its own sign-off (SIGNOFF PASS, lane sign-off 4).

Run 1 (route run 10, commit b5bd50c)
------------------------------------

Seven groups could not read the routed netlist::

  ERROR rtl  ... final.v:343830: ERROR: Cannot add cell `\clk_host_branch'
  because a signal with the same name was already created

The trunk script named each buffer after the net it drives, so 33 cells
shared their names with wires. rtl, structure, crossings, equiv, power, ir
and gatesim stopped on it, and the same 31 nets lost their parasitics. The
trunk's buffers are now NAME_buffer on net NAME (commit 9147feb), and the
run was stopped during drc. Its lines are in runs/top_signoff_full_1.txt.

Run 2 (commit 9147feb)
----------------------

The route was rebuilt from the clock tree and ended as run 10 did, with
2,476 router violations. The run was stopped after 2 h 14 min, when the slow
corner's timing audit sessions of both modes had run for 100 minutes without
an end, so clocks, sdc, constrained, exceptions, levels, goals, faults and
record gave no verdict. The lines are in runs/top_signoff_full_2.txt.

==============  ======  =========================================================
Group           Result  Figure
==============  ======  =========================================================
structure       PASS    6 of 6
equiv           PASS    6 of 6
rtl             PASS    7 of 7
gatesim         PASS    24 of 24
bench           PASS    16 of 16
coverage        PASS    3 of 3
mutants         PASS    2 of 2
power           PASS    4 of 4
grid, macros    PASS    7 of 7, 19 of 19
size            OPEN    64,982 cells against 42,000
crossings       FAIL    reset inputs of the lanes (listed since, see below)
slack           OPEN    setup -140.3 ps SS, hold -21.0 ps FF func, -36.6 ps FF shift
electrical      FAIL    162 pins over the slew limit; clk_core has no port buffer
lvs             FAIL    253 shorts
ir              FAIL    38.4% VDD, 26.9% VSS at the SRAMs
routing         OPEN    4 of 33 rules pass
drc             FAIL    3 of 10 rules, 349 markers in 7 rules over the west bank channel
==============  ======  =========================================================

Diagnosis
---------

- crossings. rst_core_n and rst_media_n reach the lanes' reset pins, which
  the check cannot see into. Each lane releases both through its own
  synchronizers, which the lane's sign-off checks. The pins are now listed
  in signoff/smu_top.toml with that reason, and `--only crossings` passes
  (4 of 4 items, 184 s).
- slack, electrical, lvs and routing follow from the route that does not
  close. The router skips its routed repair then (RCX-0943), so setup and
  hold are those of the global route's repair on extracted wires. The worst
  setup path starts at the crossbar's request mask and ends at its input
  head (-140.3 ps), and the PLB reads to the outer lanes come next. The
  worst hold endpoints are the lanes' scan inputs fed from the top's
  scan_in ports.
- ir. The worst points are a check macro of bank 3 and mask-table bank 6,
  both SRAMs. Two causes are open: the route's shorts join VDD and VSS to
  signal nets, and the SRAM grid's M6 was thinned in the same run without
  checking that its M5 straps still join M6 inside the macro grid.
- clk_core meets the root scan mux with no buffer between (port_buffers).
  The tree script places the mux under the pin and drives it straight from
  the port. The timing audits that did not end may be tied to this, since
  the clk_core input selects the clock ahead of the reference pin there;
  that was not checked.

Project checks on run 2
-----------------------

==========================  ===================================================
Check                       Result
==========================  ===================================================
Scan shift, top             PASS, 40 chains, 94,051 flops (stitched netlist)
Clocks, func, SS            PASS, clk_core skew 63 ps, insertion 538 ps; clk_media 534 ps; crossing skew 9 ps (media), 47 ps (host)
Clocks, func, FF            PASS, clk_core skew 77 ps, insertion 359 ps
Flat timing, func, SS       FAIL, setup -145.3 ps at 165 endpoints, hold +15.0 ps
Flat timing, func, FF       FAIL, hold -18.4 ps at 129 endpoints
Flat timing, shift          FAIL, hold -4.59 ns on an inferred gating check
SLVT share                  PASS, 3.14% of 424,623 cells, channels 11.56 to 11.63 um
IR sum                      not run, the top's own figure fails
==========================  ===================================================

Flat timing agrees with sign-off's view-based slack within 5 ps (setup
-145.3 against -140.3 ps, hold -18.4 against -21.0 ps). In shift mode the
flat script times the clk_core input against clk_scan at the root scan mux,
which synthesis built from plain gates, as a clock-gating check. Sign-off
does not report it, and the script does not yet set it aside, so the shift
rows stay failed.
