# Cyanite-RRE

Cyanite-RRE is the reproducible-sum reduction engine of a supercomputer NIC. It adds FP64 vectors from the peers of a collective on a fixed exponent grid, so each result is bit-identical in any arrival order. Work arrives as packets on a 512-bit valid/ready stream, results leave as packets on another, and a 544-bit host DMA write bus passes through the block with one flop stage in its own clock domain. The block is one flat level, `cyanite_rre`, on ASAP7 at 1.0 GHz, with four accumulate lanes and 10 SRAM macros.

![Layout](doc/layout.png)

## Status

**Not signed off.** The sign-off command gives SIGNOFF PASS on the release layout, and every project check passes there but one: the path half of the layer RC result, which stays open in `signoff/pending` after three attempts, so `make signoff` ends in that failure. Since the release, the don't-use list allows NAND2x1p5 and NOR2x1p5 and the stages take their hold buffers from the technology set-up. On the two layouts of those changes (layout-12 and layout-13) the layer RC check also fails its per-layer half on M2 (+10.0% and +7.8% against the 5% limit), so the wire model must be fitted again on runs of this flow, and the sign-off command has not run on them (run record Don't-use and hold buffers). The figures below come from the release run alone: `make signoff` in a clean checkout of commit 17d5869, which rebuilt layout-11 of the runs table (final DEF sha256 b5d351955193) and gave SIGNOFF PASS with 29 checks passed and the recorded figures compared (run record Release 1.0 under runs/).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup uncertainty 30 ps | setup slack +31.1 ps (worst of both clocks) | met |
| Host clock at SS | 1.1 GHz (909 ps), uncertainty 27 ps | within the +31.1 ps above (+91.7 ps by the flow) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | worst hold slack +5.6 ps at FF | met |
| Scan shift | 100 MHz, 16 core and 2 host chains | setup +742.1 ps, hold +5.6 ps; all 18 chains flushed | met |
| Port budgets, drive and load | per edge, BUFx4 drive, 5 fF | sign-off `sdc`, `constrained` and `clocks` pass | met |
| Cells | about 50,000 | 46,461 synthesized; 57,432 placed with scan, tree and repair | met |
| SRAM macros | 10 | 10 | met |
| Outline | 1.2:1, north and south long, start at 52% | 212.544 x 177.120 um (37,645.8 um2, within the locked 37,646), start 52.38%, final 55.33% | met |
| Layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 power only | met |
| Vt mix | LVT base, SLVT at most 28% | SLVT 2.72% of cells | met |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 1.45% at the bump grid (sign-off); 2.06% VDD, 1.87% VSS at the worst offset (own run, workload) | met, estimate |
| Throughput `beat_cycles` | at most 4.04 | 3.993 | met |
| Element latency | at most 8 cycles | RTL assertion holds in every run | met |
| Layer RC, per layer | within 5% on each signal layer | within 2.1% on M2 to M7, on a layout not in the fit (M1 has no signal wire) | met |
| Layer RC, worst 200 paths | within 15 ps | -12.2 to +20.4 ps, 10 of 209 endpoints beyond | **open** |
| Stage margins | each stage's fall within its written margin | place 42.7, clock tree -9.5, route -22.2 ps against 80, 30, 20 ps | met |
| Coverage | 90% lines and branches | 99.0% lines, 97.7% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 100%, 100% | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, record compared) | met |

Power on the workload is 74.8 mW, of which the SRAMs take 58.6 mW (28.6 mW by Liberty and the specification's 3 mW each). The own IR run simulates the same workload on the routed netlist and uses 74.8 mW as well. Power and IR figures rest on the SRAMs' typical-only Liberty, so they are estimates. The path-slack misses are single long nets in crowded stretches with weak drivers, whose coupling no per-layer estimate sees (run record Layer RC: the path half). Hold buffers are 5,372 of the 57,432 placed cells (453 um2), down from 9,181 of 62,213, since the scan chains keep each clock gate's flops together. Known weaknesses: hold at FF has 5.6 ps left, on host-bus input ports whose budget allows no minimum input delay; the bench does not judge throughput itself (sign-off's goal does), nor result latency, arbiter fairness or `out_data` while `out_valid` is low.

## Release 1.0

Tag `v1.0` marks the release: the RTL with egress pipes that write only their own parity, scan chains kept within clock-gate groups, the router without its timing mode and the wire model refitted on the new flow's runs, the hand-off views with their pin and arc checks, and the flow guide with its result tables. The tag sits on the commit that adds the release run's record to commit 17d5869, and it changes documents only, so `make signoff` at the tag rebuilds the same layout. The block is not signed off while the path half of the layer RC result stays open. The worst paths of the release run are excerpted in `runs/release_1_0_paths.txt`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The design: number format, units, pipelines, memories, clocks and resets, floorplan, power grid, flow results |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, error codes, ordering, resets and results, as the testbench checks them |
| [doc/integration.rst](doc/integration.rst) | Pins, clocks, resets, port budgets, scan and the shift protocol, bump grid, SRAM power figures, hand-off views and their checks, and the figures of the release layout |
| [doc/flow.rst](doc/flow.rst) | The flow for the next block: stages, what each target rebuilds, the technology set-up, and what a block sets against what it inherits |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/verification.rst](doc/verification.rst) | The testbench, its runs, each interface bound with the run that reaches it, and the contribution limit run |
| [runs/](runs/) | The table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools behind synthesis, layout, simulation and equivalence, their versions and which step each runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rre_pkg` holds the sizing parameter LANES |
| `tb/` | Self-checking testbench (`rre_tb`), its scoreboard, the SRAM models and the four-state reset check |
| `model/` | Reference model in Python integers, and the generator of the directed vectors in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and interface, in ps and fF |
| `flow/` | Technology set-up, floorplan, power grid, pins, scan, placement, clock tree, routing, ECO and finishing scripts |
| `signoff/` | Sign-off configuration with the locked limits, the project's own checks and the pending list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The tools and the ASAP7 kit must be installed as on the team's machines (`FLOW_HOME` names the flow with the ASAP7 platform). Every result is rebuilt from the committed files under `build/`.

| Command | Result |
|---|---|
| `make ci` | The test command of CI: lint, model self-test, sign-off's lock, design, bench and mutant checks, the wire model against the runs it was fitted on, the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist, and the early sign-off of the placed DEF |
| `make synth` | Synthesized netlist and its summary |
| `make place` | Floorplan, scan swap, placement and a picture |
| `make final` | Clock tree, routing, ECO and finishing: final DEF, netlist, SPEF, SDC and GDS |
| `make hold-report HOLD_STAGE=route` | Hold buffers of one stage's database by class (scan-in, functional, port), with count and area; fails on a hold buffer whose master is not on the set-up's hold list |
| `make rc-fit` | The wire model `flow/layer_rc.tcl` fitted on the routed runs whose tables are in `flow/fit/` (`make rc-fit-check` compares instead of writing) |
| `make signoff` | The whole flow from a clean build, the sign-off command and the project's own checks |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode |
| `make views-check` | Read-back of every view, with the pins of the abstract, GDS and final DEF compared and each timing model against the block's in-context port timing |
| `make sim-all` | Every testbench run in both simulators, the random-start runs, the six-lane run and the four-state check |

The sign-off command `signoff` is required. It is the project's sign-off, and only its SIGNOFF PASS verdict counts as signed off.
