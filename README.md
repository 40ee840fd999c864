# Cyanite-RRE

Cyanite-RRE is the reproducible-sum reduction engine of a supercomputer NIC. It adds FP64 vectors from the peers of a collective on a fixed exponent grid, so each result is bit-identical in any arrival order. Work arrives as packets on a 512-bit valid/ready stream, results leave as packets on another, and a 544-bit host DMA write bus passes through the block with one flop stage in its own clock domain. The block is one flat level, `cyanite_rre`, on ASAP7 at 1.0 GHz, with four accumulate lanes and 10 SRAM macros. Release 1.3 is release 1.2's layout with ECO 1, which makes `out_data` and `out_last` read 0 at every edge at which `out_valid` is low; it is signed off as a level of its own, `cyanite_rre_eco1`.

![Layout](doc/layout.png)

## Status

**Signed off, both levels.** Release 1.2 (`cyanite_rre`) and ECO 1 on it (`cyanite_rre_eco1`, release 1.3) each give SIGNOFF PASS from a clean checkout, and every project check that applies passes on each. The figures below come from one run alone: `make signoff` in a clean checkout of commit 066c7ff with an empty build folder and HOME. It rebuilt the release 1.2 layout (final DEF sha256 776adceaa1e4, as released) and gave SIGNOFF PASS with 29 checks passed, the lock and the recorded figures compared, and 7 of 7 own checks passed. It then ran ECO 1 on that layout (final DEF sha256 ad5cc2f6a267) and gave SIGNOFF PASS for `cyanite_rre_eco1` with 30 checks passed, the lock and the record compared, and 5 of 5 own checks passed (run records Release 1.2 and ECO 1 under runs/). The whole run took 60 minutes. At the release 1.2 level it repeated the figures of release 1.2's own release run exactly, so the table and the aims of that level stand as recorded there. The picture above is the release 1.3 layout.

### Release 1.2, `cyanite_rre`

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup uncertainty 30 ps | setup slack +36.8 ps (worst of both clocks) | met |
| Host clock at SS | 1.1 GHz (909 ps), uncertainty 27 ps | within the +36.8 ps above (+88.9 ps by the flow) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | worst hold slack +9.0 ps at FF | met |
| Scan shift | 100 MHz, 16 core and 2 host chains | setup +729.9 ps, hold +9.0 ps; all 18 chains flushed | met |
| Port budgets, drive and load | per edge, BUFx4 drive, 5 fF | sign-off `sdc`, `constrained` and `clocks` pass | met |
| Cells | about 50,000 | 46,378 synthesized; 57,047 placed with scan, tree and repair | met |
| SRAM macros | 10 | 10 | met |
| Outline | 1.2:1, north and south long, start at 52% | 212.544 x 177.120 um (37,645.8 um2, within the locked 37,646), final 54.99% | met |
| Layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7, M8 and M9 power only | met |
| Vt mix | LVT base, SLVT at most 28% | SLVT 2.42% of cells | met |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 1.41% at the bump grid (sign-off); 2.04% VDD, 1.89% VSS at the worst offset (own run, workload) | met, estimate |
| Throughput `beat_cycles` | at most 4.04 | 3.993 | met |
| Element latency | at most 8 cycles | RTL assertion holds in every run | met |
| Layer RC, per layer | within 5% on each signal layer | within 3.6% on M2 to M7, on a layout not in the fit (M1 has no signal wire) | met |
| Layer RC, worst 200 paths | within 15 ps | -8.7 to +9.3 ps, 0 of 207 endpoints beyond | met |
| Stage margins | each stage's fall within its written margin | place 37.8, clock tree -15.0, route -6.2 ps against 80, 25, 20 ps | met |
| Coverage | 90% lines and branches | 99.0% lines, 97.7% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 100%, 100% | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock and record compared) | met |

Power on the workload is 74.2 mW, of which the SRAMs take 58.6 mW (28.6 mW by Liberty and the specification's 3 mW each). Power and IR figures rest on the SRAMs' typical-only Liberty, so they are estimates.

### Release 1.3, ECO 1, `cyanite_rre_eco1`

The same locked limits and goals as the block, and goals of its own on what the ECO may change. The layer RC and stage margin checks are not run on the ECO database: both judge the estimates of the placement, clock tree and routing stages, which the ECO does not run again, so release 1.2's results stand for the layout that it starts from.

| Target | Limit or goal | Measured | Status |
|---|---|---|---|
| Rule of ECO 1 | `out_data`, `out_last` 0 at every edge without a beat | every bench run in both simulators; the patched bench fails on the release RTL; 5 of 5 gate mutants killed | met |
| Core clock at SS | 1.0 GHz, setup uncertainty 30 ps | setup slack +36.8 ps; worst output +137.4 ps (`out_data[417]`) | met |
| Setup at SS against release 1.0's floor | at least +31.1 ps | +36.8 ps | met |
| Hold at FF | 8 ps uncertainty | +9.0 ps | met |
| Frozen against release 1.2 | ports, pins, pin order, outline, placement, clock tree, M8, V8, M9 | 0 changes but the 432 listed swept inverters | met |
| Cells added | at most 546 | 536 (520 of the patch, 16 repair buffers) | met |
| Cells removed, resized, moved | at most 432, 0, 0 | 432, 0, 0 | met |
| Nets rerouted | at most 1,580 | 1,487 | met |
| Equivalence | final netlist to the ECO's synthesis, that to the patched RTL | sign-off `equiv` and `rtl`; eqcheck in CI | met |
| Scan shift | all 18 chains flushed | SCAN PASS on the ECO netlist | met |
| Vt mix | SLVT at most 28% | 2.42% | met |
| Outline | as the block | 37,645.8 um2, 1.200, utilization 55.11% | met |
| Static IR drop | at most 3% per rail | 1.41% (sign-off); 2.06% VDD, 1.89% VSS at the worst offset (own run, workload) | met, estimate |
| Four-state check | `out_data`, `out_last` known after reset | XCHECK PASS on the patched RTL | met |
| Throughput `beat_cycles` | at most 4.04 | 3.993 | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (30 checks, lock and record compared) | met |

Against release 1.2, ECO 1 adds 0.13 mW on the workload (74.29 mW), 43.8 um2 of cells and 5,362 um of wire, keeps the 4,000 hold buffers, and leaves the worst setup path, hold, drop, DRC and LVS as they were (run record ECO 1, which also gives the endpoint slack of both databases).

### Aims of release 1.2

Release 1.2 also had aims of its own for the clock network, measured on its release run (`make power-groups` for power at TT on the workload, `make hold-report` for hold buffers):

| Aim | Release 1.1 | Release 1.2 | Status |
|---|---|---|---|
| Clock network power at least 20% below release 1.1 | 2.825 mW | 2.546 mW (9.9% below), insertion 282.9 ps and skew 33.8 ps at SS | missed |
| Every lane's gate-group spread within 10 ps at SS | 10.2 to 18.2 ps | 6.2, 7.9, 5.8 and 10.2 ps | missed in lane 3 by 0.2 ps |
| Hold buffers between registers under 300 | 1,176 | 929 (most on paths from ports through logic) | missed |
| Hold buffers under 4,000 in all | 5,544 | 4,000 (285.0 um2) | missed by one |
| Setup at SS no lower than release 1.0's +31.1 ps | +56.4 ps | +36.8 ps | met |
| Path half of the layer RC result | -18.8 to +16.1 ps, 6 beyond | -8.7 to +9.3 ps, none beyond | met |

Known weaknesses: within a gated sub-tree single leaves still differ by up to 53 ps at SS, and the worst setup path (lane 0, l1 to l2 gate group) is set by that skew (run record Clock network); the sized tree crowds M6, so the wire model had to be refitted on this flow's runs and a layer can still move by a few percent from one run to the next (run records Wire beside the clock and Layer RC: the path half); the bench does not judge throughput itself (sign-off's goal does), nor result latency or arbiter fairness, and the release 1.2 bench does not judge `out_data` while `out_valid` is low (ECO 1's patched bench does). ECO 1 leaves these weaknesses as they are and adds its own: only five mutants of the gate are run, the rule is not simulated for a reset edge inside a setup window, and `out_valid` loses 83.1 ps of its slack (keeping +146.7 ps) to the gates on its registers (design review E1 to E12, run record ECO 1).

## Release 1.3

Tag `v1.3` marks ECO 1, the first functional change taken as an ECO on a signed-off database. The tag sits on the commit that adds the release run's record, which changes only documents and pictures since 066c7ff, the commit of the run. Release 1.2's RTL, testbench, constraints and flow are unchanged, so `make` still rebuilds its layout, and `make place` at `v1.2` gives its placement again. The RTL and test changes are patches in `eco/` that make applies to a copy under `build/eco1/src`. The layout ECO derives its patch by simulating the resynthesized and the start netlists on the same random values, copies the changed outputs' logic in, sweeps the inverters that it leaves dead, places the new cells with every start cell locked, repairs and routes only what it touched, and finishes with the release's own steps. `make views` builds release 1.3's hand-off views (same pins and LEF, later east-edge outputs, Cyanite-RRE integration notes). The picture of the patch on the layout is `doc/eco1_patch.png`.

## Release 1.2

Tag `v1.2` marks one respin of the layout with the RTL and the testbench of release 1.0: the built core clock tree sized to its loads and its clock gates to their groups, the clock nets timed on their own extracted wires from global routing on (attempt 6 at the path half, which meets it), the kit's HB1xp67 and HB3xp67 delay cells as hold buffers for hold repair alone, the wire model refitted on two runs of this flow, the repair on extracted wires aiming at 30 ps of setup, the stage margins derived again, workload power by group (`make power-groups`), and the hand-off views and integration figures of the release layout. The worst paths of the release run are excerpted in `runs/release_1_2_paths.txt`.

## Release 1.1

Tag `v1.1` marks one respin of the layout with the RTL unchanged. `make signoff` at the tag gave SIGNOFF PASS with setup +56.4 ps and hold +6.3 ps, with the layer RC path half open (-18.8 to +16.1 ps). It brought the limit tests (a chunk of 65,535 contributions near the bin bound, the full chunk table and order queue, in `make sim-all` and in CI), the clock tree built without skew on purpose, weak drivers of long near-critical nets resized or buffered, the wire model fitted without a via term on three runs of this flow, the stage margins derived again, the clock cells, hold buffers and pin layers taken from the technology set-up, the don't-use rules with their reasons, the wire model fit rebuilt from committed tables (`make rc-fit`), the outlier record of the layer RC check, and the README's floorplan picture. The tag sits on the commit that adds the release run's record, which changes documents only. The worst paths of the release run are excerpted in `runs/release_1_1_paths.txt`.

## Release 1.0

Tag `v1.0` marks the first release: the RTL with egress pipes that write only their own parity, scan chains kept within clock-gate groups, the router without its timing mode and the wire model refitted on that flow's runs, the hand-off views with their pin and arc checks, and the flow guide with its result tables. `make signoff` at the tag rebuilds its layout (final DEF sha256 b5d351955193), with setup +31.1 ps and hold +5.6 ps at sign-off and the layer RC path half open (-12.2 to +20.4 ps, 10 of 209 endpoints beyond 15 ps).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The design: number format, units, pipelines, memories, clocks and resets, floorplan, power grid, flow results |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, error codes, ordering, resets and results, as the testbench checks them |
| [doc/integration.rst](doc/integration.rst) | Pins, clocks, resets, port budgets, scan and the shift protocol, bump grid, SRAM power figures, hand-off views and their checks, and the figures of the release layout |
| [doc/flow.rst](doc/flow.rst) | The flow for the next block: stages, what each target rebuilds, the technology set-up, and what a block sets against what it inherits |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/eco1_plan.rst](doc/eco1_plan.rst) | ECO 1: the rule, where the gate sits and why, the patches, tests, layout stages and sign-off configuration |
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
| `eco/` | ECO 1: the RTL and test patches, the gate's mutants, the patched copy's design file and the ECO's make rules |
| `signoff/` | Sign-off configuration with the locked limits, the project's own checks and the pending list |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The tools and the ASAP7 kit must be installed as on the team's machines (`FLOW_HOME` names the flow with the ASAP7 platform). Every result is rebuilt from the committed files under `build/`.

| Command | Result |
|---|---|
| `make ci` | The test command of CI: lint, model self-test, sign-off's lock, design, bench and mutant checks, the contribution limit run, the wire model against the runs it was fitted on, the flow through placement with its constraint, macro, supply and floorplan checks, equivalence of the placed netlist, the early sign-off of the placed DEF, and for ECO 1 the patches, its function checks, tests and mutants, equivalence of its synthesis with the patched RTL and its early sign-off |
| `make synth` | Synthesized netlist and its summary |
| `make place` | Floorplan, scan swap, placement and a picture |
| `make final` | Clock tree, routing, ECO and finishing: final DEF, netlist, SPEF, SDC and GDS |
| `make hold-report HOLD_STAGE=route` | Hold buffers of one stage's database by class (port, SRAM, register, scan, logic), with count and area; fails on a hold buffer whose master is not on the set-up's hold list |
| `make power-groups` | Workload power at TT of the final layout by group (registers, logic, clock network, macros), with the clock network by cell |
| `make rc-fit` | The wire model `flow/layer_rc.tcl` fitted on the routed runs whose tables are in `flow/fit/` (`make rc-fit-check` compares instead of writing) |
| `make signoff` | The whole flow from a clean build, the sign-off command and the project's own checks, then ECO 1 on that layout with its sign-off, own checks and endpoint slack against the release |
| `make eco1-final` | ECO 1 alone: the patched copy, its synthesis, the patch, the edit, the timing ECO and finishing under `build/eco1/` |
| `make eco1-bench eco1-xcheck eco1-bench-unpatched eco1-mutants` | ECO 1's tests: the patched bench in both simulators, the four-state check, the patched bench on the release RTL, the gate's mutants |
| `make eco1-slack eco1-picture` | Endpoint slack of the ECO against the release, and the picture of the patch |
| `make readme-picture` | The README's floorplan picture from the handed-off layout, release 1.3's (`PICTURE_TITLE` names the run) |
| `make views` | Hand-off views of release 1.3: GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode (release 1.2's with `VIEWS_FROM=build/final VIEWS_DIR=build/views`) |
| `make views-check` | Read-back of every view, with the pins of the abstract, GDS and final DEF compared and each timing model against the block's in-context port timing |
| `make sim-all` | Every testbench run in both simulators, the random-start runs, the six-lane run and the four-state check |

The sign-off command `signoff` is required. It is the project's sign-off, and only its SIGNOFF PASS verdict counts as signed off.
