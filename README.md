# Cyanite-RRE

Cyanite-RRE is the reproducible-sum reduction engine of a supercomputer NIC. It adds FP64 vectors from the peers of a collective on a fixed exponent grid, so each result is bit-identical in any arrival order. Work arrives as packets on a 512-bit valid/ready stream, results leave as packets on another, and a 544-bit host DMA write bus passes through the block with one flop stage in its own clock domain. The block is one flat level, `cyanite_rre`, on ASAP7 with four accumulate lanes and 10 SRAM macros. From release 2.0 one layout has a sign-off level at each of two speed grades of the core clock: the specification's 1.0 GHz and 1.1 GHz (909 ps). `out_data` and `out_last` read 0 at every edge at which `out_valid` is low, which release 1.3 brought as ECO 1 and release 2.0 holds in the RTL. From release 2.1 the base layers hold spare cells for fixes in metal alone, boxed in the picture. Release 2.2 was the first such fix, ECO 2: a CONFIG whose tag is 0 is answered with STATUS code 0x07, taken onto the spares of the release 2.1 layout in metal alone ([close view](doc/eco2_layout.png)), and release 2.3 holds that rule in the RTL. Release 3.0 added the six-lane derivative `cyanite_rre_l6` (LANES = 6, 14 SRAM macros, 3.08 cycles a data beat), the same RTL on a floorplan of its own with three macro spines, signed off at 1.0 GHz beside the four-lane block. Release 3.1 lays out both blocks again from RTL in which the host data register keeps its last written word through a host reset and the RTL's assertions are off in scan shift. Release 3.2 lays them out again with the spare plan topped up after the timed placement, and takes the flow guide's development change through the metal-only stage again. Release 3.3 lays them out again with the tree's leaves capped at 28 registers and each block's wire model fitted on its own layouts.

| Four-lane block (`cyanite_rre`, `cyanite_rre_1g1`) | Six-lane derivative (`cyanite_rre_l6`) |
|---|---|
| ![Layout](doc/layout.png) | ![Six-lane layout](doc/layout_l6.png) |

## Status

**Release 3.3: not signed off.** The sign-off command gave SIGNOFF PASS at every level, but the project's own checks leave items open: the four-lane clock network's power goal, the four-lane layer RC check's path half at 1.0 GHz (one endpoint), and the derivative's path half. The four-lane core insertion also stays over release 2.3's figure.

The figures come from the release run of commit b3683b6, `make signoff` in a clean checkout with an empty build folder and HOME (run record Release 3.3). It built the four-lane layout from synthesis (final DEF sha256 1ef7322cd2cb), gave SIGNOFF PASS at `cyanite_rre` (1.0 GHz) and `cyanite_rre_1g1` (1.1 GHz) with the lock and the record compared, found every register within 21.8 um of a spare cluster, took the flow guide's development change through the metal-only stage, and wrote and checked the hand-off views with the LEF byte for byte release 2.1's. The 1.1 GHz level's layer RC check passed, but the row that `signoff/pending` still held for it failed that level's own checks, so the row was taken out (607ab10) and the level ran again in the release build with every own check passing. The run then built the derivative from synthesis in `build/l6` (final DEF sha256 0ab3ab03e453), gave SIGNOFF PASS at `cyanite_rre_l6` with the lock and the record compared, found every register within 21.7 um of a spare cluster, and wrote and checked its views, with a new LEF.

Open in `signoff/pending`, which the sign-off levels and `make own-checks` read for the project's own checks (keys `LEVEL.CHECK`):

| Row | Figure |
|---|---|
| `cyanite_rre.power-groups` | Four-lane clock network at TT on the 1.0 GHz workload 2.6202 mW, over the goal of 2.581 mW (release 2.0's) |
| `cyanite_rre.own-rc` | Four-lane layer RC check at 1.0 GHz: every layer within 2.9%, but 1 of the 213 worst endpoints 17.2 ps apart, against 15 ps |
| `cyanite_rre_l6.own-rc` | Derivative's layer RC check: every layer within 2.1%, but 3 of its worst 211 endpoints beyond 15 ps (-16.4 ps at worst) |
| `cyanite_rre.clock-report` | Four-lane core insertion at SS 322.0 ps, against release 2.3's 306.4 ps (not judged by `make signoff`) |

## Targets and results

### Six-lane derivative, `cyanite_rre_l6` (1.0 GHz)

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1000 ps, setup uncertainty 30 ps | setup slack +45.7 ps (lane 2, `l2_forward` to `l3_bin2[40]`) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.1 ps at FF (`hbus_in_data[242]` into its data register) | met |
| Cells | at most 120,000 | 57,650 synthesized; 71,058 placed with scan, spares, tree and repair | met |
| SRAM macros | 14 | 14 | met |
| Outline (goal) | at most 49,471 um2, the trial outline at 52% and 1.2:1 | 243.648 x 203.040 um, 49,470.3 um2, utilization 55.89% | met |
| Throughput `bench_beat_cycles` | at most 3.11 | 3.079 | met |
| Static IR drop, workload at 1.0 GHz | at most 3% per rail, 3 mW per SRAM | 1.80% at the bump grid (sign-off); 1.93% VDD, 1.99% VSS at the worst offset (own run) | met, estimate |
| Spare cells | every register within 30 um of a spare of each type | 2,066 cells in 86 clusters, farthest register 21.7 um from its cluster; `make spare-distances` passes | met |
| Layer RC | within 5% per layer, worst 200 paths within 15 ps | every layer within 2.1% (M7 -2.1%); paths -16.4 to +5.4 ps, 3 of 211 endpoints beyond (`gen_lane[2].u_lane.l3_bin0[50]`) | layers met, paths missed, open |
| Stage margins | each stage's fall within its margin | place 5.8, clock tree -22.7, route -8.6 ps against 45, 15, 20 ps | met |
| Core clock skew at SS | at most 47.2 ps (release 2.3's) | 39.3 ps, insertion 346.2 ps (release 3.2 289.5 ps) | met |
| Lane gate-group spreads at SS | at most 13.8 ps each (release 2.3's) | 11.2, 7.8, 10.8, 5.7, 8.0, 5.7 ps | met |
| Hold buffers by class | recorded | port 1,887, SRAM 1,287, register 551, scan 87, logic 4, all 3,816 (release 3.2 3,435) | recorded |
| Workload power | recorded | sign-off 103.43 mW | recorded |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | 99.3% lines, 98.1% branches, mutants 29 of 30 and 19 of 20; 6 of 6 gate and 11 of 11 rule mutants killed at each of four and six lanes (CI) | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

### 1.1 GHz grade, `cyanite_rre_1g1`

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 909 ps, setup uncertainty 30 ps | setup slack +42.1 ps (finalizer pipe 1, `compress_carry[89]` to `add_total[136]`); +112.5 ps at 1.0 GHz on `hbus_in_side[0]` into the host pipe's clock gate | met |
| Hold at SS, TT and FF | 8 ps uncertainty | worst hold slack +8.9 ps at FF | met |
| Scan shift | 100 MHz, 16 core and 2 host chains | hold +8.9 ps; all 18 chains flushed, every spare flop in its chain | met |
| Port budgets, drive and load | the specification's absolute delays, BUFx4 drive, 5 fF | sign-off `sdc`, `constrained` and `clocks` pass; port registers within 15.0 ps of the mean at SS | met |
| Cells | about 50,000, at most 100,000 | 47,015 synthesized; 58,694 placed with scan, spares, tree and repair | met |
| SRAM macros | 10 | 10 | met |
| Outline and pins | frozen 212.544 x 177.120 um; release 2.1's pins and LEF | 37,645.8 um2, utilization 55.81%; LEF sha256 ff1e3147cd2c (`make views-check`) | met |
| Vt mix | SLVT at most 28% | SLVT 3.44% of cells | met |
| Static IR drop, workload at 1.1 GHz | at most 3% per rail, 3 mW per SRAM | 1.48% at the bump grid (sign-off); 2.16% VDD, 1.96% VSS at the worst offset (own run) | met, estimate |
| Throughput `beat_cycles` | at most 4.04 | 3.993 | met |
| Layer RC | within 5% per layer, worst 200 paths within 15 ps | every layer within 2.9% (M3 +2.9%); paths -9.2 to +11.7 ps, 0 of 211 endpoints beyond | met |
| Stage margins | each stage's fall within its margin | place 9.6, clock tree -15.1, route -5.5 ps against 45, 15, 20 ps | met |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | 99.0% lines, 97.7% branches, sign-off's mutants all caught (30 of 30, 20 of 20); 6 of 6 gate and 11 of 11 rule mutants killed at each of four and six lanes | met |
| Workload power (goal) | at most 78.87 mW (release 2.0) | 78.78 mW (78.781) | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared; the level was run again in the release build for its own checks, see Status) | met |

### 1.0 GHz, the specification's, `cyanite_rre`

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Core clock at SS | 1000 ps, setup uncertainty 30 ps | setup slack +112.5 ps (`hbus_in_side[0]` into the host pipe's data clock gate) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.9 ps at FF (`hbus_in_data[157]` into its data register) | met |
| Static IR drop, workload at 1.0 GHz | at most 3% per rail | 1.41% (sign-off); 2.06% VDD, 1.87% VSS at the worst offset (own run) | met, estimate |
| Layer RC | within 5% per layer, worst 200 paths within 15 ps | every layer within 2.9%; paths -17.2 to +11.7 ps, 1 of 213 endpoints beyond (`u_host_pipe.side_q[7]`) | layers met, paths missed, open |
| Stage margins | each stage's fall within its margin | place 30.2, clock tree -7.9, route 4.2 ps against 45, 15, 20 ps | met |
| Workload power (goal) | at most 74.84 mW (release 2.0) | 74.76 mW (74.756) | met |
| Clock network at TT (goal, own) | at most 2.581 mW (release 2.0) | 2.6202 mW (`make power-groups`; release 3.1 2.6044, release 3.2 2.6602) | missed, open |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

### Four-lane clock and hold figures against release 2.3's (flow's reports on the final database)

| Figure | Release 2.3's bound or figure | Release 3.3 | Status |
|---|---|---|---|
| Core clock insertion at SS | at most 306.4 ps | 322.0 ps (release 3.1 312.1, release 3.2 348.2 ps) | missed, open |
| Core clock skew at SS | at most 33.5 ps (release 2.3 47.2 ps) | 34.6 ps | within release 2.3's figure |
| Lane gate-group spreads at SS | at most 10 ps each (release 2.3 13.8 ps at most) | 7.6, 4.8, 5.9, 9.0 ps | met |
| Hold buffers, register class | at most 783 | 151 | met |
| Hold buffers, scan class | at most 91 | 81 | met |
| Hold buffers, all | at most 3,000 (release 2.3 3,652) | 3,355: port 2,005, SRAM 1,117, register 151, scan 81, logic 1 | within release 2.3's figure |
| Spare cells | every register within 30 um of a spare of each type | 1,894 cells in 78 clusters, farthest register 21.8 um from its cluster; `make spare-distances` passes | met |

Every other target of the 1.1 GHz table holds at 1.0 GHz with the same figure. Power and IR figures rest on the SRAMs' typical-only Liberty, so they are estimates.

## Known weaknesses

- Four-lane: the clock network takes 2.6202 mW at TT, over release 2.0's 2.581 mW and release 3.1's 2.6044 mW, and its core insertion at SS is 322.0 ps, against release 2.3's 306.4 ps and release 3.1's 312.1 ps (run record Leaf clusters and wire models). The tree's leaves no longer swing with the placement (803 to 863 leaf buffers on three placements), but the depth above the clock gates still does: the same tree stage gave 302.1 ps on the release 3.2 placement before the wire model was fitted again. Its best clock network was 2.6081 mW there.
- The four-lane layer RC check misses its path half at 1.0 GHz on one endpoint, `u_host_pipe.side_q[7]`, 17.2 ps apart. Most of the difference sits on a 0.36 um stub that the repair after detailed routing made beside a hold buffer, which the global-route estimate gives the 3.42 fF of the net that it was cut from. The derivative's path half misses on 3 of its worst 211 endpoints (-16.4 ps at worst), as it has since release 3.1. Every layer of both blocks lies within 2.9%.
- Derivative: its core insertion is 346.2 ps and it has 3,816 hold buffers, against release 3.2's 289.5 ps and 3,435. Release 3.2's tree was the trial at 120 um that happened to be shallow on that placement. The same build on release 3.1's derivative placement took 1,525 buffers and 368.1 ps at the tree stage, against 994 and 304.6 ps. Its timed placement is now routability-driven, since the refitted wire model left its middle channel at 103% at global routing without it.
- Derivative: its LEF changed with this release (sha256 6f004d229750, release 3.1 and 3.2 8b9b9a22de4a), and it has no abstract of record (Cyanite-RRE integration notes, Release 3.3 for chip integration).
- Derivative: on release 3.1's layouts, `hbus_in_side[0]` into the host pipe's one data clock gate had +83.8 ps of setup at SS (release 3.0 +40.9 ps, before the gate lost its OR with the reset), against +114.6 ps on the four-lane block at 1.0 GHz, since the gate's flops spread over three fences (design review L2). It was not measured again on release 3.3's derivative. The RTL keeps the one gate.
- The directed bench reaches only egress assertions in shift, so it shows nothing of the scan condition of the other units' assertions, and it does not run the host pass-through after shift without a host reset (Cyanite-RRE testbench, Host reset and scan shift).
- Both blocks' cell is `cyanite_rre`. Their Liberty libraries are named apart, but a chip that holds both must rename one cell in its LEF, GDS and netlist (Cyanite-RRE integration notes, Six-lane derivative).
- The locked bench fails `+test=errors` at LANES = 3, which is not built, since its full-table case needs 1,024 slots.
- At six lanes sign-off's mutant draw leaves two survivors, within its bars: a constant bit in ingress's lane wrap and egress's `enter_pending`. They were not analysed and have no test of their own yet.
- The hold buffers' port class carries the early and late spread of both clock paths at each input port, and the SRAM class the macros' flat 50 ps hold.
- Workload power meets release 2.0's bounds by 0.084 mW at 1.0 GHz (74.756 against 74.84 mW) and 0.089 mW at 1.1 GHz (78.781 against 78.87 mW).
- The metal-only stage finds its changed points on simulated patterns, so a change that the patterns miss is not mended, which only the simulation and the proof find (J6). Each rectification point is proved by z3 for free register values, which can refuse a point that holds only in reachable states. The stage reports the hold of the touched nets and does not judge it (+8.1 ps at FF on the release layout). A moved spare clock pin is bounded at 20 um, and the other registers on that leaf are not timed again (K3); its chain links are timed in the functional mode only (K4).
- The timing ECO decides on its own extraction and can leave an end a little under its 8 ps margin on the final one (K7); sign-off's hold is the bar.
- Spare gate outputs are open, so their faults are not testable, and the project has no ATPG (H10). The functional ECO stage clears the dont_touch of the cells it holds (H8).
- The 1.1 GHz bound lives in the project's files (the mode's period, the generated design file and a goal). The locked limits hold only the specification's 1.0 GHz (G2).
- The bench does not judge throughput itself (sign-off's goal does), nor result latency or arbiter fairness, and the egress rule is not simulated for a reset edge inside a setup window.
- CI took 1,440 s on b3683b6 beside the release run, over its 20-minute aim.

## Releases

Tags do not travel with every copy of the repository, so each release is listed with the commit that its tag marks and the commit of its release run (`make signoff` in a clean checkout with an empty build folder and HOME). A tag sits on the commit that adds the run's record, which changes only documents and pictures.

| Release | Tag | Tag on | Release run from | What it is |
|---|---|---|---|---|
| 3.3 | `v3.3` | 6f5b8e7 | b3683b6 (the 1.1 GHz level at 607ab10, after its stale pending row was taken out) | Both blocks laid out again with the tree's leaves capped at 28 registers, the wider spacing on every tree level above the register nets, each block's wire model fitted on its own layouts and the derivative's timed placement routability-driven; SIGNOFF PASS at every level, not signed off, with the four-lane clock network's power goal and both blocks' layer RC path half open |
| 3.2 | `v3.2` | e1b6cdb | 273ff01 (the 1.1 GHz level run again in that build; the metal-only stage at 743f7da) | Both blocks laid out again with the spare plan topped up after the timed placement, the tree built at the buffer distance of least clock power, and the development change through the metal-only stage with solver-proved points; not signed off, with the four-lane clock network's power goal and the layer RC check open |
| 3.1 | `v3.1` | d5c8cbc | fa0cb20 | Both blocks laid out again from RTL whose host data register keeps its word through a host reset and whose assertions are off in scan shift; SIGNOFF PASS at every level, not signed off, with the four-lane clock network's power goal and the derivative's layer RC path half open |
| 3.0 | `v3.0` | 358dfb3 | 5f795d4 | The six-lane derivative `cyanite_rre_l6` signed off at 1.0 GHz beside the four-lane block, which is release 2.3's layout signed off again at both grades |
| 2.3 | `v2.3` | 2e25291 | 4c992de | Base respin with ECO 2 in the RTL, the spare flops on their nearest flop's branch, the clock root at the port; signed off at both grades |
| 2.2 | `v2.2` | b201865 | b2deed2 (ECO levels at 2caeef2) | ECO 2 on release 2.1's base layers in metal alone: a zero-tag CONFIG answered with STATUS 0x07; the release run failed the 1.0 GHz ECO level on its count of bench runs, and both ECO levels gave SIGNOFF PASS with every own check when run again at 2caeef2 |
| 2.1 | `v2.1` | 24b4045 | d0084c7 | Release 2.0's RTL with 1,719 spare cells in the base layers, hold timed on sign-off's extraction, the metal-only ECO stage, whose trial change was not signed off; signed off at both grades |
| 2.0 | `v2.0` | 412b72f | e4dde0e | One layout signed off at 1.0 GHz and 1.1 GHz, ECO 1 in the RTL, release 1.2's pins and LEF kept, host bus drivers held to their wire |
| 2.0, candidate | none | \- | 3d6fe81 | Not tagged: SIGNOFF PASS at both grades, but the layer RC path half failed at 1.0 GHz |
| 1.3 | `v1.3` | 684a9be | 066c7ff | ECO 1 on the release 1.2 layout, signed off as the level `cyanite_rre_eco1` |
| 1.2 | `v1.2` | 8d7fadb | bbbdeb5 | Respin: the core tree sized, clock wires timed on their own extraction, wire model refitted; signed off |
| 1.1 | `v1.1` | d1cac55 | 4b5d0cd | Respin with the RTL unchanged: limit tests, wire model without a via term; SIGNOFF PASS, not signed off, with the layer RC path half open |
| 1.0 | `v1.0` | 82b5407 | 17d5869 | First release; SIGNOFF PASS, not signed off, with the layer RC path half open |

What each release changed, and its figures against the release before, are in the [release notes](doc/release_notes.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The design: number format, units, pipelines, memories, clocks and grades, resets, floorplan, power grid, the six-lane derivative, sign-off levels |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, error codes, ordering, resets and results, as the testbench checks them |
| [doc/integration.rst](doc/integration.rst) | Pins, clocks, resets, port budgets, scan, bump grid, SRAM power, hand-off views and the figures of the release layout |
| [doc/flow.rst](doc/flow.rst) | The flow for the next block: stages, technology set-up, the functional and metal-only ECO stages, and what a block inherits |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and in the derivative's plan, their fixes and the tests that cover them |
| [doc/recovery_plan.rst](doc/recovery_plan.rst) | Release 2.3: where the spare flops' clocks connect, what the metal-only stage does with a used one, the hold classes and their causes, the clock root |
| [doc/eco2_plan.rst](doc/eco2_plan.rst) | ECO 2 as release 2.2 took it in metal: the rule, its rectification points, the spares used and the touched paths' slack |
| [doc/eco1_plan.rst](doc/eco1_plan.rst) | ECO 1 as release 1.3 took it: the rule, the gate, the patches, tests, layout stages and sign-off |
| [doc/verification.rst](doc/verification.rst) | The testbench, its runs, the interface bounds and the runs that reach them, and the mutants of the gate and the zero-tag rule |
| [doc/release_notes.rst](doc/release_notes.rst) | What each release changed, its figures and the weaknesses known at the time |
| [runs/](runs/) | The table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools, their versions and which step each runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rre_pkg` holds the sizing parameter LANES |
| `tb/` | Self-checking testbench (`rre_tb`), its scoreboard, the SRAM models, the four-state reset check and the directed bench of host reset and scan shift (`rre_rules_tb`) |
| `model/` | Reference model in Python integers, and the generator of the directed vectors in `tests/cases/` |
| `tests/` | The model's tests, the directed vectors, the mutants of the egress gate and the zero-tag rule, and the four-state check's failing case |
| `constraints/` | SDC by mode (`func`, `shift`) and interface, in ps and fF; the core period comes from `CORE_PERIOD_PS` |
| `flow/` | Technology set-up, floorplan, power grid, pins (with release 1.2's pin table), scan, placement, clock tree, routing, ECO, finishing, views, path classes, and the functional and metal-only ECO stages |
| `signoff/` | Sign-off configurations of the four-lane levels and the derivative with their locked limits, the project's own checks and the pending list |
| `designs/` | The derivative's design file, which sets `RRE_LANES` to 6 for the RTL and the bench |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The tools and the ASAP7 kit must be installed as on the team's machines (`FLOW_HOME` names the flow with the ASAP7 platform). Every result is rebuilt from the committed files under `build/`. The flow builds the four-lane block at the 1.1 GHz grade's 909 ps. Any target with `LANES=6 BUILD=build/l6` builds the six-lane derivative instead, at 1000 ps (for example `make place LANES=6 BUILD=build/l6`).

| Command | Result |
|---|---|
| `make ci` | The test command of CI: lint, model self-test, sign-off's lock, design, bench, coverage and mutant checks, the 1.1 GHz level's bench, the derivative's lock, design file and bench at six lanes, the egress gate's and the zero-tag rule's mutants at four and six lanes, the contribution limit and zero-tag runs, the four-state reset check at four and six lanes with its failing case, the directed bench of host reset and scan shift in both simulators, the wire model against the runs it was fitted on, the flow through placement at 909 ps with its constraint, macro, supply and floorplan checks and the spare distances, equivalence of the synthesized and placed netlists, and the early sign-off of the placed DEF at both levels and of the derivative's synthesized netlist |
| `make synth` | Synthesized netlist and its summary |
| `make place` | Floorplan, scan swap, placement and a picture |
| `make final` | Clock tree, routing, ECO and finishing: final DEF, netlist, SPEF, SDC and GDS |
| `make path-classes PATHS_STAGE=place` | Every setup endpoint of the placed (or `cts`) database within a tenth of the period, by unit and cause |
| `make hold-report HOLD_STAGE=route` | Hold buffers of one stage's database by class (port, SRAM, register, scan, logic), with count and area; fails on a hold buffer whose master is not on the set-up's hold list |
| `make power-groups OWN_LEVEL=cyanite_rre_1g1` | Workload power at TT of the final layout by group (registers, logic, clock network, macros) at a level's grade, with the clock network by cell |
| `make own-checks OWN_LEVEL=cyanite_rre_1g1` | The project's own checks at one level (`cyanite_rre` by default), after that level's sign-off run; a failing check with a row `LEVEL.CHECK` in `signoff/pending` is open, and a listed check that passes fails |
| `make rc-fit` | The wire model `flow/layer_rc.tcl` fitted on the routed runs whose tables are in `flow/fit/` (`make rc-fit-check` compares instead of writing) |
| `make spare-distances` | The distance from every register and logic cell of the placed layout to the nearest spare of each type, held to 30 um (in CI for the four-lane block, in `make signoff` for both) |
| `make meco-dev` | The flow guide's development change through the metal-only ECO stage on the release layout, whose final DEF's sha256 it checks first: proof and its failing case, the used spare's clock branch, the clock move's reach, the held clock nets' spacing, the touched nets' slack at both grades, the spares left and a shift through every chain of the result; `make meco-final MECO_NEW=...` runs the stage for any changed netlist |
| `make signoff` | The whole flow from a clean build, then at each level in turn the sign-off command, the workload power by group and the project's own checks, then `spare-distances`, `meco-dev` and `views views-check`, then the same for the six-lane derivative in `build/l6` (its level `cyanite_rre_l6`, its spare distances and views) |
| `make rule-mutants`, `make rule-assertion` | The eleven mutants of the zero-tag rule, each of which must fail `+test=errors` on the rule, and the mutant that must fire the RTL's assertion, at four and six lanes (`RULE_LANES`) |
| `make gate-mutants` | The six mutants of the egress gate, each of which must fail the bench on the rule, at four and six lanes (`GATE_LANES`) |
| `make readme-picture` | The README's floorplan picture from the handed-off layout (`PICTURE_TITLE` names the run); with `LANES=6 BUILD=build/l6` the derivative's, `doc/layout_l6.png` |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode and grade (`func`, `func_1g1`, `shift`) |
| `make views-check` | Read-back of every view, with the LEF held to release 2.1's sha256, the pins of the abstract, GDS and final DEF compared, each mode's core period, and each timing model against the block's in-context port timing |
| `make sim-all` | Every testbench run in both simulators (`+test=zero_tag` among them), the random-start runs, the six-lane run, the four-state check and the directed bench of host reset and scan shift (`make bench-rules`, `make bench-rules-verilator`) |
| `make xcheck-fault` | The four-state check on an RTL copy whose egress port register has no reset, which must fail on `out_valid` |

The sign-off command `signoff` is required. It is the project's sign-off. A release is signed off only when one `make signoff` run gives SIGNOFF PASS at every level and every one of the project's own checks passes. The metal-only stage of `make signoff` also needs the SMT solver `z3` on the path, which proves its rectification points.
