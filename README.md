# Cyanite-RRE

Cyanite-RRE is the reproducible-sum reduction engine of a supercomputer NIC. It adds FP64 vectors from the peers of a collective on a fixed exponent grid, so each result is bit-identical in any arrival order. Work arrives as packets on a 512-bit valid/ready stream, results leave as packets on another, and a 544-bit host DMA write bus passes through the block with one flop stage in its own clock domain. The block is one flat level, `cyanite_rre`, on ASAP7 with four accumulate lanes and 10 SRAM macros. From release 2.0 one layout has a sign-off level at each of two speed grades of the core clock: the specification's 1.0 GHz and 1.1 GHz (909 ps). `out_data` and `out_last` read 0 at every edge at which `out_valid` is low, which release 1.3 brought as ECO 1 and release 2.0 holds in the RTL. From release 2.1 the base layers hold spare cells for fixes in metal alone, boxed in the picture. Release 2.2 was the first such fix, ECO 2: a CONFIG whose tag is 0 is answered with STATUS code 0x07, taken onto the spares of the release 2.1 layout in metal alone ([close view](doc/eco2_layout.png)), and release 2.3 holds that rule in the RTL. Release 3.0 added the six-lane derivative `cyanite_rre_l6` (LANES = 6, 14 SRAM macros, 3.08 cycles a data beat), the same RTL on a floorplan of its own with three macro spines, signed off at 1.0 GHz beside the four-lane block. Release 3.1 lays out both blocks again from RTL in which the host data register keeps its last written word through a host reset and the RTL's assertions are off in scan shift. Release 3.2 lays them out again with the spare plan topped up after the timed placement and the clock tree built at the buffer distance of least clock power, and takes the flow guide's development change through the metal-only stage again.

| Four-lane block (`cyanite_rre`, `cyanite_rre_1g1`) | Six-lane derivative (`cyanite_rre_l6`) |
|---|---|
| ![Layout](doc/layout.png) | ![Six-lane layout](doc/layout_l6.png) |

## Status

**Release 3.2: not signed off.** The sign-off command gave SIGNOFF PASS at every level, but the project's own checks leave items open: the four-lane clock network's power goal, and the layer RC check at every level (four-lane M6 capacitance at both grades; the derivative's M2 capacitance and two paths). Three clock and hold figures of the four-lane block also stay over release 2.3's.

The figures come from the release run of commit 273ff01, `make signoff` in a clean checkout with an empty build folder and HOME (run record Release 3.2). It built the four-lane layout from synthesis (final DEF sha256 8abca5e302d4), gave SIGNOFF PASS at `cyanite_rre` (1.0 GHz) with the lock and the record compared, found every register within 23.0 um of a spare cluster, and wrote and checked the hand-off views with the LEF byte for byte release 2.1's. The 1.1 GHz level's sign-off was refused there, since an earlier run had written into its folder, and it gave SIGNOFF PASS when run again in the release build at 273ff01. The flow guide's development change stopped in the metal-only stage on the failing case of its clock-reach check, and passed end to end in the release build with the fix of 743f7da. It then built the derivative from synthesis in `build/l6` (final DEF sha256 ae6634730b5b), gave SIGNOFF PASS at `cyanite_rre_l6` with the lock and the record compared, found every register within 22.3 um of a spare cluster (94 registers had lain beyond 30 um on release 3.1's derivative), and wrote and checked its views. The layer RC check failed at all three levels, and its rows were written into `signoff/pending` after the run.

Open in `signoff/pending`, which the sign-off levels and `make own-checks` read for the project's own checks (keys `LEVEL.CHECK`):

| Row | Figure |
|---|---|
| `cyanite_rre.power-groups` | Four-lane clock network at TT on the 1.0 GHz workload 2.6602 mW, over the goal of 2.581 mW (release 2.0's) |
| `cyanite_rre.own-rc`, `cyanite_rre_1g1.own-rc` | Four-lane layer RC check: M6 capacitance of the wire model 5.4% over extraction, against 5%; the worst 200 paths within 15 ps |
| `cyanite_rre_l6.own-rc` | Derivative's layer RC check: M2 capacitance of the wire model 5.1% under extraction, and 2 of its worst 200 paths beyond 15 ps (-16.8 ps at worst) |
| `cyanite_rre.clock-report` | Four-lane core insertion at SS 348.2 ps, against release 2.3's 306.4 ps (not judged by `make signoff`) |
| `cyanite_rre.hold-report` | Four-lane hold buffers: register class 1,263 against 783, all 4,332 against release 2.3's 3,652 (not judged by `make signoff`) |

## Targets and results

### Six-lane derivative, `cyanite_rre_l6` (1.0 GHz)

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1000 ps, setup uncertainty 30 ps | setup slack +43.9 ps (lane 2, `l2_bin2_keep` to `l3_bin2[31]`) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.1 ps at FF (`spare_c62_flop_1` into the scan input of lane 1's `stored_op[56]`) | met |
| Cells | at most 120,000 | 57,087 synthesized; 70,842 placed with scan, spares, tree and repair | met |
| SRAM macros | 14 | 14 | met |
| Outline (goal) | at most 49,471 um2, the trial outline at 52% and 1.2:1 | 243.648 x 203.040 um, 49,470.3 um2, utilization 55.84% | met |
| Throughput `bench_beat_cycles` | at most 3.11 | 3.079 | met |
| Static IR drop, workload at 1.0 GHz | at most 3% per rail, 3 mW per SRAM | 1.81% at the bump grid (sign-off); 1.93% VDD, 2.00% VSS at the worst offset (own run) | met, estimate |
| Spare cells | every register within 30 um of a spare of each type | 2,191 cells in 91 clusters, farthest register 22.3 um from its cluster; `make spare-distances` passes | met |
| Layer RC | within 5% per layer, worst 200 paths within 15 ps | M2 capacitance -5.1%, the other layers within 1.8%; paths -16.8 to +7.0 ps, 2 of 214 endpoints beyond (`gen_lane[4].u_lane.l3_bin0[41]`) | missed, open |
| Stage margins | each stage's fall within its margin | place 26.9, clock tree -42.3, route 0.2 ps against 45, 15, 20 ps | met |
| Core clock skew at SS | at most 47.2 ps (release 2.3's) | 29.1 ps, insertion 289.5 ps | met |
| Lane gate-group spreads at SS | at most 13.8 ps each (release 2.3's) | 5.5, 8.9, 7.6, 3.7, 4.3, 8.0 ps | met |
| Hold buffers by class | recorded | port 1,894, SRAM 1,266, register 196, scan 78, logic 1, all 3,435 | recorded |
| Workload power | recorded | sign-off 103.26 mW at SS | recorded |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | 99.3% lines, 98.1% branches, mutants 29 of 30 and 19 of 20; 6 of 6 gate and 11 of 11 rule mutants killed at each of four and six lanes | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

### 1.1 GHz grade, `cyanite_rre_1g1`

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 909 ps, setup uncertainty 30 ps | setup slack +42.8 ps (lane 3, `l2_forward` to `l3_bin1[40]`); +107.1 ps at 1.0 GHz on `hbus_in_side[0]` into the host pipe's clock gate | met |
| Hold at SS, TT and FF | 8 ps uncertainty | worst hold slack +8.0 ps at FF | met |
| Scan shift | 100 MHz, 16 core and 2 host chains | hold +8.0 ps; all 18 chains flushed, every spare flop in its chain | met |
| Port budgets, drive and load | the specification's absolute delays, BUFx4 drive, 5 fF | sign-off `sdc`, `constrained` and `clocks` pass; port registers within 19.0 ps of the mean at SS | met |
| Cells | about 50,000, at most 100,000 | 46,976 synthesized; 60,037 placed with scan, spares, tree and repair | met |
| SRAM macros | 10 | 10 | met |
| Outline and pins | frozen 212.544 x 177.120 um; release 2.1's pins and LEF | 37,645.8 um2, utilization 56.05%; LEF sha256 ff1e3147cd2c (`make views-check`) | met |
| Vt mix | SLVT at most 28% | SLVT 2.77% of cells | met |
| Static IR drop, workload at 1.1 GHz | at most 3% per rail, 3 mW per SRAM | 1.47% at the bump grid (sign-off); 2.13% VDD, 1.99% VSS at the worst offset (own run) | met, estimate |
| Throughput `beat_cycles` | at most 4.04 | 3.993 | met |
| Layer RC | within 5% per layer, worst 200 paths within 15 ps | M6 capacitance +5.4%, the other layers within 4.2%; paths -12.3 to +6.7 ps, 0 of 216 endpoints beyond | missed, open |
| Stage margins | each stage's fall within its margin | place 20.8, clock tree -48.4, route -5.9 ps against 45, 15, 20 ps | met |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | 99.0% lines, 97.7% branches, sign-off's mutants all caught; 6 of 6 gate and 11 of 11 rule mutants killed at each of four and six lanes | met |
| Workload power (goal) | at most 78.87 mW (release 2.0) | 78.87 mW (78.868) | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared; the level was run again in the release build, see Status) | met |

### 1.0 GHz, the specification's, `cyanite_rre`

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Core clock at SS | 1000 ps, setup uncertainty 30 ps | setup slack +107.1 ps (`hbus_in_side[0]` into the host pipe's data clock gate) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.0 ps at FF (`hbus_in_data[127]` into its data register) | met |
| Static IR drop, workload at 1.0 GHz | at most 3% per rail | 1.41% (sign-off); 2.04% VDD, 1.89% VSS at the worst offset (own run) | met, estimate |
| Layer RC | within 5% per layer, worst 200 paths within 15 ps | M6 capacitance +5.4%; paths -12.3 to +6.8 ps, 0 of 223 endpoints beyond | missed, open |
| Stage margins | each stage's fall within its margin | place 44.1, clock tree -21.7, route -1.1 ps against 45, 15, 20 ps | met |
| Workload power (goal) | at most 74.84 mW (release 2.0) | 74.83 mW | met |
| Clock network at TT (goal, own) | at most 2.581 mW (release 2.0) | 2.6602 mW (`make power-groups`) | missed, open |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

### Four-lane clock and hold figures against release 2.3's (flow's reports on the final database)

| Figure | Release 2.3's bound or figure | Release 3.2 | Status |
|---|---|---|---|
| Core clock insertion at SS | at most 306.4 ps | 348.2 ps | missed, open |
| Core clock skew at SS | at most 33.5 ps (release 2.3 47.2 ps) | 39.6 ps | within release 2.3's figure |
| Lane gate-group spreads at SS | at most 10 ps each (release 2.3 13.8 ps at most) | 10.0, 4.2, 10.0, 9.9 ps | met |
| Hold buffers, register class | at most 783 | 1,263 | missed, open |
| Hold buffers, scan class | at most 91 | 80 | met |
| Hold buffers, all | at most 3,000 (release 2.3 3,652) | 4,332: port 2,032, SRAM 957, register 1,263, scan 80, logic 0 | missed, open |
| Spare cells | every register within 30 um of a spare of each type | 1,819 cells in 75 clusters, farthest register 23.0 um from its cluster; `make spare-distances` passes | met |

Every other target of the 1.1 GHz table holds at 1.0 GHz with the same figure. Power and IR figures rest on the SRAMs' typical-only Liberty, so they are estimates.

## Known weaknesses

- Four-lane: the clock network takes 2.6602 mW at TT, over release 2.0's 2.581 mW, its core insertion at SS is 348.2 ps against release 2.3's 306.4 ps, and it has 1,263 register-class and 4,332 hold buffers in all against release 2.3's 783 and 3,652 (run record Spare reach, the tree's buffer distance and the metal-only stage). Over the layouts of this release's attempts the same placement gave insertions from 266.3 to 380.8 ps and register hold buffers from 801 to 1,600, since the tree builder's topology swings with small changes of placement. The tree stage now keeps the least-power tree of three buffer distances, which no attempt made meet every bound.
- The layer RC check fails at every level of release 3.2: the four-lane wire model (fitted on layout-21 and layout-22) reads M6's capacitance 5.4% over extraction, and the derivative's reads M2's 5.1% under it, with two of its worst 200 paths beyond 15 ps (-16.8 ps at worst). The derivative's check had passed on l6-16, before the chains were stitched again, and neither model was fitted again.
- Derivative: it has no abstract of record, and its pins follow its spines (Cyanite-RRE integration notes, Release 3.1 for chip integration).
- Derivative: `hbus_in_side[0]` into the host pipe's one data clock gate has +83.8 ps of setup at SS (release 3.0 +40.9 ps, before the gate lost its OR with the reset), against +114.6 ps on the four-lane block at 1.0 GHz, since the gate's flops spread over three fences (design review L2). The RTL keeps the one gate.
- The directed bench reaches only egress assertions in shift, so it shows nothing of the scan condition of the other units' assertions, and it does not run the host pass-through after shift without a host reset (Cyanite-RRE testbench, Host reset and scan shift).
- Both blocks' cell is `cyanite_rre`. Their Liberty libraries are named apart, but a chip that holds both must rename one cell in its LEF, GDS and netlist (Cyanite-RRE integration notes, Six-lane derivative).
- The locked bench fails `+test=errors` at LANES = 3, which is not built, since its full-table case needs 1,024 slots.
- At six lanes sign-off's mutant draw leaves two survivors, within its bars: a constant bit in ingress's lane wrap and egress's `enter_pending`. They were not analysed and have no test of their own yet.
- The hold buffers' port class carries the early and late spread of both clock paths at each input port, and the SRAM class the macros' flat 50 ps hold.
- Workload power meets release 2.0's bounds by 0.009 mW at 1.0 GHz (74.831 against 74.84 mW) and 0.002 mW at 1.1 GHz (78.868 against 78.87 mW), so a layout with a little more clock power would miss them.
- The metal-only stage finds its changed points on simulated patterns, so a change that the patterns miss is not mended, which only the simulation and the proof find (J6). Each rectification point is proved by z3 for free register values, which can refuse a point that holds only in reachable states. The development change's result on the release layout has -3.7 ps of hold at FF on a touched net, which the stage reports and does not judge. A moved spare clock pin is bounded at 20 um, and the other registers on that leaf are not timed again (K3); its chain links are timed in the functional mode only (K4).
- The timing ECO decides on its own extraction and can leave an end a little under its 8 ps margin on the final one (K7); sign-off's hold is the bar.
- Spare gate outputs are open, so their faults are not testable, and the project has no ATPG (H10). The functional ECO stage clears the dont_touch of the cells it holds (H8).
- The 1.1 GHz bound lives in the project's files (the mode's period, the generated design file and a goal). The locked limits hold only the specification's 1.0 GHz (G2).
- The bench does not judge throughput itself (sign-off's goal does), nor result latency or arbiter fairness, and the egress rule is not simulated for a reset edge inside a setup window.
- CI took 2,034 s on 273ff01 beside the release run, over its 20-minute aim.

## Releases

Tags do not travel with every copy of the repository, so each release is listed with the commit that its tag marks and the commit of its release run (`make signoff` in a clean checkout with an empty build folder and HOME). A tag sits on the commit that adds the run's record, which changes only documents and pictures.

| Release | Tag | Tag on | Release run from | What it is |
|---|---|---|---|---|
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
