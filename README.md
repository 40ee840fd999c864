# Cyanite-RRE

Cyanite-RRE is the reproducible-sum reduction engine of a supercomputer NIC. It adds FP64 vectors from the peers of a collective on a fixed exponent grid, so each result is bit-identical in any arrival order. Work arrives as packets on a 512-bit valid/ready stream, results leave as packets on another, and a 544-bit host DMA write bus passes through the block with one flop stage in its own clock domain. The block is one flat level, `cyanite_rre`, on ASAP7 with four accumulate lanes and 10 SRAM macros. From release 2.0 one layout is signed off at two speed grades of the core clock: the specification's 1.0 GHz and 1.1 GHz (909 ps). `out_data` and `out_last` read 0 at every edge at which `out_valid` is low, which release 1.3 brought as ECO 1 and release 2.0 holds in the RTL. From release 2.1 the base layers hold 1,719 spare cells in 71 clusters, boxed in the picture, for fixes in metal alone.

![Layout](doc/layout.png)

## Status

**Release 2.1: signed off at both grades, every own check passed; the metal-only ECO trial is not signed off.** The figures below come from one run alone: `make signoff` in a clean checkout of commit d0084c7 with an empty build folder and HOME, in 67 minutes (run record Release 2.1). It built the layout from synthesis (final DEF sha256 169da712cb75) and gave SIGNOFF PASS at both levels, `cyanite_rre` at the specification's 1.0 GHz and `cyanite_rre_1g1` at 1.1 GHz, each with 29 checks passed and the lock and the record compared, and the project's own checks pass 8 of 8 at each. `make views views-check` passed on that database, and the pending list is empty. The layout carries spare cells (run record Spare cells), and the routed ECO now times hold on the extraction that sign-off makes. The trial change taken through the new metal-only ECO stage (a CONFIG with a zero tag rejected with code 0x07) was not signed off: the stage's patch derivation copies the resynthesized tracker logic whole, 298 cells on 344 spares, and the result read -1,016 ps of setup in the flow's timing (run record Metal-only ECO trial). The picture above is the release 2.1 layout.

## Releases

Tags do not travel with every copy of the repository, so each release is listed with the commit that its tag marks and the commit from which its release run (`make signoff` in a clean checkout with an empty build folder and HOME) was made. A tag sits on the commit that adds the release run's record, which changes only documents and pictures since the run's commit.

| Release | Tag | Tag on | Release run from | What it is |
|---|---|---|---|---|
| 2.1 | `v2.1` | 24b4045 | d0084c7 | Release 2.0's RTL with 1,719 spare cells in the base layers, hold timed on sign-off's extraction, the metal-only ECO stage; trial change not signed off |
| 2.0 | `v2.0` | 412b72f | e4dde0e | One layout signed off at 1.0 GHz and 1.1 GHz, ECO 1 in the RTL, release 1.2's pins and LEF kept, host bus drivers held to their wire |
| 2.0, candidate | none | \- | 3d6fe81 | Not tagged: the layer RC path half failed at 1.0 GHz |
| 1.3 | `v1.3` | 684a9be | 066c7ff | ECO 1 on the release 1.2 layout, signed off as the level `cyanite_rre_eco1` |
| 1.2 | `v1.2` | 8d7fadb | bbbdeb5 | Respin: the core tree sized, clock wires timed on their own extraction, wire model refitted |
| 1.1 | `v1.1` | d1cac55 | 4b5d0cd | Respin with the RTL unchanged: limit tests, wire model without a via term |
| 1.0 | `v1.0` | 82b5407 | 17d5869 | First release |

### 1.1 GHz grade, `cyanite_rre_1g1`

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 909 ps, setup uncertainty 30 ps | setup slack +41.9 ps (worst of both clocks, `in_valid` into ingress's skid gate) | met |
| Host clock at SS | 909 ps, uncertainty 27 ps | within the +41.9 ps above (+89.6 ps by the flow) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | worst hold slack +10.6 ps at FF (a tracker register; every port above it) | met |
| Scan shift | 100 MHz, 16 core and 2 host chains | setup +750.6 ps, hold +10.6 ps; all 18 chains, spare flops included, flushed | met |
| Port budgets, drive and load | the specification's absolute delays, BUFx4 drive, 5 fF | sign-off `sdc`, `constrained` and `clocks` pass | met |
| Cells | about 50,000, at most 100,000 | 47,074 synthesized; 60,183 placed with scan, spares, tree and repair | met |
| SRAM macros | 10 | 10 | met |
| Outline | frozen 212.544 x 177.120 um, at most 37,646 um2 | 37,645.8 um2, utilization 56.06% | met |
| Layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 power only | met |
| Vt mix | SLVT at most 28% | SLVT 3.26% of cells | met |
| Static IR drop, workload at 1.1 GHz | at most 3% per rail, 3 mW per SRAM | 1.48% at the bump grid (sign-off); 2.16% VDD, 1.96% VSS at the worst offset (own run) | met, estimate |
| Throughput `beat_cycles` | at most 4.04 | 3.993 | met |
| Element latency | at most 8 cycles | RTL assertion holds in every run | met |
| Layer RC, per layer | within 5% on each signal layer | within 4.2% on M2 to M7 (M2 -4.2%) | met |
| Layer RC, worst 200 paths | within 15 ps | -13.0 to +13.2 ps, 0 of 213 endpoints beyond | met |
| Stage margins | each stage's fall within its margin | place 10.8, clock tree -17.8, route -4.3 ps against 45, 15, 20 ps | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | sign-off's coverage and mutants pass on the unchanged RTL and bench (release 2.0: 99.0% lines, 97.7% branches); 6 of 6 gate mutants | met |
| Spare cells | about 2% of the cell area, every register within 30 um of a cluster of its clock | 1,719 cells, 212.9 um2 (2.1%); 23.7 um core, 21.1 um host at worst (`make spare-distances`) | met |
| Metal-only ECO trial | SIGNOFF PASS at both grades with base layers kept | not signed off: the derived patch took 344 spares and read -1,016 ps in the flow's timing | not met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

### 1.0 GHz, the specification's, `cyanite_rre`

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 1000 ps, setup uncertainty 30 ps | setup slack +104.6 ps, the host bus worst (`hbus_in_side[0]` into the host pipe's clock gate) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +10.6 ps at FF | met |
| Static IR drop, workload at 1.0 GHz | at most 3% per rail | 1.42% (sign-off); 2.06% VDD, 1.87% VSS at the worst offset (own run) | met, estimate |
| Layer RC, worst 200 paths | within 15 ps | -13.0 to +8.2 ps, 0 of 220 endpoints beyond | met |
| Stage margins | each stage's fall within its margin | place 24.9, clock tree -19.7, route -14.5 ps against 45, 15, 20 ps | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

Every other target of the 1.1 GHz table holds at 1.0 GHz with the same figure, since the layout, netlist and tests are the same and only the core period differs. Power on the workload is 75.23 mW at 1.0 GHz and 79.29 mW at 1.1 GHz (sign-off), of which the spare cells take 0.18 and 0.20 mW at TT and the larger clock tree another 0.25 mW at 1.0 GHz. Power and IR figures rest on the SRAMs' typical-only Liberty, so they are estimates.

### Against release 2.0

The figures of release 2.1 against release 2.0 are in run record Spare cells. In short: cell area 10,203.2 against 9,926.9 um2, core insertion and skew at SS 360.0 and 46.8 ps against 306.4 and 33.5 ps, hold buffers 4,421 against 3,586, clock network power at TT on the 1.0 GHz workload 2.832 against 2.581 mW.

### Release 2.0 against release 1.2

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| Clock network power at TT, 1.0 GHz workload | 2.546 mW | 2.581 mW (2.811 mW at 1.1 GHz) |
| Core insertion and skew at SS | 282.9 ps, 33.8 ps | 306.4 ps, 33.5 ps |
| Lane gate-group spreads at SS | 5.8 to 10.2 ps | 5.7 to 9.0 ps |
| Hold buffers: port, SRAM, register, scan and logic | 2,032, 967, 929, 72 | 1,967, 736, 783, 100 |
| Hold buffers in all | 4,000 (285.0 um2) | 3,586 (243.7 um2) |
| Cells placed, cell area | 57,047, 9,819.6 um2 | 57,620, 9,926.9 um2 |
| Block power on the workload, sign-off | 74.16 mW | 74.84 mW at 1.0 GHz, 78.87 mW at 1.1 GHz |
| Hold at FF, sign-off | +9.0 ps | +5.8 ps |

### Known weaknesses

- The metal-only ECO trial is not signed off. The stage derives its patch from a flat resynthesis of the changed RTL and copies the new logic behind every changed point, so a ten-gate rule on the tracker's decision became 298 cells on 344 spares, -1,016 ps of setup in the flow's timing, and a scan-enable slew stop at the stage's finish (run record Metal-only ECO trial). Random patterns alone missed most changed points, and the stage's equivalence proof caught it. The change needs an ECO netlist edited at the decision net, which was not written, so the spare plan is not yet shown to serve a real change.
- The spare flops hang on the core clock's ungated root, which raised core insertion by 54 ps and skew by 13 ps and doubled the register hold buffers (design review H6). Hanging them on the clock gates' input nets after the tree was not tried.
- Spare gate outputs are open, so their faults are not testable, and the project has no ATPG (H10). The functional ECO stage clears the dont_touch of the cells it holds (H8).
- The layer RC path half passes at both grades with its worst endpoint at +13.2 ps (`gen_lane[3].u_lane.l3_bin1[50]`, 1.1 GHz) and -13.0 ps (1.0 GHz), within 2 ps of the 15 ps limit. Another layout can cross it.
- The 1.1 GHz bound lives in the project's files (the mode's period, the generated design file and a goal). The locked limits hold only the specification's 1.0 GHz (design review G2).
- After the clock tree the lanes' gate groups spread by 9.9 to 22.0 ps at SS (5.7 to 9.0 ps in release 2.0), since the spare flops deepened the tree. Sizing the gated leaves to their groups gained nothing after routing in release 2.0 and was not taken.
- The bench does not judge throughput itself (sign-off's goal does), nor result latency or arbiter fairness, and the egress rule is not simulated for a reset edge inside a setup window.

## Release 2.1

Release 2.1 implements release 2.0's RTL again with spare cells (Cyanite-RRE specification, Spare cells). After the first placement the cell area is clustered into 67 core clusters of 25 cells, placed where the logic is, and four host clusters stand beside the host fences. Their inputs are tied to each cluster's TIELO, their outputs open, and they are FIRM and dont_touch. The spare flops are on the clock tree and in the scan chains from the start, each in the chain of its nearest flop. Every stage checks that no spare was removed, resized or moved, and `make spare-distances` (in CI) holds every register within 30 um of a cluster of its clock. The routed ECO now times hold on OpenROAD's extraction of the routed DEF, the way sign-off extracts, which brought the flow's hold reading at release 2.0's worst port end from +9.5 to +5.79 ps, where sign-off reads +5.8 ps (run record Release 2.1).

The flow gains the metal-only ECO stage (`flow/metal_eco/`, Cyanite-RRE flow guide, Metal-only ECO): it derives the patch, remaps it onto the free spares' types, puts each gate on the nearest free spare within reach, changes connections only, routes the touched nets with every other net held as special wiring, splices their wiring into the DEF, checks that nothing else changed, and proves the result equal to the new netlist. The trial change (`eco/metal_trial_*`, `make metal-trial-signoff`, levels `cyanite_rre_metal_trial` and `cyanite_rre_metal_trial_1g1` with base layers, ports, pins, pin order and outline frozen against the release DEF pinned by its sha256) did not reach a layout to sign, as the weaknesses above say. The worst paths of the release run are in `runs/release_2_1_paths.txt`.

## Release 2.0 against release 1.2

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| Clock network power at TT, 1.0 GHz workload | 2.546 mW | 2.581 mW (2.811 mW at 1.1 GHz) |
| Core insertion and skew at SS | 282.9 ps, 33.8 ps | 306.4 ps, 33.5 ps |
| Lane gate-group spreads at SS | 5.8 to 10.2 ps | 5.7 to 9.0 ps |
| Hold buffers: port, SRAM, register, scan and logic | 2,032, 967, 929, 72 | 1,967, 736, 783, 100 |
| Hold buffers in all | 4,000 (285.0 um2) | 3,586 (243.7 um2) |
| Cells placed, cell area | 57,047, 9,819.6 um2 | 57,620, 9,926.9 um2 |
| Block power on the workload, sign-off | 74.16 mW | 74.84 mW at 1.0 GHz, 78.87 mW at 1.1 GHz |
| Hold at FF, sign-off | +9.0 ps | +5.8 ps |

### Known weaknesses

- The layer RC path half passes at both grades, but its worst endpoint, the lane path `gen_lane[0].u_lane.l3_bin2[55]`, reads -13.3 ps against the 15 ps limit: the estimate before routing is pessimistic there from the slew at the end of a 58 um repair net. Another layout can cross the limit (host-1 read -15.4 ps at that end).
- Sign-off hold is +5.8 ps at FF, at the host bus input `hbus_in_data[155]`, where the flow's own timing reads +9.5 ps: sign-off counts the port's budget from another register and has the capture clock 1.8 ps later. The routed ECO's 8 ps hold margin holds in the flow's timing only (run record Host bus drivers).
- Setup at 1.0 GHz is 0.5 ps below the candidate's (+87.0 against +87.5 ps), on the host pipe's clock-gate enable, which the repairs do not reach at the flow's 909 ps.
- The 1.1 GHz bound lives in the project's files (the mode's period, the generated design file and a goal). The locked limits hold only the specification's 1.0 GHz (design review G2).
- After the clock tree the lanes' paths between gate groups still see 20 to 40 ps of skew. Sizing the gated leaves to their groups gained the worst path 7.1 ps but nothing after routing, and was not taken.
- The bench does not judge throughput itself (sign-off's goal does), nor result latency or arbiter fairness, and the egress rule is not simulated for a reset edge inside a setup window.

## Release 2.0

Release 2.0 implements the block again from the RTL with the core clock at 909 ps in every stage, and signs the one layout twice: `cyanite_rre` (`signoff/cyanite_rre.toml`) at the specification's 1.0 GHz and `cyanite_rre_1g1` (`signoff/cyanite_rre_1g1.toml`) at 1.1 GHz. Both include the locked limits, read the same files and SDC, and differ in the core period that the functional mode gives the constraints (`CORE_PERIOD_PS`), in the 1.1 GHz level's design file, which make writes from `design.json` with the core clock at 0.909 ns, and in a goal that holds that level's core period to 0.909 ns. The project's own checks run at both levels, each at its grade's period and workload.

ECO 1's gate is now part of `rtl/rre_egress.sv`, and `tb/` is release 1.3's bench. Sign-off's own mutants are drawn over the whole RTL, so six mutants of the gate run beside them (`make gate-mutants`, in CI). The ECO 1 level, its patches and make rules are retired at the head and stand at 684a9be. The functional ECO stage stays in `flow/functional_eco/` for later blocks, with generic make rules and the generator of a level's frozen `except` list (Cyanite-RRE flow guide, Functional ECO).

The placed design met 909 ps with +46.3 ps at SS, so no path went back to the RTL, and the pipeline, latency and stage tables are those of release 1.3. Every endpoint within a tenth of the period was classed by unit and cause at placement and after the clock tree (`make path-classes`, run record The 1.1 GHz grade). A trial that sized the gated sub-trees' leaves to their groups gained 7.1 ps after the tree but nothing routed, and cost 552 cells, so it was not taken. The floorplan holds release 1.2's spines and places every signal pin from a table written from release 1.2's DEF, since the new netlist would have moved 1,129 pins by up to 58 um: the LEF is byte for byte release 1.2's (sha256 ff1e3147cd2c). The routed database gets a scripted ECO that lifts every end under 8 ps of hold. The hand-off views carry the functional constraints of both grades, and their timing models take two inputs of a gate on one net one by one, which brought the model of `out_ready` back within 2 ps of the block's own timing (Cyanite-RRE integration notes, Hand-off views). The worst paths of the release run are excerpted in `runs/release_2_0_paths.txt`.

The first release run (3d6fe81, the candidate) failed the layer RC check's path half at 1.0 GHz: at that grade the host bus's paths are the worst 200 endpoints, since the host clock keeps 909 ps, and the host pipe's x1 and x2 scan flops drove about 40 um of bus bundle, whose coupling the per-layer estimate does not see. The drivers of the host bus's port paths, the nets within three cells of an `hbus_*` port, are now held to R * C_wire <= 18 ps whatever their slack, at the clock tree and global routing, so a buffer beside each host pipe flop drives its bundle wire; that took the worst difference from +32.3 to -13.3 ps. Sizing the flops at placement did not hold, since the setup repair before routing sizes every cell again (run record Host bus drivers). The repair on extracted wires now aims at 36 ps, which lifted the 1.1 GHz sign-off setup to +41.4 ps, and every stage that checks the scan-enable tree reports the arrival of `scan_en` at the scan enables: 30.9 ps (FF) to 1,072.3 ps (SS) after the pin.

## Release 1.3

Release 1.3 is release 1.2's layout with ECO 1, the first functional change taken as an ECO on a signed-off database, signed off as a level of its own (`cyanite_rre_eco1`) with setup +36.8 ps and hold +9.0 ps and a `[frozen]` table against release 1.2. The RTL and test changes were patches applied to a copy, the layout ECO derived its patch by simulating the two netlists, and the run record ECO 1 and Cyanite-RRE ECO 1 plan describe it.

## Release 1.2

Release 1.2 is one respin of the layout with the RTL and testbench of release 1.0: the built core clock tree sized to its loads and its clock gates to their groups, the clock nets timed on their own extracted wires from global routing on, the kit's HB1xp67 and HB3xp67 delay cells as hold buffers, the wire model refitted on two runs of its flow, and the hand-off views of its layout. It signed off with setup +36.8 ps and hold +9.0 ps (run record Release 1.2).

## Release 1.1

Release 1.1 is one respin of the layout with the RTL unchanged: the limit tests, the clock tree built without skew on purpose, weak drivers of long near-critical nets resized, the wire model fitted without a via term on three runs of its flow, and the wire model fit rebuilt from committed tables. `make signoff` at the tag gave SIGNOFF PASS with setup +56.4 ps and hold +6.3 ps, with the layer RC path half open (run record Release 1.1).

## Release 1.0

Release 1.0 is the first release: the RTL with egress pipes that write only their own parity, scan chains kept within clock-gate groups, the router without its timing mode and the hand-off views with their pin and arc checks. It signed off with setup +31.1 ps and hold +5.6 ps, with the layer RC path half open (run record Release 1.0).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The design: number format, units, pipelines, memories, clocks and speed grades, resets, floorplan, power grid, flow results, sign-off levels |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, error codes, ordering, resets and results, as the testbench checks them |
| [doc/integration.rst](doc/integration.rst) | Pins, clocks at both grades, resets, port budgets, scan and the shift protocol, bump grid, SRAM power figures, hand-off views and their checks, and the figures of the release layout |
| [doc/flow.rst](doc/flow.rst) | The flow for the next block: stages, what each target rebuilds, the technology set-up, the functional and metal-only ECO stages, and what a block sets against what it inherits |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/eco1_plan.rst](doc/eco1_plan.rst) | ECO 1 as release 1.3 took it: the rule, where the gate sits and why, the patches, tests, layout stages and sign-off configuration |
| [doc/verification.rst](doc/verification.rst) | The testbench, its runs, each interface bound with the run that reaches it, the contribution limit run and the gate's mutants |
| [runs/](runs/) | The table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools behind synthesis, layout, simulation and equivalence, their versions and which step each runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rre_pkg` holds the sizing parameter LANES |
| `tb/` | Self-checking testbench (`rre_tb`), its scoreboard, the SRAM models and the four-state reset check |
| `model/` | Reference model in Python integers, and the generator of the directed vectors in `tests/cases/` |
| `tests/` | The model's tests, the directed vectors and the mutants of the egress gate |
| `constraints/` | SDC by mode (`func`, `shift`) and interface, in ps and fF; the core period comes from `CORE_PERIOD_PS` |
| `flow/` | Technology set-up, floorplan, power grid, pins (with release 1.2's pin table), scan, placement, clock tree, routing, ECO, finishing, views, path classes, and the functional and metal-only ECO stages |
| `signoff/` | Sign-off configurations of both levels with the locked limits, the project's own checks and the pending list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The tools and the ASAP7 kit must be installed as on the team's machines (`FLOW_HOME` names the flow with the ASAP7 platform). Every result is rebuilt from the committed files under `build/`. The flow builds every stage at the 1.1 GHz grade's 909 ps.

| Command | Result |
|---|---|
| `make ci` | The test command of CI: lint, model self-test, sign-off's lock, design, bench, coverage and mutant checks, the 1.1 GHz level's bench, the egress gate's mutants, the contribution limit run, the wire model against the runs it was fitted on, the flow through placement at 909 ps with its constraint, macro, supply and floorplan checks and the spare distances, equivalence of the synthesized and placed netlists, and the early sign-off of the placed DEF at both levels |
| `make synth` | Synthesized netlist and its summary |
| `make place` | Floorplan, scan swap, placement and a picture |
| `make final` | Clock tree, routing, ECO and finishing: final DEF, netlist, SPEF, SDC and GDS |
| `make path-classes PATHS_STAGE=place` | Every setup endpoint of the placed (or `cts`) database within a tenth of the period, by unit and cause |
| `make hold-report HOLD_STAGE=route` | Hold buffers of one stage's database by class (port, SRAM, register, scan, logic), with count and area; fails on a hold buffer whose master is not on the set-up's hold list |
| `make power-groups OWN_LEVEL=cyanite_rre_1g1` | Workload power at TT of the final layout by group (registers, logic, clock network, macros) at a level's grade, with the clock network by cell |
| `make own-checks OWN_LEVEL=cyanite_rre_1g1` | The project's own checks at one level (`cyanite_rre` by default), after that level's sign-off run |
| `make rc-fit` | The wire model `flow/layer_rc.tcl` fitted on the routed runs whose tables are in `flow/fit/` (`make rc-fit-check` compares instead of writing) |
| `make spare-distances` | The distance from every register and logic cell of the placed layout to the nearest spare of each type, held to 30 um |
| `make metal-trial-signoff` | The trial change through the metal-only ECO stage on the release layout (the start DEF's sha256 checked first), then sign-off at 1.0 and 1.1 GHz; `make meco-final MECO_NEW=...` runs the stage for any changed netlist |
| `make signoff` | The whole flow from a clean build, then at each level in turn the sign-off command, the workload power by group and the project's own checks |
| `make gate-mutants` | The six mutants of the egress gate, each of which must fail the bench on the rule |
| `make readme-picture` | The README's floorplan picture from the handed-off layout (`PICTURE_TITLE` names the run) |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode and grade (`func`, `func_1g1`, `shift`) |
| `make views-check` | Read-back of every view, with the pins of the abstract, GDS and final DEF compared, each mode's core period, and each timing model against the block's in-context port timing |
| `make sim-all` | Every testbench run in both simulators, the random-start runs, the six-lane run and the four-state check |

The sign-off command `signoff` is required. It is the project's sign-off, and only its SIGNOFF PASS verdict counts as signed off.
