Top constraints, early sign-off 1 to 5
======================================

The top's two SDC files went through ``signoff run signoff/smu_top.toml
--early`` on the synthesized netlist (runs 1 to 3) and on the globally placed,
stitched DEF of the first placement (run 4). The lane had no Liberty at the
paths that the configuration names, so paths into and out of the lanes were
not judged.

Runs 1 and 2
------------

Run 1 failed two groups::

  FAIL  sdc          19 of 21 items passed
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
        fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns
  FAIL  constrained  10 of 12 items passed
        fail input_delay/func: 1 inputs have no set_input_delay: clk_scan
        fail input_delay/shift: 1 inputs have no set_input_delay: clk_core

In functional mode clk_scan is now held low by case analysis (the tester
holds it), and in shift mode clk_core, which the root mux leaves unused, is
timed as a plain input with the 3.0 ns of every shift port.

Run 2 took the scan ports' delays out of the functional mode, which passed
the sdc group but failed the constrained group on all 32 lane chain inputs,
since they reach the scan pins of the chain heads::

  fail input_delay/func: 32 inputs have no set_input_delay: scan_in[0], ...

Runs 3 and 4
------------

Run 3 gave the chain inputs their 0.5 ns against clk_core again. Run 4 gave
the chain outputs theirs too, which the flow's own check needs: without an
output delay, scan_out[31:0] are unconstrained endpoints behind the lanes.
Both then failed only on the missing port limit for the scan ports in
functional mode (run 4 shown)::

  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  sdc          19 of 21 items passed
        fail input_delay/func: scan_in[0], ... and 37 more: no [[timing.port]] gives input_ns
        fail output_delay/func: scan_out[0], ... and 29 more: no [[timing.port]] gives output_ns
  PASS  constrained  12 of 12 items passed

Run 5
-----

Run 5 read a copy of the configuration with two changes: the lane's views at
the paths where the lane flow writes them (build/smu_lane/6_final.lef and
build/smu_lane/views/smu_lane_*.lib), and a port limit of 0.5 ns in and out
for scan_in and scan_out in functional mode. With the lanes' arcs in place,
every group ran in full and passed::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_host_n, rst_media_n
  PASS  sdc          21 of 21 items passed
  figures: timed_endpoints=48507 exceptions=9 excepted_endpoints=96 max_delays_ns=4
  SIGNOFF PARTIAL smu_top_test

========================  ======  ======  ======  ======  ======
Group                     Run 1   Run 2   Run 3   Run 4   Run 5
========================  ======  ======  ======  ======  ======
placement (taps)          N/A     N/A     N/A     PASS    N/A
exceptions                PASS    PASS    PASS    PASS    PASS
sdc                       FAIL    PASS    FAIL    FAIL    PASS
constrained               FAIL    FAIL    PASS    PASS    PASS
========================  ======  ======  ======  ======  ======

The divided clocks needed no combinational master clock: the kit's ICG has
an arc from CLK to GCLK only, so OpenSTA traces clk_media and clk_host through
the gate and not through its enable register.

Open
----

- signoff/smu_top.toml itself still lacks both changes of run 5, so the CI
  step on it fails the sdc group.
- The placed DEF (run 4) was judged with the lanes' paths left out.
