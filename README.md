# Gilleleje-SMU

Gilleleje-SMU is the shadow merge unit of a persistent-memory DIMM
controller, in ASAP7 at a 1.0 GHz core clock. During a host transaction it
keeps a 32-bit dirty mask for each 256-byte media line and holds the touched
SEC-DED codewords in a partial-line buffer. On commit it merges them into
the home line, or flips the line to its shadow copy when enough words are
dirty. The block is one top level, `smu_top`, with eight copies of one
hardened lane, `smu_lane`, and 16 SRAM macros, in a 6:1 strip between the
host front end (north) and the media back end (south).

![Routed top (route run 26): eight lanes along the south edge, the PLB column at the centre](runs/images/top_route_4.png)

**The design is not signed off.** The lane level is (SIGNOFF PASS); the top
is routed to GDS with 2 router violations left, and its sign-off run does
not pass. What stands open is listed below and in signoff/pending.

## Targets and measured results

Figures name the run that produced them; runs/ holds each run's record.
Lane figures come from the lane's fourth full sign-off run, which gave
SIGNOFF PASS (runs/lane_signoff_full_4.txt). Top figures come from the top's
fourth full sign-off run on route run 26, the flow of commit 344f61e
(runs/top_signoff_4.rst), unless the row names another source, and the
throughput from the bench. The RTL of both is the frozen RTL of commit
98ccdc0.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, lowest lane | >= 0.3 merged beats/cycle | 0.314 | bench, test=workload |
| Divider phase after every reset | checked by the bench | passes in all 12 runs | bench |
| Lane setup slack, SS, func | >= 0 | +39.9 ps | lane sign-off |
| Lane hold slack, FF | >= 0 | +12.4 ps | lane sign-off |
| Lane clock insertion (lane's share) | <= 260 ps | 145 ps mean | lane sign-off (clocks) |
| Lane clock skew | <= 100 ps | 10.9 ps | lane sign-off (clocks) |
| Lane static IR drop (lane's share) | <= 0.5% | 0.293% at 15.9 mW | lane sign-off (ir, power) |
| Lane utilization at the floorplan | 58% | 58.0% (61.7% routed) | lane flow |
| Lane cells (planned 24,000) | locked bar 1.5 x 48,000 | 34,810 | lane synthesis, MERGE_SLOTS 8 |
| Top cells (planned 14,000) | locked bar 1.5 x 28,000 | 64,982 (miss) | top sign-off (size) |
| Outline | 6:1 | 1097.8 x 182.8 um, 6.006:1 | top floorplan |
| Channels between lanes | <= 12 um | 11.61 um | top floorplan |
| Top setup slack, SS, func | >= 0 | -25.5 ps, 7 endpoints, all scan inputs (miss) | top sign-off (slack) |
| Top hold slack, FF | >= 0 | +0.5 ps, func and shift | top sign-off (slack) |
| Top routing | clean | 2 violations (miss); no LVS short, no DRC marker | top sign-off (routing, lvs, drc) |
| Top static IR drop (top's share) | <= 2.5% | 7.57% VDD, 7.46% VSS (miss) | top sign-off (ir) |
| Scan shift, every chain | passes | lane 4 chains, top 40 chains (94,055 flops) | project check, route run 26 |
| Four-state control outputs after reset | none unknown | none, both levels | project check |
| Flat timing, SS and FF | >= 0 | func setup -80.3 ps (scan inputs), hold -1.0 ps (miss), on route run 26 | project check (flat timing) |
| clk_core and divided clock insertion, flat | <= 590 / 710 ps | 557 / 553 ps (SS), on route run 26 | project check (clocks) |
| Skew within each clock and at the crossing flops | <= 100 ps | 74 ps clk_core (78 at FF), 8 ps core to media, 48 ps core to host, on route run 26 | project check (clocks) |
| clk_core insertion, port to lane pins (top's share) | <= 330 ps | about 389 ps (estimate, miss) | top clock tree |
| SLVT share of cells | <= 25% | lane 0.20%, whole block 3.44% | project check (SLVT), route run 26 |

## Status

Closed:

- Specification, interface, design review table and protocol models
  (`make model`: both models pass, 14 counterexamples recorded).
- The whole RTL at full size with MERGE_SLOTS = 8, the testbench and the
  reference model. All twelve runs pass, and the sign-off command's bench,
  coverage, mutant and gate-level simulation checks pass on both levels.
- RTL freeze at commit 98ccdc0 (doc/plan.rst, RTL freeze).
- The lane from RTL to routed GDS, LEF, Liberty and SPEF, signed off: its
  fourth full sign-off run gave SIGNOFF PASS, and its fifth, in a new build
  folder, again (runs/lane_signoff_full_5.txt).
- The top from RTL to a routed database and GDS with its eight lanes and
  16 SRAMs (route run 26). Its fourth full sign-off run (1 h 47 min, with
  --record) passes 21 groups: lock, design, structure, bench, placement,
  crossings, coverage, equiv, grid, gatesim, power, parasitics, macros,
  corners, mutants, rtl, exceptions, clocks, constrained, sdc and goals.
  lvs and drc found nothing and failed only on pending rows left from run
  3 (removed), and record wrote the top's figures to runs/signoff.csv.
- Every SRAM's macro grid carries both rails' M7 straps, so every SRAM has
  both rails' M6-M7 vias; the drop fell from 39.1% to 7.57%.
- The nets of scan_mode, held by case analysis, are repaired for slew at
  placement and after the tree.
- A stage after routing repairs hold at the fast corner alone in each
  mode; hold is met in func and shift at every corner.
- No LVS short and no DRC marker on the top; CI passes (9 of 9 steps, 9
  minutes, on a clean clone of commit a6c6bd3).
- Scan shift through every chain of both levels, and the four-state reset
  check of both levels.

Open (each stands in signoff/pending or in the runs' records):

- Routing: 2 M4 spacing violations where the two check SRAMs of a stack
  abut. Setting them 0.48 um apart clears them, but both runs with the gap
  missed setup by 50 ps or more (runs/top_route_4.rst).
- Setup: -25.5 ps at 7 endpoints, all from scan_in ports into the lanes'
  scan inputs, which carry the delay cells that shift hold needs; flat
  timing reads -80.3 ps on the same kind of path, and hold -1.0 ps at one
  endpoint.
- IR: 7.57% (VDD) and 7.46% (VSS) at the mask-table banks' own nodes
  against the 2.5% share; the grid beside them reads up to 2.95% and 3.7%.
  Denser M5 straps over the SRAMs made it worse; the fix is not found.
- Electrical: 166 pins over the slew limit (PLB read data, repeater chains)
  and one host input without a port buffer.
- The top's cell count is 64,982 against a locked bar of 42,000. The locked
  `cells` figures are twice the requirements' estimates of 24,000 and
  14,000, which the pending list also records.
- The top's clock tree misses the 330 ps split to the lane pins.
- levels failed in the top's whole run because the new build folder held
  no run of the lane; the lane's fifth full run then gave SIGNOFF PASS, and
  the top's levels group passed in a run of its own (--only levels).
- IR sum: lane 0.293% + top 7.567% = 7.860% against 3%.
- mutants passes, but 8 mutants survive at the top and 8 in the lane
  (listed in runs/top_signoff_4.rst); no test has been written against
  them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the lane's flow through global placement with its own checks for
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, an equivalence proof of that netlist against the RTL,
the early sign-off runs of both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make lane-final`, `make lane-views` | the lane from RTL to routed GDS, LEF and Liberty (stages synth to route, eco, final) |
| `make LEVEL=smu_top final` | the top to routed GDS, with the lane's views |
| `make lane-handoff`, `make top-handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC in build/handoff/LEVEL |
| `make signoff` | both levels from a clean checkout to GDS, each level's sign-off run and the project's checks |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, channels, clocks, flat timing, IR sum |
| `make model` | the protocol models (outside CI) |
| `scripts/run_bench.sh` | all twelve testbench runs in Verilator |
| `tools/four_state_bench.sh` | the same runs in the four-state simulator |

The project needs the `signoff` command, which is its sign-off: a design is
signed off only when `signoff run` prints SIGNOFF PASS at every level and
the project's own checks pass. Synthesis, place and route, simulation and
equivalence run on the team's tools, whose versions and roles are in
tools/README.rst; every command of theirs lives in tools/. OpenROAD,
Verilator, KLayout and rumur are the open tools used beside them.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | testbench and packet-level reference model |
| formal/ | Murphi models of the transaction rules and the lane pipeline |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts, one per stage, shared and by level |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | the project's own checks and CI driver |
| doc/ | plan, interface specification, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | the tool layer |
