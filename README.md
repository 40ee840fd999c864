# Cyanite-RRE

Cyanite-RRE is the reproducible-sum reduction engine of a supercomputer NIC. It adds FP64 vectors from the peers of a collective on a fixed exponent grid, so each result is bit-identical in any arrival order. Work arrives as packets on a 512-bit valid/ready stream, results leave as packets on another, and a 544-bit host DMA write bus passes through the block with one flop stage in its own clock domain. The block is one flat level, `cyanite_rre`, on ASAP7 at 1.0 GHz, with four accumulate lanes and 10 SRAM macros.

![Layout](doc/layout.png)

## Status

**Not signed off yet.** The RTL is frozen at commit ad575f0 (`runs/05_rtl_freeze.rst`). Sign-off run 2 (`runs/07_signoff_run_2.rst`), the full sign-off of the layout built from commit 309ff53, gave SIGNOFF PASS, and its figures are recorded in `runs/signoff.csv`. The project's own checks on the same layout pass, except the path-slack half of the layer RC correlation, which stays open in `signoff/pending`, so `make signoff` still ends in a failure. The same verdict and figures came from `make signoff` in a clean checkout of commit 6e74689, which rebuilt an identical layout (`runs/08_clean_signoff.rst`).

| Target | Specification | Measured (sign-off run 2 and own checks) | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup uncertainty 30 ps | setup slack +49.2 ps | met |
| Host clock at SS | 1.1 GHz (909 ps), uncertainty 27 ps | met (+49.2 ps is the worst of both clocks) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | worst hold slack +3.1 ps at FF | met |
| Scan shift | 100 MHz, 16 core and 2 host chains | setup +742.6 ps, hold +3.1 ps; all 18 chains flushed | met |
| Port budgets, drive and load | per edge, BUFx4 drive, 5 fF | sign-off `sdc`, `constrained` and `clocks` pass | met |
| Cells | about 50,000 | 47,376 synthesized; 62,213 placed with scan, tree and repair | met |
| SRAM macros | 10 | 10 | met |
| Outline | 1.2:1, north and south long, start at 52% | 212.5 x 177.1 um, 1.200:1, start 52.38%, final 56.65% | met |
| Layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 power only | met |
| Vt mix | LVT base, SLVT at most 28% | SLVT 2.05% of cells | met |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 1.42% at the bump grid (sign-off); 2.07% VDD, 1.87% VSS at the worst offset on the workload's activity (own run, record Own IR drop on the workload) | met, estimate |
| Throughput `beat_cycles` | at most 4.04 | 3.993 | met |
| Element latency | at most 8 cycles | RTL assertion holds in every run | met |
| Layer RC, per layer | within 5% on each signal layer | within 2.7% on M2 to M7 (M1 has no signal wire) | met |
| Layer RC, worst 200 paths | within 15 ps | -31.4 to +8.5 ps, 69 of 233 endpoints beyond | **open** |
| Stage margins | each stage's fall within its written margin | place -4.1, clock tree -23.9, route -7.7 ps against 50, 15, 20 ps | met |
| Coverage | 90% lines and branches | 99.0% lines, 97.7% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 96.7%, 100% | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | met |

Power on the workload is 75.1 mW, of which the SRAMs take 58.6 mW. The own IR run simulates the same workload on the routed netlist and prices the layout at 75.1 mW as well. Power and IR figures rest on the SRAMs' typical-only Liberty plus 3 mW each, so they are estimates. The path-slack gap comes from the timing-driven router, which gives critical nets more room than a per-layer estimate sees (`runs/06_layer_rc.rst`). Known weaknesses: hold at FF has 3.1 ps left; egress keeps write paths for results of the other parity that no lane count can use, which leave mutant survivors; the bench does not judge throughput itself (sign-off's goal does).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The design: number format, units, pipelines, memories, clocks and resets, floorplan, power grid, flow results |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, error codes, ordering, resets and results, as the testbench checks them |
| [doc/integration.rst](doc/integration.rst) | Pins, clocks, resets, port budgets, scan and the shift protocol, bump grid, SRAM power figures, hand-off views and their checks, and the figures of the release layout |
| [doc/flow.rst](doc/flow.rst) | The flow for the next block: stages, what each target rebuilds, the technology set-up, and what a block sets against what it inherits |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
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
| `make ci` | The test command of CI: lint, model self-test, sign-off's lock, design, bench and mutant checks, the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist, and the early sign-off of the placed DEF |
| `make synth` | Synthesized netlist and its summary |
| `make place` | Floorplan, scan swap, placement and a picture |
| `make final` | Clock tree, routing, ECO and finishing: final DEF, netlist, SPEF, SDC and GDS |
| `make hold-report HOLD_STAGE=route` | Hold buffers of one stage's database by class (scan-in, functional, port), with count and area |
| `make signoff` | The whole flow from a clean build, the sign-off command and the project's own checks |
| `make views` | Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode |
| `make views-check` | Read-back of every view, with the pins of the abstract, GDS and final DEF compared and each timing model against the block's in-context port timing |
| `make sim-all` | Every testbench run in both simulators, the random-start runs, the six-lane run and the four-state check |

The sign-off command `signoff` is required. It is the project's sign-off, and only its SIGNOFF PASS verdict counts as signed off.
