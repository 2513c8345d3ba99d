Top route runs 31 to 33
=======================

These runs follow top sign-off run 4 (route run 26). Each starts from the
same synthesis of the frozen RTL, at 8 threads, in a build folder of its
own, and was stopped or judged at the end of its route stage before the
next was started. Sign-off figures come from runs of the sign-off command with --only
ir,slack,electrical,routing on the run's final database.

IR drop at the SRAMs
--------------------

The ir report of sign-off run 4 lists the current of every grid resistor.
Tracing the largest currents from the worst macros' M4 pins upward showed
that the drop sat below M6 (the plan, Power grid, has the segment tables):
at mask-table bank 7, 54% in the strip's 0.12 um M5 strap that crosses the
bank once, 22% in the two V5 cuts where that strap meets the macro grid's
sparse M6, and 28% in the M4 pin and its two V4 cuts; at the check SRAMs
58% in two V5 cuts that carried 3.6 mA. The cells beside the banks and at
the top of the check stacks sat on the same M5 straps, so their 2.95% and
3.7% had the same cause and not M7, M8 or the bump pitch.

Run 31 gave each kind of macro a grid of its own: M5 straps 0.312 um wide,
one pair every 2.7 um, over every SRAM; over the mask-table banks, which
stand above their lanes where no column bus crosses, M6 straps at the
strip's 5.4 um pitch and two M7 straps of each rail; M8 straps every 10 um
for each rail in place of 20 um, since M8 carries no signal.

================  ==================  ==================
Worst drop        Route run 26        Route run 31
================  ==================  ==================
Banks             7.57% / 7.46%       1.95% / 1.30%
Check SRAMs       5.19% / 6.80%       2.47% / 2.84%
Data SRAMs        3.74% / 3.75%       2.23% / 1.77%
Cells             2.95% / 3.70%       1.43% / 1.87%
Lanes' pins       0.23% / 0.25%       0.13% / 0.17%
================  ==================  ==================

VDD is given first, then VSS. In run 31 VDD met the 2.5% share and VSS
missed it at the upper check SRAMs (19.9 mV at
u_plb.g_bank[2].u_check.u_macro). The trace there put 25% in the M4 pin,
24% in the M5-M6 cuts, 24% in the one M7 strap of the rail that crosses
the check SRAM, and the rest in M8 and M9, so run 33 gave the check SRAMs
two M7 straps of each rail and M8 straps every 5.4 um, 1.1 um apart.

================  ==================
Worst drop        Route run 33
================  ==================
Banks             1.09% / 0.94%
Check SRAMs       1.66% / 1.28%
Data SRAMs        1.67% / 1.22%
Cells             1.27% / 1.29%
Lanes' pins       0.11% / 0.13%
================  ==================

Sign-off --only ir on run 33::

  Worstcase IR drop: 1.17e-02 V   Percentage drop  : 1.67 %   (VDD)
  Worstcase IR drop: 9.00e-03 V   Percentage drop  : 1.29 %   (VSS)

The ir group failed only on the pending row that nothing failed under,
which then left the list. With the lane's 0.293% the sum is 1.96% against
3%.

Check SRAM gap
--------------

With the upper check SRAM of each stack 0.48 um above the lower one, the
route of run 31 ended with no violation, and the eco stage found none
(run 26: 2 at the stack abutments). Route run 27 had lost 52 ps with the
same gap. In run 31 the worst setup path again crossed the PLB column
(u_lane3/rsp_valid into crossbar stage 3, -55 ps in the flow, -77 ps at
sign-off), through a net of 81 um between its pins that the router laid
over 332 um, 169 um of them on M7, around the column. The registers of
crossbar stage 3 straddle the column in run 26 too (x from 454 to 648 um),
so the stack's 0.48 um is not what moved them. What costs setup is the
routing over the column, where the wider M5 straps of run 31 may also
have taken tracks; run 33, with the same straps, ended at -56.9 ps on a
different path across the column (PLB read data into lane 7).

Scan inputs in the functional mode
----------------------------------

From run 31 on the functional SDC removes the setup check of paths from the
scan_in ports (the plan, Scan). The seven endpoints of sign-off run 4 are
gone from the setup report.

Slew
----

The ten worst slew pins of run 31 (0.47 to 0.54 ns against 0.32 ns) are
on nets that the router laid over 2.6 to 5 times their pins' Manhattan
distance (for example 268 um for 80 um, 332 um for 81 um, 158 um for
31 um), mostly on M5 to M7 around the PLB column and the bank channels.
Their drivers are BUFx3 to BUFx12 repeaters, so the repeater spacing
is not the cause; the detours are. The PLB read registers, worst in run 26,
are no longer among them.

Runs
----

- Run 31: run 26 with the macro grids, the check SRAM gap and the
  functional false path. Route: 26 violations after the first detailed
  route, none at the end; setup -97.1 ps after routing, -55.4 ps at the
  kept round 8; hold stage to +25.2 ps in shift. Sign-off --only: IR
  2.47% (VDD, passes) and 2.84% (VSS), setup -77.2 ps at 11 endpoints
  (func SS), hold +1.0 ps, 128 slew pins and one capacitance pin at SS,
  routing clean.
- Run 32: run 31 with the PLB read registers and their enable gates
  moved beside their SRAM pins at placement, and the port buffers kept
  out of buffer removal. Placement met setup (+23.4 ps), but after the
  tree the read paths to lane 7 missed by 128 ps: the registers' clock
  came 55 ps later at the column, and the 600 um to lane 7 ran through a
  chain of BUFx2. The route stage stood at -149 ps in its routed repair
  and was stopped.

- Run 33: run 31 with M8 straps every 5.4 um, two M7 straps of each rail
  over the check SRAMs, and the port buffers kept out of buffer removal.
  Route: no violation at the end, setup -54.9 ps at the kept round 2
  (rounds 3 to 12 undone); the hold stage left the functional hold at
  -2.4 ps at FF (media2_rx_data[170] into lane 2, with the port buffer and
  two delay cells), since its rounds were undone. Sign-off --only: IR
  1.67% and 1.29% (both pass), routing clean, setup -56.9 ps at 15
  endpoints (u_plb.bank_data_q[123] to u_lane7/shd_rsp_data[131]), hold
  +0.5 ps, 64 slew pins at SS (worst 0.756 ns), and clk_scan reaching the
  root mux without a port buffer.

A last step for the hold stage, one delay cell in front of each end that
still missed hold, was tried on run 33's route (outside the repository):
the cell that the tool placed at the lane pin could not be legalized
(DPL-0038, 4 sites short). Since sign-off read hold met, it was not kept.

========================================  ======  =========  ======
Figure                                    Run 31  Run 32     Run 33
========================================  ======  =========  ======
Violations at the end of the route stage  0       (stopped)  0
Setup at the kept round (flow, SS)        -55.4   -149.2     -54.9
Hold at the kept round (flow)             +10.1   -1.6       -2.4
Sign-off setup, func SS                   -77.2              -56.9
Sign-off hold                             +1.0               +0.5
Sign-off IR, VDD / VSS (%)                2.47 /             1.67 /
                                          2.84               1.29
Sign-off slew pins, SS                    128                64
========================================  ======  =========  ======

Run 33 is the flow of commit c818c85, which the release run rebuilds.
