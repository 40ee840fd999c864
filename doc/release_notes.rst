Cyanite-RRE release notes
=========================

Each release of Cyanite-RRE is listed here, newest first, with what it changed against the release before and the weaknesses known when it was made. The commits that the tags mark and the commits of the release runs are in the releases table of the README.

Release 3.3
-----------

Release 3.3 lays out both blocks again with the RTL of release 3.1. The tree builder's leaves are capped at 28 registers, so their number follows each gate's group instead of small moves of the registers, and every tree level above the register nets takes the double-spacing rule. The trials at three buffer distances are gone, and the derivative builds at 120 um between buffers. Each block's wire model is fitted on three routed layouts of its own flow: the four-lane model had sat at the top of M6's spread between layouts, and the derivative's, pooled with a four-lane layout, under its own M2. The derivative's timed placement is routability-driven, since with its new model the middle channel overflowed at global routing.

The release run gave SIGNOFF PASS at all three levels, but the release is not signed off, since the four-lane clock network's power goal and the layer RC check's path half on both blocks stay open. The figures below are from that run (run record Release 3.3).

=============================================  ========================  ==========================
Figure                                         Four-lane block            Six-lane derivative
=============================================  ========================  ==========================
Sign-off levels                                1.0 and 1.1 GHz, PASS      1.0 GHz, PASS
Setup at SS, sign-off                          +112.5 and +42.1 ps        +45.7 ps (lane 2)
Hold at FF, sign-off                           +8.9 ps                    +8.1 ps (host bus input)
Workload power, sign-off, 1.0 GHz              74.76 mW                   103.43 mW
Static drop, sign-off and worst offset         1.41%, 2.06%               1.80%, 1.99%
Die, utilization (final)                       212.544 x 177.120 um,      243.648 x 203.040 um,
                                               55.81%                     55.89%
Cells synthesized and placed                   47,015 and 58,694          57,650 and 71,058
Core insertion and skew at SS (flow)           322.0, 34.6 ps             346.2, 39.3 ps
Lane gate-group spreads at SS (flow)           4.8 to 9.0 ps              5.7 to 11.2 ps
Hold buffers: port, SRAM, register, scan,      2,005, 1,117, 151, 81,     1,887, 1,287, 551, 87,
logic, all                                     1, 3,355                   4, 3,816
Spare cells, clusters, farthest register       1,894, 78, 21.8 um         2,066, 86, 21.7 um
Layer RC per layer, worst                      M3 +2.9%                   M7 -2.1%
Worst 200 paths, estimate less extraction      -17.2 to +11.7 ps          -16.4 to +5.4 ps
Clock network at TT (own)                      2.620 mW                   3.421 mW
=============================================  ========================  ==========================


Known when the release was made:

- The four-lane clock network at TT (2.620 mW) misses release 2.0's 2.581 mW and is over release 3.1's 2.604 mW. Its core insertion (322.0 ps) is over release 2.3's 306.4 ps and release 3.1's 312.1 ps. Both are open in ``signoff/pending``. The register-class and total hold buffers (151 and 3,355) are within release 2.3's figures again.
- The layer RC check's path half misses at 1.0 GHz on the four-lane block (one endpoint at -17.2 ps, behind a stub that the repair after detailed routing made) and on the derivative (3 of 211 endpoints, -16.4 ps at worst). Every layer of both blocks lies within 2.9%, and at 1.1 GHz the check passes.
- The derivative's insertion (346.2 ps) and hold buffers (3,816) are over release 3.2's (289.5 ps and 3,435), whose tree was a trial that happened to be shallow on that placement.
- The derivative's LEF is new, since its pins follow the spines that its synthesis sets (Cyanite-RRE integration notes, Release 3.3 for chip integration).
- The 1.1 GHz level was run again in the release build after its stale pending row was taken out (run record Release 3.3).

Release 3.2
-----------

Release 3.2 lays out both blocks again with the RTL of release 3.1. The spare plan is topped up after the timed placement, which had moved the derivative's egress registers beyond the 30 um spare reach, and the scan chains are stitched again on that placement so that the added spare flops join them. The tree stage builds the core tree at three buffer distances on trials and keeps the one of least clock power, since the builder's topology swings with small changes of placement. The metal-only stage proves each rectification point with an SMT solver (z3) on every point that its moved loads reach, so the flow guide's development change goes through it on the release layout again, in ``make signoff``. ``make signoff`` also checks both blocks' spare reach, and the pending list keys the project's own checks as ``LEVEL.CHECK``.

The figures below are from the release run (run record Release 3.2).

=============================================  ========================  ==========================
Figure                                         Four-lane block            Six-lane derivative
=============================================  ========================  ==========================
Sign-off levels                                1.0 and 1.1 GHz, PASS      1.0 GHz, PASS
Setup at SS, sign-off                          +107.1 and +42.8 ps        +43.9 ps (lane 2)
Hold at FF, sign-off                           +8.0 ps                    +8.1 ps (a scan link)
Workload power, sign-off, 1.0 GHz              74.83 mW                   103.26 mW
Static drop, sign-off and worst offset         1.41%, 2.04%               1.81%, 2.00%
Die, utilization (final)                       212.544 x 177.120 um,      243.648 x 203.040 um,
                                               56.05%                     55.84%
Cells synthesized and placed                   46,976 and 60,037          57,087 and 70,842
Core insertion and skew at SS (flow)           348.2, 39.6 ps             289.5, 29.1 ps
Lane gate-group spreads at SS (flow)           4.2 to 10.0 ps             3.7 to 8.9 ps
Hold buffers: port, SRAM, register, scan,      2,032, 957, 1,263, 80,     1,894, 1,266, 196, 78,
logic, all                                     0, 4,332                   1, 3,435
Spare cells, clusters, farthest register       1,819, 75, 23.0 um         2,191, 91, 22.3 um
Layer RC per layer, worst                      M6 +5.4%                   M2 -5.1%
Worst 200 paths, estimate less extraction      -12.3 to +6.8 ps           -16.8 to +7.0 ps
Clock network at TT (own)                      2.660 mW                   \-
=============================================  ========================  ==========================


Known when the release was made:

- The four-lane clock network at TT (2.660 mW) misses release 2.0's 2.581 mW, open in ``signoff/pending``. Its core insertion (348.2 ps) and its register-class and total hold buffers (1,263 and 4,332) are over release 2.3's figures.
- The layer RC check fails at every level: the four-lane wire model reads M6's capacitance 5.4% over extraction, and the derivative's reads M2's 5.1% under it, with two paths beyond 15 ps. All are open in ``signoff/pending``.
- The 1.1 GHz level was run again in the release build, and the metal-only stage with a fix of its clock-reach check (run record Release 3.2).
- The development change's result on the release layout has -3.7 ps of hold at FF on a touched net, which the stage does not judge.
- Workload power meets release 2.0's goals by 0.009 mW at 1.0 GHz and 0.002 mW at 1.1 GHz.

Release 3.1
-----------

Release 3.1 lays out both blocks again from mended RTL. The host data register's clock gate opens on write valid alone, so ``hbus_out_data`` keeps its last written word through a host reset instead of taking ``hbus_in_data`` at every edge of it. Every RTL assertion is also off while ``scan_en`` is high, since in shift the registers hold the chains' bits, and a chip simulation in shift no longer stops on egress's assertions. A bench of its own, ``tb/rre_rules_tb.sv``, holds a test of each rule at four and six lanes in both simulators, and both fail on release 3.0's RTL.

The four-state reset check now fails when its simulation fails (its recipe had ended on an ``echo``), and CI runs it at both lane counts with a failing case. The layer RC check takes its layer adjustments from the flow's global routing, so the derivative's path half is now timed as its flow routes. The flow copies no clock network cell in the tree (the builder had copied the core clock's root buffer), matches the scan-enable tree's bus-register pins in its check, and plans spare clusters from 22.5 um at four lanes too. The sign-off levels read ``signoff/pending`` for the project's own checks and the power by group. ``make signoff`` no longer takes the flow guide's development change through the metal-only stage. The documents also give the CONFIG beats' cost in lane time, the condition of the six-lane beat time, the divisor of ``beat_cycles``, the edge by which ``in_ready`` is high after a core reset, the egress packets that end at the first edges of a core reset, and the host pass-through in and after scan shift.

The release run gave SIGNOFF PASS at all three levels, but the release is not signed off, since two of the project's own checks stayed open (the four-lane clock network's power goal and the derivative's layer RC path half). The figures below are from that run (run record Release 3.1).

=============================================  ========================  ==========================
Figure                                         Four-lane block            Six-lane derivative
=============================================  ========================  ==========================
Sign-off levels                                1.0 and 1.1 GHz, PASS      1.0 GHz, PASS
Setup at SS, sign-off                          +114.6 and +46.5 ps        +43.1 ps (finalizer)
Hold at FF, sign-off                           +8.3 ps                    +8.2 ps (host bus input)
Workload power, sign-off, 1.0 GHz              74.76 mW                   103.76 mW
Static drop, sign-off and worst offset         1.41%, 2.04%               1.82%, 2.00%
Die, utilization (final)                       212.544 x 177.120 um,      243.648 x 203.040 um,
                                               55.88%                     55.87%
Cells synthesized and placed                   46,976 and 59,397          57,087 and 71,043
Core insertion and skew at SS (flow)           312.1, 44.9 ps             306.2, 29.7 ps
Lane gate-group spreads at SS (flow)           11.9 to 17.7 ps            3.6 to 10.1 ps
Hold buffers: port, SRAM, register, scan,      2,015, 826, 1,032, 107,    1,946, 1,019, 1,124, 101,
logic, all                                     2, 3,982                   0, 4,190
Spare cells, clusters                          1,744, 72                  1,891, 79
Layer RC per layer, worst                      M3 +2.3%                   M4 -2.7%
Worst 200 paths, estimate less extraction      -11.8 to +10.2 ps          -27.1 to +14.3 ps
Clock network at TT (own)                      2.604 mW                   3.700 mW
=============================================  ========================  ==========================

Known when the release was made:

- The four-lane clock network at TT (2.604 mW) misses release 2.0's 2.581 mW, open in ``signoff/pending``. Its skew, lane spreads and hold buffers are worse than release 2.3's.
- The derivative's layer RC path half misses 15 ps (-27.1 to +14.3 ps), open in ``signoff/pending``.
- 94 of the derivative's egress registers lie beyond the 30 um spare reach, the farthest 40.6 um from a core cluster.
- The derivative's pins moved against release 3.0, and its LEF is new.
- The development change does not go through the metal-only stage on this layout.

Release 3.0
-----------

Release 3.0 adds the six-lane derivative ``cyanite_rre_l6``: the release 2.3 RTL with ``RRE_LANES`` set to 6, 1,536 slots and 14 SRAM macros, on a floorplan of its own with three macro spines, signed off at 1.0 GHz (Cyanite-RRE specification, Six-lane derivative). The four-lane block is release 2.3's layout, rebuilt by ``make signoff`` to the same final DEF and signed off again at both grades, with the same development change through the metal-only stage and the same LEF.

The directed vectors now hold at every accepted LANES, and the generator checks the model's egress at three to six lanes, since the six-lane bench had rejected them. The egress gate's and the zero-tag rule's mutants run at four and six lanes. The flow takes the lane count from ``LANES``: the floorplan draws a spine for each lane pair, and the derivative builds at 1000 ps in ``build/l6`` with four settings of its own, each found on its first layouts (run records Six-lane trial synthesis and floorplan and Six-lane first layout). The spare planner keeps its cluster centres off the macros and adds clusters from 22.5 um, the clock tree keeps the builder's buffer sizes, soft placement blockages and a fifth of the vertical tracks held back keep the pin corners of the 256x128 macros routable, and the derivative has a wire model fitted on both blocks' routed layouts. The hand-off views are written for each block, with the models' libraries named after the level. CI adds the derivative's bench and its early sign-off on the synthesized netlist.

The figures below are from the release run (run record Release 3.0). The four-lane block's are release 2.3's again, since its layout is the same DEF.

=============================================  ========================  ==========================
Figure                                         Four-lane block            Six-lane derivative
=============================================  ========================  ==========================
Sign-off levels                                1.0 and 1.1 GHz, PASS      1.0 GHz, PASS
Setup at SS, sign-off                          +102.0 and +43.8 ps        +40.7 ps (lane 4)
Hold at FF, sign-off                           +10.2 ps                   +8.1 ps (host bus input)
Workload power, sign-off, 1.0 GHz              74.83 mW                   103.95 mW (SRAMs 82.11)
Static drop, sign-off and worst offset         1.41%, 2.06%               1.81%, 1.99%
Die, utilization (final)                       212.544 x 177.120 um,      243.648 x 203.040 um,
                                               55.84%                     56.06%
Cells synthesized and placed                   47,233 and 59,024          57,232 and 71,643
Core insertion and skew at SS (flow)           293.6, 47.2 ps             335.3, 26.4 ps
Lane gate-group spreads at SS (flow)           6.4 to 13.8 ps             4.0 to 15.7 ps
Hold buffers: port, SRAM, register, scan,      1,970, 904, 686, 90,       1,920, 1,154, 1,098, 117,
logic, all                                     2, 3,652                   0, 4,289
Layer RC per layer, worst                      M6 +5.0%                   M7 -4.7%
Worst 200 paths, estimate less extraction      -9.3 to +10.9 ps           -11.1 to +10.9 ps
Stage margins (place, tree, route)             0.1, -16.4, -0.2 ps        3.0, -4.2, -4.0 ps
``bench_beat_cycles``                          3.993                      3.079
=============================================  ========================  ==========================

Known when the release was made:

- Lane 5's gate-group spread on the derivative (15.7 ps) misses the 13.8 ps of release 2.3. Its l3 gate sits at ICGx1 and leads the lane's ungated registers, and a clock buffer ahead of such a gate adds about twice the lead.
- The derivative's M7 capacitance reads -4.7% against its wire model, near the 5% limit, and no single wire model serves both blocks (M2 and M4 differ by 14% and 11%).
- The derivative's host side-band input ``hbus_in_side[0]`` reaches the host pipe's one data clock gate across the three fences, and its setup slack in sign-off (+40.9 ps) is less than half the four-lane block's (+102.0 ps at 1.0 GHz). The RTL keeps the one gate.
- The four-lane block's weaknesses of release 2.3 stand.
- CI took 1,211 s on 5f795d4 beside the release run, at its 20-minute aim, with the mutants at both lane counts.

Release 2.3
-----------

Release 2.3 is a base respin. The RTL holds ECO 2's zero-tag rule, which release 2.2 had taken in metal, and the layout is built again from it with the spare flops off the clock root and the clock root back at the port (Cyanite-RRE release 2.3 recovery plan). Pins, pin order, outline and the LEF are release 2.1's. ECO 2's patches, levels and make rules are retired. They stand at the commit of the ``v2.2`` tag. The rule's eleven mutants and its assertion run as ``make rule-mutants`` and ``make rule-assertion``, and ``+test=zero_tag`` runs in ``make sim-all``, all three in CI.

Each spare flop takes the clock net of its nearest flop, so the tree reaches it as a leaf of that flop's gated branch, and the metal-only stage moves a used spare's clock pin to the branch its register needs, within 20 um, onto a net that clocks registers. ``make signoff`` takes the flow guide's development change through the stage on the final layout, with its proof and the proof's failing case, the clock check, the held clock nets' spacing, the touched nets' slack and a shift through every chain of the result. The reroute keeps held clock nets at their non-default spacing. The timing ECO puts one hold buffer in front of each end under its margin instead of calling the resizer's hold repair.

The figures below are from the release runs (run record Release 2.3 for release 2.3, run record Release 2.2 and the ECO 2 levels for release 2.2).

=============================================  ========================  ========================
Figure                                         Release 2.2                Release 2.3
=============================================  ========================  ========================
Setup at SS, sign-off, 1.0 and 1.1 GHz         +104.7, +42.9 ps          +102.0, +43.8 ps
Hold at FF, sign-off                           +10.6 ps                  +10.2 ps
Workload power, sign-off, 1.0 and 1.1 GHz      75.25, 79.31 mW           74.83, 78.86 mW
Core insertion and skew at SS (flow)           360.0, 46.8 ps            293.6, 47.2 ps
Lane gate-group spreads at SS (flow)           9.9 to 22.0 ps            6.4 to 13.8 ps
Hold buffers: port, SRAM, register, scan,      1,671, 632, 1,663, 451,   1,970, 904, 686, 90,
logic, all                                     4, 4,421                  2, 3,652
Cells placed, cell area                        60,183, 10,203.2 um2      59,024, 10,125.7 um2
Layer RC path half, 1.0 and 1.1 GHz            -13.0 to +13.2 ps         -9.3 to +10.9 ps
Layer RC per layer, worst                      M2 -4.2%                  M6 +5.0%
=============================================  ========================  ========================

The power groups are at TT on the 1.0 GHz workload (``make power-groups``).

=============  ================  ================
Group          Release 2.2 (mW)  Release 2.3 (mW)
=============  ================  ================
Sequential     6.656             6.507
Combinational  7.302             7.294
Clock network  2.835             2.540
Macros         28.459            28.472
Total          45.252            44.813
=============  ================  ================

Known when the release was made:

- The core skew at SS (47.2 ps) misses release 2.0's 33.5 ps, and lane 0's gate-group spread (13.8 ps) misses the 10 ps bound. The earliest registers sit on a single leaf under a gate already at ICGx1, which the gate balancing cannot slow.
- The hold buffers total 3,652 against the 3,000 aimed at. The port class (1,970) rose above release 2.2's, since the taps that took it back broke sign-off's port-skew bound or lane 0's spread (run record Release 2.3 recovery), and the SRAM class (904) rose with the new tree.
- Workload power meets release 2.0's bounds by 0.008 and 0.007 mW, so any growth of the design will cross them.
- M6's capacitance reads +5.0% against the wire model, at the edge of the layer RC limit. The model was not fitted again.

Release 2.2
-----------

Release 2.2 is ECO 2 on the release 2.1 layout: a CONFIG whose tag is 0 is answered with STATUS code 0x07 ahead of every other check, and its chunk entry is left as it was (Cyanite-RRE interface, Chunk table). The change is taken in metal and vias alone onto the spare cells that release 2.1 placed, so the base layers, pins, LEF and outline are release 2.1's. The RTL, bench, constraints and locked limits of release 2.1 stay as they are, the RTL and bench changes are patches in ``eco/`` that make applies to copies, and ``make signoff`` rebuilds the release 2.1 layout and then takes ECO 2 onto it (Cyanite-RRE ECO 2 plan).

The metal-only ECO stage now derives its patch at rectification points of the start netlist, start nets gated with the new register's output and chosen by the points they mend and then by their slack, and copies only the logic in front of the new register. ECO 2 came out as two points, 33 spares in 24 clusters and 95 rerouted nets, where the release 2.1 trial of the same rule had copied 298 cells onto 344 spares. The development change of the flow guide took 8 spares and 25 nets, against 34 and 93 (Cyanite-RRE flow guide, Metal-only ECO). The stage proves its result equal to the patched RTL's synthesis and stops on a failed or undecided proof, and ``make eco2-check-proof`` shows the proof failing on the patch without its points. The trial's files, rules and levels are now ECO 2's (``eco/eco2_*``, ``make eco2-*``, ``cyanite_rre_eco2`` and ``cyanite_rre_eco2_1g1``).

The patched bench runs the change's own test (``+test=zero_tag``) beside the release's runs, and its reset tests put a zero-tag CONFIG first after every core reset and in flight at one. It passes in both simulators on the patched RTL, fails on the release RTL on the rule, and kills the 11 mutants of the rule.

Release 2.1
-----------

Release 2.1 implements release 2.0's RTL again with spare cells (Cyanite-RRE specification, Spare cells). After the first placement the cell area is clustered into 67 core clusters of 25 cells, placed where the logic is, and four host clusters stand beside the host fences. Their inputs are tied to each cluster's TIELO and their outputs are left open, and they are FIRM and dont_touch. The spare flops are on the clock tree and in the scan chains from the start, each in the chain of its nearest flop. Every stage checks that no spare was removed, resized or moved, and ``make spare-distances`` (in CI) holds every register within 30 um of a cluster of its clock.

The routed ECO now times hold on OpenROAD's extraction of the routed DEF, the way sign-off extracts. This brought the flow's hold reading at release 2.0's worst port end from +9.5 to +5.79 ps, where sign-off reads +5.8 ps (run record Release 2.1).

The release run, ``make signoff`` in a clean checkout of d0084c7, gave SIGNOFF PASS at both levels with setup +104.6 ps at 1.0 GHz and +41.9 ps at 1.1 GHz and hold +10.6 ps at FF (run record Release 2.1). The worst paths of that run are in ``runs/release_2_1_paths.txt``.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

The flow gains the metal-only ECO stage in ``flow/metal_eco/`` (Cyanite-RRE flow guide, Metal-only ECO). It derives the patch and remaps it onto the free spares' types. It then puts each gate on the nearest free spare within reach, changes connections only, and routes the touched nets with every other net held as special wiring. Their wiring is spliced into the DEF, the stage checks that nothing else changed, and it proves the result equal to the new netlist.

The trial change (``eco/metal_trial_*``, ``make metal-trial-signoff``) has the levels ``cyanite_rre_metal_trial`` and ``cyanite_rre_metal_trial_1g1``, with base layers, ports, pins, pin order and outline frozen against the release DEF, which is pinned by its sha256. It did not reach a layout to sign. The stage derives its patch from a flat resynthesis of the changed RTL and copies the new logic behind every changed point, so a ten-gate rule on the tracker's decision became 298 cells on 344 spares. The result read -1,016 ps of setup in the flow's timing, and the stage's finish stopped on the slew of scan enable (run record Metal-only ECO trial). Random patterns alone missed most changed points, and the stage's equivalence proof caught that. The change needs an ECO netlist edited at the decision net, which was not written.

Against release 2.0
~~~~~~~~~~~~~~~~~~~

The figures of release 2.1 against release 2.0 are in run record Spare cells, and the main ones are these.

=====================================================  ==============  ==============
Figure                                                 Release 2.0     Release 2.1
=====================================================  ==============  ==============
Cell area                                              9,926.9 um2     10,203.2 um2
Core insertion and skew at SS                          306.4, 33.5 ps  360.0, 46.8 ps
Hold buffers                                           3,586           4,421
Clock network power at TT on the 1.0 GHz workload      2.581 mW        2.832 mW
=====================================================  ==============  ==============

Release 2.0
-----------

Release 2.0 implements the block again from the RTL with the core clock at 909 ps in every stage, and signs the one layout twice: ``cyanite_rre`` (``signoff/cyanite_rre.toml``) at the specification's 1.0 GHz and ``cyanite_rre_1g1`` (``signoff/cyanite_rre_1g1.toml``) at 1.1 GHz. Both include the locked limits and read the same files and SDC. They differ in three places. The functional mode gives the constraints each level's core period (``CORE_PERIOD_PS``), the 1.1 GHz level has its own design file, which make writes from ``design.json`` with the core clock at 0.909 ns, and a goal holds that level's core period to 0.909 ns. The project's own checks run at both levels, each at its grade's period and workload.

ECO 1's gate is now part of ``rtl/rre_egress.sv``, and ``tb/`` is release 1.3's bench. Sign-off's own mutants are drawn over the whole RTL, so six mutants of the gate run beside them (``make gate-mutants``, in CI). The ECO 1 level, its patches and make rules are retired at the head and stand at 684a9be. The functional ECO stage stays in ``flow/functional_eco/`` for later blocks, with generic make rules and the generator of a level's frozen ``except`` list (Cyanite-RRE flow guide, Functional ECO).

The placed design met 909 ps with +46.3 ps at SS, so no path went back to the RTL, and the pipeline, latency and stage tables are those of release 1.3. Every endpoint within a tenth of the period was classed by unit and cause at placement and after the clock tree (``make path-classes``, run record The 1.1 GHz grade). A trial that sized the gated sub-trees' leaves to their groups gained 7.1 ps after the tree but nothing routed, and cost 552 cells, so it was not taken.

The floorplan holds release 1.2's spines and places every signal pin from a table written from release 1.2's DEF, because the new netlist would have moved 1,129 pins by up to 58 um. The LEF is byte for byte release 1.2's (sha256 ff1e3147cd2c). The routed database gets a scripted ECO that lifts every end under 8 ps of hold. The hand-off views carry the functional constraints of both grades, and their timing models take two inputs of a gate on one net one by one, which brought the model of ``out_ready`` back within 2 ps of the block's own timing (Cyanite-RRE integration notes, Hand-off views). The worst paths of the release run are excerpted in ``runs/release_2_0_paths.txt``.

Candidate run and host bus drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run (3d6fe81, the candidate) failed the layer RC check's path half at 1.0 GHz. At that grade the host bus's paths are the worst 200 endpoints, since the host clock keeps 909 ps, and the host pipe's x1 and x2 scan flops drove about 40 um of bus bundle, whose coupling the per-layer estimate does not see. The candidate was not tagged.

The drivers of the host bus's port paths, the nets within three cells of an ``hbus_*`` port, are now held to R * C_wire <= 18 ps whatever their slack, at the clock tree and global routing. A buffer beside each host pipe flop now drives its bundle wire, and that took the worst difference from +32.3 to -13.3 ps. Sizing the flops at placement did not hold, since the setup repair before routing sizes every cell again (run record Host bus drivers). The repair on extracted wires now aims at 36 ps, which lifted the 1.1 GHz sign-off setup to +41.4 ps. Every stage that checks the scan-enable tree reports the arrival of ``scan_en`` at the scan enables, 30.9 ps (FF) to 1,072.3 ps (SS) after the pin.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

==================================================  ===================  ========================================
Figure                                              Release 1.2          Release 2.0
==================================================  ===================  ========================================
Clock network power at TT, 1.0 GHz workload         2.546 mW             2.581 mW (2.811 mW at 1.1 GHz)
Core insertion and skew at SS                       282.9 ps, 33.8 ps    306.4 ps, 33.5 ps
Lane gate-group spreads at SS                       5.8 to 10.2 ps       5.7 to 9.0 ps
Hold buffers: port, SRAM, register, scan and logic  2,032, 967, 929, 72  1,967, 736, 783, 100
Hold buffers in all                                 4,000 (285.0 um2)    3,586 (243.7 um2)
Cells placed, cell area                             57,047, 9,819.6 um2  57,620, 9,926.9 um2
Block power on the workload, sign-off               74.16 mW             74.84 mW at 1.0 GHz, 78.87 mW at 1.1 GHz
Hold at FF, sign-off                                +9.0 ps              +5.8 ps
==================================================  ===================  ========================================

Known weaknesses at release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were the weaknesses of the release 2.0 layout. The layer RC margin, the 1.1 GHz bound, the gate-group skew and the bench's gaps were still open at release 2.1. The hold reading at the host bus input was closed by release 2.1, whose routed ECO times hold on sign-off's extraction, and release 2.1 reads +104.6 ps of setup at 1.0 GHz.

- The layer RC path half passes at both grades, but its worst endpoint, the lane path ``gen_lane[0].u_lane.l3_bin2[55]``, reads -13.3 ps against the 15 ps limit, because the estimate before routing is pessimistic there from the slew at the end of a 58 um repair net. Another layout can cross the limit (host-1 read -15.4 ps at that end).
- Sign-off hold is +5.8 ps at FF, at the host bus input ``hbus_in_data[155]``, where the flow's own timing reads +9.5 ps. Sign-off counts the port's budget from another register and has the capture clock 1.8 ps later. The routed ECO's 8 ps hold margin holds in the flow's timing only (run record Host bus drivers).
- Setup at 1.0 GHz is 0.5 ps below the candidate's (+87.0 against +87.5 ps), on the host pipe's clock-gate enable, which the repairs do not reach at the flow's 909 ps.
- The 1.1 GHz bound lives in the project's files (the mode's period, the generated design file and a goal). The locked limits hold only the specification's 1.0 GHz (Cyanite-RRE design review, Release 2.0, row G2).
- After the clock tree the lanes' paths between gate groups still see 20 to 40 ps of skew. Sizing the gated leaves to their groups gained the worst path 7.1 ps but nothing after routing, and was not taken.
- The bench does not judge throughput itself (sign-off's goal does), nor result latency or arbiter fairness, and the egress rule is not simulated for a reset edge inside a setup window.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with ECO 1, the first functional change taken as an ECO on a signed-off database. It was signed off as a level of its own (``cyanite_rre_eco1``) with setup +36.8 ps and hold +9.0 ps and a ``[frozen]`` table against release 1.2. The RTL and test changes were patches applied to a copy, and the layout ECO derived its patch by simulating the two netlists. Run record ECO 1 and the Cyanite-RRE ECO 1 plan describe it.

Release 1.2
-----------

Release 1.2 is one respin of the layout with the RTL and testbench of release 1.0. The built core clock tree was sized to its loads and its clock gates to their groups, and the clock nets are timed on their own extracted wires from global routing on. The kit's HB1xp67 and HB3xp67 delay cells serve as hold buffers, the wire model was refitted on two runs of its flow, and the release brought the hand-off views of its layout. It signed off with setup +36.8 ps and hold +9.0 ps (run record Release 1.2).

Release 1.1
-----------

Release 1.1 is one respin of the layout with the RTL unchanged. It brought the limit tests and a clock tree built without skew on purpose, and weak drivers of long near-critical nets were resized. The wire model was fitted without a via term on three runs of its flow, and its fit is rebuilt from committed tables. ``make signoff`` at the tag gave SIGNOFF PASS with setup +56.4 ps and hold +6.3 ps. The layer RC path half stayed open, so the release is not signed off (run record Release 1.1).

Release 1.0
-----------

Release 1.0 is the first release. It has the RTL with egress pipes that write only their own parity, scan chains kept within clock-gate groups, the router without its timing mode, and the hand-off views with their pin and arc checks. Its release run gave SIGNOFF PASS with setup +31.1 ps and hold +5.6 ps. The layer RC path half stayed open, so the release is not signed off (run record Release 1.0).
