# Gilleleje-SMU

Gilleleje-SMU is the shadow merge unit of a persistent-memory DIMM
controller, in ASAP7 at a 1.0 GHz core clock. During a host transaction it
keeps a 32-bit dirty mask for each 256-byte media line and holds the touched
SEC-DED codewords in a partial-line buffer. On commit it merges them into
the home line, or flips the line to its shadow copy when enough words are
dirty. The block is one top level, `smu_top`, with eight copies of one
hardened lane, `smu_lane`, and 16 SRAM macros, in a 6:1 strip between the
host front end (north) and the media back end (south).

![Routed top (route run 17): eight lanes along the south edge, the PLB column at the centre](runs/images/top_route_3.png)

**The design is not signed off.** The lane level is (SIGNOFF PASS); the top
is routed to GDS with 45 router violations left (2 after the eco stage, not
yet signed), and its sign-off run does not pass. What stands open is listed
below and in signoff/pending.

## Targets and measured results

Figures name the run that produced them; runs/ holds each run's record.
Lane figures come from the lane's fourth full sign-off run, which gave
SIGNOFF PASS (runs/lane_signoff_full_4.txt). Top figures come from the top's
third full sign-off run on route run 17, the flow of commit 6bc3bdb
(runs/top_signoff_3.rst), unless the row names another source, and the
throughput from the bench. The RTL of both
is the frozen RTL of commit 98ccdc0.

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
| Top setup slack, SS, func | >= 0 | -34.5 ps, 70 endpoints (miss) | top sign-off (slack) |
| Top hold slack, FF | >= 0 | -16.9 ps func, -32.0 ps shift (miss) | top sign-off (slack) |
| Top routing | clean | 47 violations, 30 shorts (miss); 2 after the eco stage, unsigned | top sign-off (routing, lvs), top route record 3 |
| Top static IR drop (top's share) | <= 2.5% | 39.1% VDD, 27.1% VSS (miss) | top sign-off (ir) |
| Scan shift, every chain | passes | lane 4 chains, top 40 chains (94,051 flops) | project check |
| Four-state control outputs after reset | none unknown | none, both levels | project check |
| Flat timing, SS and FF | >= 0 | func setup -145.3 ps, hold -18.4 ps (miss), on route run 10; not rerun | project check (flat timing) |
| clk_core and divided clock insertion, flat | <= 590 / 710 ps | 538 / 534 ps (SS), on route run 10 | project check (clocks) |
| Skew within each clock and at the crossing flops | <= 100 ps | 63 ps clk_core, 9 ps core to media, 47 ps core to host, on route run 10 | project check (clocks) |
| clk_core insertion, port to lane pins (top's share) | <= 330 ps | about 389 ps (estimate, miss) | top clock tree |
| SLVT share of cells | <= 25% | lane 0.20%, whole block 3.14% | project check (SLVT) |

## Status

Closed:

- Specification, interface, design review table and protocol models
  (`make model`: both models pass, 14 counterexamples recorded).
- The whole RTL at full size with MERGE_SLOTS = 8, the testbench and the
  reference model. All twelve runs pass, and the sign-off command's bench,
  coverage, mutant and gate-level simulation checks pass on both levels.
- RTL freeze at commit 98ccdc0 (doc/plan.rst, RTL freeze).
- The lane from RTL to routed GDS, LEF, Liberty and SPEF, signed off: its
  fourth full sign-off run gave SIGNOFF PASS.
- The top from RTL to a routed database and GDS with its eight lanes and
  16 SRAMs. Its third full sign-off run passes 21 groups: lock, design,
  structure, bench, coverage, placement, crossings, grid, equiv, gatesim,
  macros, parasitics, corners, power, mutants, rtl, clocks, sdc,
  constrained, exceptions and goals.
- clk_core has its own port buffer ahead of the root scan mux, and shift
  mode holds clk_core low, which removes the flat check's inferred
  clock-gating miss at the mux.
- Scan shift through every chain of both levels, and the four-state reset
  check of both levels.

Open (each stands in signoff/pending or in the runs' records):

- The top's route stage leaves 45 violations on M6 at the PLB channels'
  edges and on M4 at the check SRAM stacks (runs/top_route_3.rst). The eco
  stage takes them to 2 on the same database, which has not been signed
  off; the last two lie where the two check SRAMs of a stack abut, and a
  run with the two apart was stopped before its end.
- The top misses setup by 34.5 ps (70 endpoints), func hold by 16.9 ps and
  shift hold by 32.0 ps (the lanes' scan inputs).
- The top's static drop reads 39% at a check SRAM and 27% at a mask-table
  bank. The SRAM grid's M6 straps over those SRAMs meet no M7 strap of one
  rail (runs/top_signoff_3.rst); the fix is not built.
- 185 pins break the slew limit, led by the scan_mode net, which the flow
  leaves unrepaired under case analysis.
- The top's cell count is 64,982 against a locked bar of 42,000. The locked
  `cells` figures are twice the requirements' estimates of 24,000 and
  14,000, which the pending list also records.
- The top's clock tree misses the 330 ps split to the lane pins.
- The top's third sign-off run ended with SIGNOFF FAIL after 3 h 44 min:
  besides the open items above, levels failed on a pending row that had
  nothing left to hold (removed since), and record found no row for the top
  in runs/signoff.csv, since the run was made without --record.
- Flat timing and the flat clock report were not rerun on route run 17.
- CI took 23 minutes on a clean clone of commit 00268bf while a sign-off
  run shared the machine (all 9 steps passed).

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
