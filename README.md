# Cyanite-RRE

Cyanite-RRE is the reproducible-sum reduction engine of a supercomputer NIC. It adds FP64 vectors from the peers of a collective on a fixed exponent grid, so each result is bit-identical in any arrival order. Work arrives as packets on a 512-bit valid/ready stream, results leave as packets on another, and a 544-bit host DMA write bus passes through the block with one flop stage in its own clock domain. The block is one flat level, `cyanite_rre`, on ASAP7 with four accumulate lanes and 10 SRAM macros. From release 2.0 one layout is signed off at two speed grades of the core clock: the specification's 1.0 GHz and 1.1 GHz (909 ps). `out_data` and `out_last` read 0 at every edge at which `out_valid` is low, which release 1.3 brought as ECO 1 and release 2.0 holds in the RTL. From release 2.1 the base layers hold 1,719 spare cells in 71 clusters, boxed in the picture, for fixes in metal alone. Release 2.2 is the first such fix, ECO 2: a CONFIG whose tag is 0 is answered with STATUS code 0x07, taken onto 33 spares of the release 2.1 layout in metal and vias alone ([close view](doc/eco2_layout.png)).

![Layout](doc/layout.png)

## Status

**Release 2.2 (ECO 2 on the release 2.1 layout): signed off at both grades, every own check passed.**

The figures come from the release run of commit b2deed2: `make signoff` in a clean checkout with an empty build folder and HOME (run record Release 2.2). It rebuilt the release 2.1 layout with the same final DEF (sha256 169da712cb75) and signed it off at both base levels, then took ECO 2 onto it through the metal-only ECO stage (final DEF sha256 cc9b6eb443ce), proved equal to the patched RTL's synthesis. In that run the ECO level at 1.0 GHz failed sign-off's design check on a thirteenth bench run and the views stopped on the LEF's pin order. Both rules were fixed (2caeef2), and `make eco2-signoff eco2-views` in the same build then gave SIGNOFF PASS at `cyanite_rre_eco2` (1.0 GHz) and `cyanite_rre_eco2_1g1` (1.1 GHz), with the lock and the record compared and the own checks 8 of 8 at each, and wrote the ECO's views with the LEF byte for byte release 2.1's. The pending list is empty. The picture above is the release 2.1 base layout, which ECO 2 keeps, and the close view shows the spares and wires that ECO 2 uses.

## Targets and results

The tables give release 2.2's figures, those of the ECO 2 levels `cyanite_rre_eco2_1g1` and `cyanite_rre_eco2` on the ECO 2 layout, from the release run. The release 2.1 base levels of the same run are in run record Release 2.2.

### 1.1 GHz grade, `cyanite_rre_eco2_1g1`

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 909 ps, setup uncertainty 30 ps | setup slack +42.9 ps (worst of both clocks, `in_valid` into ingress's skid gate) | met |
| Host clock at SS | 909 ps, uncertainty 27 ps | within the +42.9 ps above (+89.6 ps by the flow) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | worst hold slack +10.6 ps at FF (a tracker register; every port above it) | met |
| Scan shift | 100 MHz, 16 core and 2 host chains | setup +750.6 ps, hold +10.6 ps; all 18 chains, spare flops and the used one included, flushed | met |
| Port budgets, drive and load | the specification's absolute delays, BUFx4 drive, 5 fF | sign-off `sdc`, `constrained` and `clocks` pass | met |
| Cells | about 50,000, at most 100,000 | 47,074 synthesized for the base layers (47,233 from the patched RTL); 60,183 placed with scan, spares, tree and repair | met |
| SRAM macros | 10 | 10 | met |
| Outline | frozen 212.544 x 177.120 um, at most 37,646 um2 | 37,645.8 um2, utilization 56.06% | met |
| Layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 power only | met |
| Vt mix | SLVT at most 28% | SLVT 3.26% of cells | met |
| Static IR drop, workload at 1.1 GHz | at most 3% per rail, 3 mW per SRAM | 1.48% at the bump grid (sign-off); 2.16% VDD, 1.96% VSS at the worst offset (own run) | met, estimate |
| Throughput `beat_cycles` | at most 4.04 | 3.993 | met |
| Element latency | at most 8 cycles | RTL assertion holds in every run | met |
| Layer RC, per layer | within 5% on each signal layer | within 4.2% on M2 to M7 (M2 -4.2%), on the routed database of the base layers | met |
| Layer RC, worst 200 paths | within 15 ps | -13.0 to +13.2 ps, 0 of 213 endpoints beyond | met |
| Stage margins | each stage's fall within its margin | place 9.8, clock tree -18.8, route -5.3 ps against 45, 15, 20 ps (to the ECO's sign-off) | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.0% lines, 97.7% branches on the patched RTL and bench, sign-off's mutants pass; 11 of 11 mutants of the rule and 6 of 6 gate mutants killed | met |
| Spare cells | about 2% of the cell area, every register within 30 um of a cluster of its clock | 1,719 cells, 212.9 um2 (2.1%); 23.7 um core, 21.1 um host at worst (`make spare-distances`) | met |
| ECO 2 in metal alone | base layers, ports, pins, pin order and outline of release 2.1 | sign-off's frozen check: 0 changes, 0 cells moved, removed or resized; 33 spares used, 95 nets rerouted; proved equal to the patched RTL's synthesis | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

### 1.0 GHz, the specification's, `cyanite_rre_eco2`

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 1000 ps, setup uncertainty 30 ps | setup slack +104.7 ps, the host bus worst (`hbus_in_side[0]` into the host pipe's clock gate) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +10.6 ps at FF | met |
| Static IR drop, workload at 1.0 GHz | at most 3% per rail | 1.42% (sign-off); 2.06% VDD, 1.87% VSS at the worst offset (own run) | met, estimate |
| Layer RC, worst 200 paths | within 15 ps | -13.0 to +8.2 ps, 0 of 220 endpoints beyond | met |
| Stage margins | each stage's fall within its margin | place 24.8, clock tree -19.8, route -14.6 ps against 45, 15, 20 ps | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

Every other target of the 1.1 GHz table holds at 1.0 GHz with the same figure, since the layout, netlist and tests are the same and only the core period differs. Power on the workload is 75.25 mW at 1.0 GHz and 79.31 mW at 1.1 GHz (sign-off; release 2.1 75.23 and 79.29 mW), of which the spare cells take about 0.2 mW at TT and the larger clock tree another 0.25 mW at 1.0 GHz (release 2.1's figures). Power and IR figures rest on the SRAMs' typical-only Liberty, so they are estimates.

## Known weaknesses

- The metal-only stage chooses its rectification points on simulated patterns, so a case that the patterns miss can make a wrong choice, which only the equivalence proof finds (ECO 2's first derivation, design review J6). Its reach bounds a spare's distance to the mean of the pins it joins, not to each pin, and one ECO 2 net grew to 126 um (J2). It places no spare buffer for a long load or for hold.
- The remap maps ECO 2's 32-bit compare onto 2-input spares (21 of 67 OR2 are now used) rather than the clusters' NAND3 and NOR3.
- ECO 2's reset tests always reach the same in-flight state (12 CONFIGs owed, 12 offered), and no mutant targets the rule's reset behaviour (J4).
- ECO 2's own checks judge the layer RC and the stage margins on the base layers' routed database, which the metal change does not touch, and the ECO's flow timing moved an untouched lane path by 1.1 ps, which was not traced.
- The spare flops hang on the core clock's ungated root, which raised core insertion by 54 ps and skew by 13 ps and doubled the register hold buffers (design review H6). Hanging them on the clock gates' input nets after the tree was not tried.
- Spare gate outputs are open, so their faults are not testable, and the project has no ATPG (H10). The functional ECO stage clears the dont_touch of the cells it holds (H8).
- The layer RC path half passes at both grades with its worst endpoint at +13.2 ps (`gen_lane[3].u_lane.l3_bin1[50]`, 1.1 GHz) and -13.0 ps (1.0 GHz), within 2 ps of the 15 ps limit. Another layout can cross it.
- The 1.1 GHz bound lives in the project's files (the mode's period, the generated design file and a goal). The locked limits hold only the specification's 1.0 GHz (design review G2).
- After the clock tree the lanes' gate groups spread by 9.9 to 22.0 ps at SS (5.7 to 9.0 ps in release 2.0), since the spare flops deepened the tree. Sizing the gated leaves to their groups gained nothing after routing in release 2.0 and was not taken.
- The bench does not judge throughput itself (sign-off's goal does), nor result latency or arbiter fairness, and the egress rule is not simulated for a reset edge inside a setup window.

## Releases

Tags do not travel with every copy of the repository, so each release is listed with the commit that its tag marks and the commit of its release run (`make signoff` in a clean checkout with an empty build folder and HOME). A tag sits on the commit that adds the run's record, which changes only documents and pictures.

| Release | Tag | Tag on | Release run from | What it is |
|---|---|---|---|---|
| 2.2 | `v2.2` | b201865 | b2deed2 (ECO levels at 2caeef2) | ECO 2 on release 2.1's base layers in metal alone: a zero-tag CONFIG answered with STATUS 0x07; signed off at both grades |
| 2.1 | `v2.1` | 24b4045 | d0084c7 | Release 2.0's RTL with 1,719 spare cells in the base layers, hold timed on sign-off's extraction, the metal-only ECO stage; trial change not signed off |
| 2.0 | `v2.0` | 412b72f | e4dde0e | One layout signed off at 1.0 GHz and 1.1 GHz, ECO 1 in the RTL, release 1.2's pins and LEF kept, host bus drivers held to their wire |
| 2.0, candidate | none | \- | 3d6fe81 | Not tagged: the layer RC path half failed at 1.0 GHz |
| 1.3 | `v1.3` | 684a9be | 066c7ff | ECO 1 on the release 1.2 layout, signed off as the level `cyanite_rre_eco1` |
| 1.2 | `v1.2` | 8d7fadb | bbbdeb5 | Respin: the core tree sized, clock wires timed on their own extraction, wire model refitted |
| 1.1 | `v1.1` | d1cac55 | 4b5d0cd | Respin with the RTL unchanged: limit tests, wire model without a via term |
| 1.0 | `v1.0` | 82b5407 | 17d5869 | First release |

What each release changed, and its figures against the release before, are in the [release notes](doc/release_notes.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The design: number format, units, pipelines, memories, clocks and grades, resets, floorplan, power grid, sign-off levels |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, error codes, ordering, resets and results, as the testbench checks them |
| [doc/integration.rst](doc/integration.rst) | Pins, clocks, resets, port budgets, scan, bump grid, SRAM power, hand-off views and the figures of the release layout |
| [doc/flow.rst](doc/flow.rst) | The flow for the next block: stages, technology set-up, the functional and metal-only ECO stages, and what a block inherits |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/eco2_plan.rst](doc/eco2_plan.rst) | ECO 2: the zero-tag rule, its rectification points, the new register's spare flop, the spares used and the touched paths' slack |
| [doc/eco1_plan.rst](doc/eco1_plan.rst) | ECO 1 as release 1.3 took it: the rule, the gate, the patches, tests, layout stages and sign-off |
| [doc/verification.rst](doc/verification.rst) | The testbench, its runs, the interface bounds and the runs that reach them, and the gate's mutants |
| [doc/release_notes.rst](doc/release_notes.rst) | What each release changed, its figures and the weaknesses known at the time |
| [runs/](runs/) | The table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools, their versions and which step each runs |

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
| `make eco2-layout` | ECO 2 through the metal-only ECO stage on the release 2.1 layout (the start DEF's sha256 checked first), with its proof; `make meco-final MECO_NEW=...` runs the stage for any changed netlist |
| `make eco2-signoff` | ECO 2's sign-off at 1.0 and 1.1 GHz, each with its workload power and own checks |
| `make eco2-slack`, `make eco2-check-proof`, `make eco2-views` | The touched nets' slack before and after at both grades, the proof's failing test, and the ECO layout's hand-off views with its LEF held to release 2.1's |
| `make eco2-bench`, `eco2-bench-unpatched`, `eco2-mutants` | The patched bench in both simulators, the same bench on the release RTL (must fail on the rule), and the rule's mutants |
| `make signoff` | The whole flow from a clean build, then at each level in turn the sign-off command, the workload power by group and the project's own checks, then ECO 2 on the final layout with the same at its two levels, and its views |
| `make gate-mutants` | The six mutants of the egress gate, each of which must fail the bench on the rule |
| `make readme-picture` | The README's floorplan picture from the handed-off layout (`PICTURE_TITLE` names the run) |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode and grade (`func`, `func_1g1`, `shift`) |
| `make views-check` | Read-back of every view, with the pins of the abstract, GDS and final DEF compared, each mode's core period, and each timing model against the block's in-context port timing |
| `make sim-all` | Every testbench run in both simulators, the random-start runs, the six-lane run and the four-state check |

The sign-off command `signoff` is required. It is the project's sign-off, and only its SIGNOFF PASS verdict counts as signed off.
