Lane sign-off, timing and layout groups
=======================================

After the routed repair worked (see lane routing 1 and 2), the routed lane was
given to the sign-off command with ``--only slack,clocks,electrical,placement,
routing,grid,equiv,structure``. The RTL had changed since the first placement,
so the lane was smaller: 34,810 cells from synthesis (9,888 registers),
37,425 placed before the tree and a die of 127.062 x 84.510 um.

First try
---------

The first try failed one item::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The scan outputs are constant under the functional case analysis, and
``buffer_ports`` passes over constant ports. Leaving ``scan_mode`` free in the
flow gave them buffers, but it also timed ``scan_mode`` through the reset
synchronizers to ``media_phase`` and the media outputs, which missed by up to
288 ps on paths that never switch in either mode. We put the case analysis
back and now buffer every output that ``buffer_ports`` leaves, by hand and
under ``set_dont_touch``, next to its pin.

Result
------

All eight groups passed::

  PASS  grid         7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    6 of 6 items passed
  PASS  equiv        5 of 5 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed

===========================  ==============  =================
Figure                       Sign-off        Flow's own report
===========================  ==============  =================
Setup slack, func, SS        +29.7 ps        +2.8 ps
Setup slack, shift, SS       +2.765 ns
Hold slack, FF               +14.2 ps        +14.2 ps
Hold slack, SS               +38.8 ps        +32.1 ps
clk_core mean arrival, SS    147.0 ps        147.3 ps
clk_media mean arrival, SS   134.2 ps        134.5 ps
Clock skew                   17.7 ps
Port skew                    11.5 ps
Clock slew at registers      28.9 ps
Router violations            0               0
Utilization                  61.7%           61.7%
===========================  ==============  =================

The flow's setup figure is lower because the flow leaves ``scan_en`` free,
so the scan enable and shift paths are timed at the core period too. Its
worst path is ``media_phase`` against clk_core, which sign-off also times.

Not run
-------

- The sdc, constrained and exceptions groups wait for the lane's port budgets
  in the sign-off configuration; the early run showed no other fault.
- Bench, coverage, mutants, gate simulation, crossings, power, IR drop, DRC
  and LVS were not run on this layout.
