Lane DRC 1 and 2
================

The routed lane went through the sign-off DRC group (``--only drc``) after its
timing and layout groups had passed.

Run 1
-----

The deck found one class of error that stock blocks do not have::

  FAIL  drc          3 of 4 items passed, 405 s
        fail rule/V1.S.3: 39 of 'Min. corner-to-corner spacing between two V1 instances'
        at (33.73, 66.40), (33.73, 71.30), (55.33, 76.16) and 36 more

Every marker sat on a row boundary under an M5 strap (x = 33.73 um is the
seventh M5 strap at 1.38 + 6 x 5.4 um). The grid had M1 rails alone and
reached the M5 straps through via stacks from M1, whose V1 cuts came too close
to the cells' own V1 cuts.

Fix
---

The rails got an M2 copy, joined to M1 along the rows, and the stacks now start
on M2 (``add_pdn_connect`` M1 to M2, M2 to M5, M5 to M6). That is the pattern of
the kit's stock grid.

Result
------

=============================  ==================  ==================
Figure                         M1 rails only       M1 and M2 rails
=============================  ==================  ==================
V1.S.3 markers (36 windows)    39                  0
DRC group                      FAIL                PASS (3 of 3)
Router violations              0                   0
Setup WNS at SS (flow report)  +2.8 ps             +15.1 ps
Hold WNS at FF (flow report)   +14.2 ps            +12.4 ps
=============================  ==================  ==================

The sign-off timing and layout groups passed again on the new grid (slack,
electrical, routing, grid, placement and equiv), with a setup slack of
+39.9 ps at SS and a hold slack of +12.4 ps at FF.

Not checked
-----------

- The deck ran on 36 of the die's 117 windows, as sign-off draws them; other
  windows need ``--seed``.
- 15,939 markers lie in 14 rules that stock blocks break too, which sign-off
  does not judge.
- LVS was not run.
