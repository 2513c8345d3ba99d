# Gilleleje-SMU

Gilleleje-SMU is the shadow merge unit of a persistent-memory DIMM
controller, in ASAP7 at a 1.0 GHz core clock. During a host transaction it
keeps a 32-bit dirty mask for each 256-byte media line and holds the touched
SEC-DED codewords in a partial-line buffer. On commit it merges them into
the home line, or flips the line to its shadow copy when enough words are
dirty. The block is one top level, `smu_top`, with eight copies of one
hardened lane, `smu_lane`, and 16 SRAM macros, in a 6:1 strip between the
host front end (north) and the media back end (south).

<img src="runs/images/top_floorplan_release_4.png" width="720" alt="Floorplan of the routed top, release run 4: eight lanes along the south edge, each lane's mask-table bank above it, the PLB column's data and check SRAMs at the centre, drawn three times larger below">

The picture names the lanes and the 16 SRAMs over the top's routing, with
the pins as ticks on the north and south edges (flow/top/floorplan_picture.py,
`make LEVEL=smu_top floorplan-picture`). The routed top alone is
runs/images/top_release_4.png.

**Release 1.1 is the signed-off release.** It is commit bc0a684. In
release run 4, `make signoff-release` on a clean clone of that commit with
an empty build folder (runs/release_4.rst), `signoff run --release` gave
SIGNOFF PASS for the lane (28 checks) and for the top (30 checks), and
every project check passed: setup +19.5 ps at SS, hold +1.7 ps at FF, no
pin over a slew or load limit, a buffer at every port, a clean route, DRC
and LVS, 1.67% / 1.29% of IR drop, the top's share of the clock insertion
(418.9 ps against 420 ps) and the top's final equivalence against the RTL
(the RTL's x taken as any value, beside a proof that host ingress never
reads past its five rows).

**The current commit is not signed off.** The commits after release 1.1
gate the lane's clocks (release 1.2) and mend faults of the frozen RTL
(Current state below). The lane with every mend is signed off. The top laid
out from it, in the latest run, passes every sign-off group but slack and
electrical, hold included, and the project's flat clock check and flat
hold; it misses setup by 13.1 ps at SS on one endpoint, breaks the slew
limit at 3 pins at SS, and misses the clock share by 4 ps and flat setup by
8.7 ps, so it is not signed off (Latest sign-off run below). Release 1.1 (commit bc0a684),
the signed-off design, still has the faults in the table of Current state.
The figures in the table below are release 1.1's, and the throughput rows
the bench's on the current RTL.

## Targets and measured results

Lane and top figures come from release run 4, the `make signoff-release`
run of commit bc0a684 on a clean clone with an empty build folder
(runs/release_4.rst), and the throughput from the bench on the current
RTL. The RTL of release 1.1 is the frozen RTL of commit 98ccdc0.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, lowest lane | >= 0.3 merged beats/cycle | 0.314 | bench, test=workload |
| Same, 64-byte WRITEs of words o, o+4, ... o+28, back end at 17 clk_media cycles | >= 0.3 merged beats/cycle | 0.305 (0.314 at 16 cycles; release 1.1's RTL 0.219 at 16) | bench, test=strided |
| Divider phase after every reset | checked by the bench | passes in all 12 runs | bench |
| Lane setup slack, SS, func | >= 0 | +39.9 ps | lane sign-off |
| Lane hold slack, FF | >= 0 | +12.4 ps | lane sign-off |
| Lane clock insertion, pin to registers | <= 170 ps (plan's split) | 145 ps mean | lane sign-off (clocks) |
| Lane clock skew | <= 100 ps | 10.9 ps | lane sign-off (clocks) |
| Lane static IR drop (lane's share) | <= 0.5% | 0.293% | lane sign-off (ir) |
| Lane utilization at the floorplan | 58% | 58.0% (59.1% after scan stitching) | lane flow, project check |
| Lane cells | planned 35,000 | 34,810 | lane sign-off (size) |
| Lane die | <= 10,740 um2 | 10,738 um2 | lane sign-off (goals) |
| Top cells | planned 65,000 | 65,079 (size passes) | top sign-off (size) |
| Top die, 6:1 | <= 200,700 um2 | 200,660 um2, 1097.8 x 182.8 um | top sign-off (goals) |
| Channels between lanes | <= 12 um | 11.56 to 11.63 um | project check (channels) |
| Top setup slack, SS, func | >= 0 | +19.5 ps | top sign-off (slack) |
| Top hold slack, FF | >= 0 | +1.7 ps | top sign-off (slack) |
| Top slew, capacitance, port buffers | within limits | 0 pins over at SS, TT, FF (worst 312.6 ps of 320); every port buffered | top sign-off (electrical) |
| Top clock-pin slew, TT | <= 60 ps | 56.1 ps worst | top sign-off (clocks) |
| Top routing, DRC, LVS | clean | clean, no DRC marker, no LVS fault | top sign-off |
| Top static IR drop (top's share) | <= 2.5% | 1.67% VDD, 1.29% VSS | top sign-off (ir) |
| IR drop, lane plus top | <= 3% | 1.962% | project check (IR sum) |
| Scan shift, every chain | passes | lane 4 chains, top 40 chains (94,055 flops) | project check |
| Four-state control outputs after reset | none unknown | none, both levels | project check |
| Flat timing, SS and FF | >= 0 | func SS setup +33.1 ps; hold +2.7 ps func FF, +1.2 ps shift FF | project check (flat timing) |
| clk_core and divided clock insertion, flat | <= 590 / 710 ps | 564 / 554 ps (SS) | project check (clocks) |
| Skew within each clock and at the crossing flops | <= 100 ps | 62 ps clk_core (73 at FF), 9 ps core to media, 46 ps core to host | project check (clocks) |
| clk_core insertion, port to lane pins (top's share) | <= 420 ps (plan's split) | 418.9 ps latest, 409.3 ps mean; clk_media 412.0 ps | project check (clock share) |
| SLVT share of cells | <= 25% | lane 0.20%, whole block 2.67% | project check (SLVT) |
| Final netlist equal to the RTL, test inputs low | proved | lane proved; top proved from the reset with the RTL's x taken as any value, and its row bound proved; top final netlist equal to its synthesized netlist, register by register | project checks (final and layout equivalence, row bound) |

## Status at release 1.1

Closed:

- Specification, interface, design review table and protocol models
  (`make model`: both models pass, 14 counterexamples recorded).
- The whole RTL at full size with MERGE_SLOTS = 8, the testbench and the
  reference model. All twelve runs pass in Verilator and in the four-state
  simulator, and the sign-off command's bench, coverage, mutant and
  gate-level simulation checks pass on both levels. Directed cases written
  against the 16 surviving mutants killed 6 (runs/mutants_1.rst), and two
  cases at the end of the limits run kill lane 30 and top 94 and check the
  PLB arbiter's stated bound, which kills top 30 (runs/mutants_2.rst).
- RTL freeze at commit 98ccdc0 (doc/plan.rst, RTL freeze).
- The lane from RTL to routed GDS, LEF, Liberty and SPEF, signed off
  (SIGNOFF PASS in the release run, as in its fourth and fifth runs).
- The top's supply grid: a grid of its own for each kind of SRAM and M8
  straps every 5.4 um took the static drop from 7.57% / 7.46% to
  1.67% / 1.29% (doc/plan.rst, Power grid; runs/top_route_5.rst).
- The top's route: the check SRAMs of each stack stand 0.48 um apart, and
  the route ends with no violation.
- The scan inputs' functional setup check is removed by a false path, with
  its reason in the plan (Scan); a bench run on the final netlists with
  scan_in random in every cycle matches the reference model, and the lane's
  final netlist is proved equal to the RTL with the test inputs held low.
- Hold is met in func and shift at every corner at sign-off.
- The top's cells (65,079) against the corrected planned 65,000, with a
  table by unit in the plan (Top cells by unit).
- Hold flat at FF in both modes, scan shift through every chain of both
  levels, four-state reset, SLVT share, channels, floorplan and the IR sum.
- Hand-off views of both levels (`make handoff`), the pin tables and the
  integration notes (doc/integration.rst).
- The top from RTL to routed GDS, signed off (SIGNOFF PASS in release
  run 2): setup met once the routed repair stopped buffering against
  neighbour noise (runs/top_route_6.rst); the slew pins, the clock-pin slew
  and clk_scan's port buffer closed by the top's routed ECO, which sizes
  nine clock leaves, buffers clk_scan and repairs limits on exact
  extraction (doc/plan.rst, Routed ECO; runs/top_route_7.rst).
- Flat timing in both modes at SS and FF.
- The top's share of the clock insertion: the lane trunk's buffers stand on
  a row free of the banks' M6 straps and its arms are routed first
  (runs/top_route_8.rst); 418.9 ps at SS in release run 4.
- The top's final equivalence against the RTL, from the reset with the
  RTL's x taken as any value, with its fault run, and a proof that host
  ingress never reads its five-row arrays past row 4 (formal/README.rst).

- The release bars: `signoff run --release` passes on both levels
  (release run 4).
- The pin rule, restated from the route of the 48 top pins that have a
  neighbour on the next track, and the lane's window order as built
  (doc/plan.rst, Pin windows).
- The back end's answer latency bound, 17 clk_media cycles
  (runs/latency_1.rst).

Open (each stands in the runs' records):

- Seven mutants survive with a reason why no legal stimulus exposes them:
  lane 24, 92 and 93, top 17, 19, 98 and 105 (runs/mutants_1.rst).
- The top's share of the clock insertion holds by 1.1 ps and the top's
  hold by 1.7 ps at FF. Both margins are thin.

## Current state (not signed off)

The commits after release 1.1 carry two changes. Release 1.2 gates the
lane's clocks for power and changes no function (doc/plan.rst, Release
1.2). After it, verification of the frozen RTL found six faults, and a check of
the mended RTL found more. Each is mended and has a bench case that fails
on the RTL it was found in:

| Fault | Mend | Bench case (run) |
|---|---|---|
| Responses to requests taken before rst_host_n were sent after it | requests held at a host reset are marked and carried out without a response; READs and pointer reads wait until every READ answer owed at the reset has come | reset_host_owed (reset_host) |
| WRITE responses queued at a core reset were sent, although the reset lost the WRITEs | a core reset drops every response not yet offered on host_out_data | reset_core_queued (reset_core) |
| An acknowledged flip lost its new data at a core reset while host egress held its retire | retires reach the table on a chain of their own beside the response chain | reset_core_retire (reset_core) |
| A read answer owed from before eight core resets was taken for a new read | each lane counts the answers owed on clk_media and drops those owed at a core reset, however many follow | reset_core_wrap (reset_core) |
| rst_core_n cut host_in_ready between clk_host edges | host ingress and the lanes' cmd_ready, rsp_valid and shd_req_valid take the core reset only through clocked stages | reset_core_ready (reset_core); `make check-reset-views` |
| An acknowledged flip lost its new data at a core reset while host egress held a READ response of its own lane | the lane offers retires on a retire port of its own, which the crossbar stage takes straight into its retire path; the response port carries READ headers and beats only | reset_core_retire_read (reset_core) |
| An acknowledged flip lost its new data at a core reset while the lane's line buffer held a READ line for host egress and a second READ's data of the lane stood before the acknowledgement on the link | a lane's READs take turns, and a READ's home read leaves only once the READ line before it has left the lane; a merge sends its home read once every READ of the lane taken before it has sent its own | reset_core_retire_line (reset_core); assertion read_beat_room in smu_lane_merge |
| A COMMIT was never answered while the host kept READs of one of its lanes outstanding, because a READ waiting for its turn held every merge of the lane | a merge waits only for the READs taken before it | read_stream (limits) |
| A lane's cmd_ready, rsp_valid and shd_req_valid could still be high at the edge at which its registers take the core reset | their registers clear one clk_core edge earlier, from the first clocked stage of the lane's core reset synchronizer | assertion stopped_outputs in smu_lane (reset_core, reset_cross, reset_block, directed) |
| Strided 64-byte WRITEs merged at 0.22 beats per core cycle, and at 0.297 with the back end at 17 clk_media cycles once the crossbar took them at full rate | an item whose two words take the same half of beats two banks apart is written to both banks in one cycle; banks 2 and 3 store their beats with the codewords exchanged, so one codeword bus serves both; the lane stages only the dirty codewords of its shadow beats, so a strided line's PLB reads run a whole line ahead of its merge | strided (back end at 17 cycles) |

The interface specification, the integration notes and the plan state the
mended rules. The sign-off command allows twelve bench runs, so each new
case runs inside the run named and also alone by its own name.

### Clock gating (release 1.2)

Release 1.2 is not released. What stands:

- The lane's synthesis puts the kit's clock gate (ICGx4) on load enables
  of 8 to 16 registers: 530 gates for 8,163 of its 9,880 registers, and
  its cells fall from 34,810 to 20,079 (runs/clock_gating_1.rst,
  `make LEVEL=smu_lane clock-gating`). Each gate drives one cluster of
  registers cut by place after global placement and stands at the leaf of
  the tree, so a gated register sees as many cells from the clock pin as an
  ungated one. Every gate opens on scan_en in shift, the 4 chains shift end
  to end, and the final netlist is proved equal to the RTL with each gate
  read as an enable.
- The gated lane's first sign-off: power 6.654 mW against 15.911 mW in
  release 1.1 (target 11.1 mW), clk_core mean insertion 150.4 ps at SS
  (bound 159 ps), skew 17.4 ps, clock-pin slew 30.5 ps
  (runs/power_1.rst).
- The design review's findings R16 and R17 are in doc/design_review.rst.

### Latest sign-off run

Both levels rebuilt from an empty build folder in a clean clone, the steps
of `scripts/signoff.sh` run one at a time (runs/repair_signoff_6.rst). The
top's flow is that of top route record 15: SLVT on the clock stages that
every register shares and on the lanes' clock entries, the host outputs'
shift hold counted from the lanes' mean register arrival, the routed ECO's
repair of the west bank channel's nets over the slew limit with 10 ps of
setup in hand, and a stage that puts hold cells and slew buffers from a
partial sign-off of the same build (commit a25c6df):

```
SIGNOFF PASS smu_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN smu_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
```

- Lane: setup +39.9 ps at SS, hold +10.4 ps at FF, power 6.917 mW,
  21,395 cells, as in the fourth run, whose lane this is.
- Top: every group but slack and electrical passes, routing, DRC, LVS,
  clocks, exceptions, constraints and goals included. Hold is met at every
  corner (+4.3 ps at FF), the static IR drop is 1.74% (VDD) and 1.24%
  (VSS) against the top's 2.5%, and the power figure is 194.9 mW against
  the 225 mW goal. Setup misses by 13.1 ps at SS on one
  endpoint (lane 3's rsp_valid to a crossbar stage) and 3 pins break the
  slew limit at SS (2 at TT and FF). Both come from nets in the west bank
  channel: the slew buffer that the last stage put after net30170's driver
  is weaker than that driver, and that net's wire keeps its load over the
  limit even behind a BUFx12f (by the flow's extraction). The routed top
  is runs/images/top_floorplan_repair_6.png.
- Project checks: the flat clock report passes (clk_core 574 ps at SS
  against 590 ps, skew 69 ps), flat hold passes in both modes at FF
  (+3.7 ps), and flat setup misses by 8.7 ps in func SS on the path
  above. The clock share reads 420 ps on the mean and 424 ps at the
  latest at SS, against 420 ps. Scan shift, four-state reset, reset
  views, SLVT share, channels, scan noise, the fault runs, both floorplan
  checks, the final equivalence of both levels, the top's equivalence
  fault run, the host rows proof, the top's layout equivalence and the IR
  sum (2.065% against 3%) pass.
- Every miss stands in signoff/pending with its figure and cause, and
  runs/signoff.csv carries the figures of this run.

### Open

- The top is not closed on the mended RTL: setup at SS (-13.1 ps, one
  endpoint), the slew limit (3 pins at SS), the clock share (424 ps at the
  latest against 420 ps) and flat setup (-8.7 ps) miss
  (signoff/pending, runs/repair_signoff_6.rst). The PLB column's west bank
  channel has more nets than M6 tracks; the repairs after the route keep
  its nets out but for those over the slew limit, and the wire of the
  worst of those keeps its load over the limit even behind a BUFx12f (by
  the flow's extraction). The
  flow's extraction reads the lane trunk up to 23 ps earlier at FF than
  sign-off's does, so the top's last stage takes its hold cells from a
  sign-off run's SPEF of the same layout (top route record 15).
- A WRITE whose response header was already offered on host_out_data when
  a core reset took hold is still answered, although the reset lost its
  words, because an offered flit must stay until it is taken.
- After a host reset, READs and pointer reads wait until every READ answer
  owed at the reset has come, so a back end that never answers holds them.
- The core reset's clocked view for host ingress and for the lanes' port
  registers (rst_edge_n) is the first stage of its synchronizer, which can
  go metastable when rst_core_n falls at a clock edge; it has the rest of
  the cycle to settle, and nothing times or checks that.
- A lane's READs take turns, one home read out per lane at a time, and a
  merge waits for the READs of its lane taken before it. READ-heavy
  throughput was not measured. With four READs of a lane always
  outstanding, a COMMIT of two merges of the lane is answered about 400
  clk_core cycles after it is sent (read_stream).
- Before the RTL repairs the top was not closed on the gated lane either:
  hold missed by 18.7 ps at FF at the lanes' command inputs (138
  endpoints; the gated lane's inputs reach clock gate enables and ask more
  hold), setup by 7.0 ps, the slew limit at 41 pins, and the route ended
  with 126 violations (runs/top_signoff_5.rst).
- The top's own registers are not gated: with them gated the top's
  detailed route did not close in the PLB column in four runs
  (runs/top_route_9.rst). Its own part of the power is 139.6 mW in the
  sixth sign-off run of the mended RTL (194.9 mW less eight lanes of
  6.917 mW) against the 136.2 mW that review finding R17 asks for.
- The lane keeps release 1.1's outline: on the outline derived from the
  gated netlist (118.962 x 73.710 um) the top did not route even ungated.
  The lane fills it to 50.0% after scan stitching in the latest run
  (47.7% before the lane's last repairs) against the plan's 58%. The target stays 58%: the floorplan check
  in CI and `make check-utilization-lane` print the figure as a listed
  miss with its reason (`floorplan_listed_misses` in
  flow/lane/settings.tcl, `LANE_UTILIZATION_MISS` in scripts/checks.mk),
  and fail if it is ever met while listed.
- Host ingress and egress (5,585 registers on clk_host) get no gate from
  synthesis even where the top gates.

## Release 1.1

Release 1.1 is commit bc0a684, signed off by release run 4
(runs/release_4.rst): `make signoff-release` on a clean clone with an empty
build folder, which rebuilt both levels to GDS, ran
`signoff run signoff/NAME.toml --release` on each level and then every
project check (`failed: none`).

```
SIGNOFF PASS smu_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS smu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
failed: none
```

Its views are those that `make handoff` writes from that commit, and the
figures above are that run's. CI passed on a clean clone of the release
commit (9 of 9 steps, 12 min 37 s). The commits after it add only records
and documents.

Known limits:

- Throughput depends on the back end's answer latency, because one commit
  is in flight at a time. The target of 0.3 merged beats per cycle holds up
  to 17 clk_media cycles (34 ns) from a request's last flit to its answer,
  for contiguous and strided 64-byte WRITEs alike: both give 0.305 at 17
  and 0.297 at 18 (doc/integration.rst, Performance; runs/latency_1.rst).
- The SRAMs have typical-only models, so every timing, power and drop
  figure that rests on them is an estimate.
- The top's share of the clock insertion meets its 420 ps by 1.1 ps, and
  the top's hold slack at FF is 1.7 ps.

## Release 1.0

Release 1.0 is commit 6bb305d, the earlier release, which is not signed
off. Its RTL, constraints and flow are those of commit 0a98239, on which
release run 1 ran, and the databases are that run's. The commits after
0a98239 up to 6bb305d add the static crossing entry of the scan inputs
(which `signoff run --only crossings` then passed on the same build), the
pending rows, the records and the documents. CI passed on clean clones of
commits 0a98239 (9 of 9 steps, 20 min 40 s, beside the release run),
02224e8 and 6bb305d. Its top did not give SIGNOFF PASS, and
`signoff run --release` was not run for it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the lane's flow through global placement with its own
checks for unconstrained endpoints, unmatched constraints, illegal macros
and unconnected supplies, an equivalence proof of that netlist against the
RTL, the early sign-off runs of both levels, the floorplan check and the
reset views check with its fault run.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make lane-final`, `make lane-views` | the lane from RTL to routed GDS, LEF and Liberty |
| `make LEVEL=smu_top final` | the top to routed GDS, with the lane's views |
| `make handoff` | both levels' GDS (the top's with the lanes merged in), LEF, Liberty by corner, netlist, SPEF and SDC by mode in build/handoff/LEVEL |
| `make pin-tables` | the pin tables in doc/ from the routed DEFs |
| `make signoff` | both levels from a clean checkout to GDS, each level's sign-off run with --record and the project's checks |
| `make signoff-release` | the same with each level's sign-off run under --release, which compares the figures with runs/signoff.csv |
| `make checks` | the project's own checks: scan shift, four-state reset, reset views, SLVT share, channels, clocks, clock share, flat timing, IR sum, scan noise |
| `make check-reset-views`, `make check-reset-views-fault` | no register that a reset leaves running and no output takes that reset's asynchronous synchronizer output, except at the host ports and media links, whose far ends restart with their own reset; and the same with host ingress given the core reset's asynchronous output, which must fail |
| `make lane-equivalence-final`, `make top-equivalence-final` | each level's final netlist against the RTL with the test inputs held low (at the top, from the reset, with the RTL's x taken as any value) |
| `make top-equivalence-final-fault` | the top's final equivalence on a copy with an inverter put before one output port, which must fail |
| `make top-equivalence-layout`, `make top-equivalence-layout-fault` | the top's final netlist against its synthesized netlist, register by register, and the same with an inverter put before one output port, which must fail |
| `make unit-cells` | the top's cells by unit |
| `make LEVEL=NAME clock-gating`, `make LEVEL=NAME clock-gating-fault` | registers gated and ungated by unit from the synthesized netlist, and the same on a record with a short line, which must fail |
| `make model` | the protocol models (outside CI) |
| `scripts/run_bench.sh` | all twelve testbench runs in Verilator |
| `tools/four_state_bench.sh` | the same runs in the four-state simulator |

`make handoff` builds both levels and writes each level's views into
build/handoff/LEVEL: GDS (the top's with the lanes merged in and the SRAMs
left as the kit's abstracts), LEF, the netlist with its scan chains, one
SPEF that SS, TT and FF all read (the kit has a single RC corner), Liberty
at SS, TT and FF, and the SDC of each mode, and a check fails it on a
missing, empty or cut view. The integration notes (doc/integration.rst)
give what an integration team needs to place and time the block.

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
| doc/ | plan, interface specification, design review, integration notes, pin tables |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | the tool layer |
