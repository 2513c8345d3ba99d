# Gilleleje-SMU

Gilleleje-SMU is the shadow merge unit of a persistent-memory DIMM
controller, in ASAP7 at a 1.0 GHz core clock. During a host transaction it
keeps a 32-bit dirty mask for each 256-byte media line and holds the touched
SEC-DED codewords in a partial-line buffer. On commit it merges them into
the home line, or flips the line to its shadow copy when enough words are
dirty. The block is one top level, `smu_top`, with eight copies of one
hardened lane, `smu_lane`, and 16 SRAM macros, in a 6:1 strip between the
host front end (north) and the media back end (south).

![Top placement: eight lanes along the south edge, the PLB column at the centre](runs/images/top_place_2.png)

**The design is not signed off.** The lane level is (SIGNOFF PASS); the top is not. What stands open is listed below and in
signoff/pending.

## Targets and measured results

Figures name the run that produced them; runs/ holds each run's record.
Lane sign-off figures come from the lane's fourth full sign-off run, which
gave SIGNOFF PASS (runs/lane_signoff_full_4.txt, on the RTL as of commit
98ccdc0), top
figures from the top's flow reports at placement and clock tree
(runs/top_place_2.rst, runs/top_cts_1.rst), and the throughput from the
bench on the current RTL.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, lowest lane | >= 0.3 merged beats/cycle | 0.314 | bench, test=workload (commit 98ccdc0) |
| Divider phase after every reset | checked by the bench | passes in all 12 runs | bench |
| Lane setup slack, SS, func | >= 0 | +39.9 ps | lane sign-off |
| Lane hold slack, FF | >= 0 | +12.4 ps | lane sign-off |
| Lane clock insertion (lane's share) | <= 260 ps | 145 ps mean | lane sign-off (clocks) |
| Lane clock skew | <= 100 ps | 10.9 ps | lane sign-off (clocks) |
| Lane static IR drop (lane's share) | <= 0.5% | 0.293% at 15.9 mW | lane sign-off (ir, power) |
| Lane utilization at the floorplan | 58% | 58.0% (61.7% routed) | lane flow |
| Lane cells (planned 24,000) | locked bar 1.5 x 48,000 | 34,810 | lane synthesis, MERGE_SLOTS 8 |
| Top cells (planned 14,000) | locked bar 1.5 x 28,000 | 65,960 | top synthesis (miss) |
| Outline | 6:1 | 1097.8 x 182.8 um, 6.006:1 | top floorplan |
| Channels between lanes | <= 12 um | 11.61 um | top floorplan |
| SLVT share of cells | <= 25% | lane 0.4%, top 6.7% | lane and top placement |
| Top setup WNS at placement, clk_core | within 5% (-50 ps) | -25.5 ps | top placement, ideal clocks |
| clk_core insertion, port to lane pins (top's share) | <= 330 ps | 389 ps (estimate, miss) | top clock tree |
| clk_core insertion, port to registers | <= 590 ps | about 527 ps (estimate) | top clock tree |
| clk_host skew at the top | <= 100 ps | 88.9 ps (estimate) | top clock tree |
| Top routing | no overflow | global route short on 148 gcell edges (miss) | top route |
| Top sign-off, flat timing, top IR | SIGNOFF PASS | not run | |


## Status

Closed:

- Specification, interface, design review table and protocol models
  (`make model`: both models pass, 14 counterexamples recorded).
- The whole RTL at full size with MERGE_SLOTS = 8, the testbench and the
  reference model. All twelve runs pass, and the sign-off command's bench and
  mutant checks pass on both levels.
- The lane from RTL to routed GDS, LEF and Liberty, signed off: its fourth
  full sign-off run gave SIGNOFF PASS.
- The top through placement and clock tree in the repository's flow.

Open (each stands in signoff/pending or in the runs' records):

- The top's cell count is 65,960 against a locked bar of 42,000. The locked
  `cells` figures are twice the requirements' estimates of 24,000 and
  14,000, which the pending list also records.
- The top does not route yet: the global route is short of tracks where the
  PLB column's bank channels cross the strip, and the tree misses the 330 ps
  split by about 59 ps.
- No sign-off run of the top, no flat timing and no top IR analysis have
  been made.
- CI took 20.5 minutes on a clean clone, most of it in the top's mutant
  runs (17 minutes).


## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the sign-off command's lock, design, bench and mutant checks on both
levels, the lane's flow through global placement with its own checks for
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, an equivalence proof of that netlist against the RTL,
the early sign-off runs of both levels and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make lane-final`, `make lane-views` | the lane from RTL to routed GDS, LEF and Liberty |
| `make LEVEL=smu_top place` | the top through placement, with the lane's views |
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
