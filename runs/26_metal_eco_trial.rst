Metal-only ECO trial
====================

The trial change takes a rule that a user could ask for after tape-out through the metal-only ECO stage (Cyanite-RRE flow guide, Metal-only ECO) on the release 2.1 database: a CONFIG whose tag is 0 is rejected with a STATUS packet of code 0x07, ahead of every other check. It is a patch on a copy of the RTL (``eco/metal_trial_rtl.patch``) and of the bench (``eco/metal_trial_test.patch``), the way release 1.3 took ECO 1, and ``rtl/`` and ``tb/`` stay as they are. The trial is not signed off: the stage could not take the change onto the spares with a usable result, and the reasons are below. Release 2.2 took the same rule as ECO 2 with a new derivation (run record ECO 2), and renamed the trial's files and rules to ``eco/eco2_*``, ``make eco2-*`` and the levels ``cyanite_rre_eco2`` and ``cyanite_rre_eco2_1g1``. The names below are those of release 2.1.

The change
----------

The compare is made from the incoming header, the cycle before the decision, into one new flop (``u_tracker.h1_zero_tag``) with no reset and no enable, which is what a spare flop offers. In the decision cycle ``config_accept`` excludes the rule and the STATUS code selects 0x07 first, about ten gates and one select. An RTL assertion holds the flop to the registered header's tag whenever ``h1_valid`` is high. The logic lies on the block's worst paths at 1.1 GHz: on the release 2.0 layout, the 383 endpoints that it feeds include all 16 entry configuration gate enables (+36.3 to +100.9 ps), and 307 of them are within 100 ps of the worst.

======================================================  ==========================================
Check of the patched RTL and bench                      Result
======================================================  ==========================================
Patched bench, Verilator and the simulator, 14 runs     Pass on the patched RTL
Patched bench on the release RTL                        Fails on the rule, as it must
Mutants of the patched RTL (``metal-trial-mutants``)    11 of 11 killed on the rule
Patched synthesis against the patched RTL               Equivalent
======================================================  ==========================================

The patched RTL synthesizes to 47,233 cells against 47,074, with one more flop. The tag compare maps to nine cells, but synthesis restructures the tracker's decision logic around the new input: 74 cell types change count over the block.

trial-1: random patterns
------------------------

The stage derives the patch by simulating the release's final netlist and the patched synthesis on the same values of every register and input, and copies the new logic behind each point whose value changes. On 262,144 weighted patterns 29 points changed, all of entry 0 and of the order queue's code bits, and the patch held 110 cells. A CONFIG that passes every check for a given entry is rare on random values (about one pattern in 16,000 for any entry), so the points of the other 15 entries never differed. The stage took 157 spares and routed the touched nets, but its equivalence proof against the patched synthesis failed (``in_ready`` and 9,925 more points), as it must for an incomplete patch. Its flow timing read -398.0 ps of setup at SS at 909 ps.

trial-2: patterns with scenarios
--------------------------------

The derivation takes shares of the patterns in which named registers hold given values (``--scenarios``). The trial's file (``eco/metal_trial_scenarios.txt``) puts a CONFIG that passes every check for each chunk id into the header register, with every entry idle and the tag left random. 92 points then changed, 298 cells were copied, and the patch took 344 spares of 1,577 (69 AO22, 57 AND2, 53 INV, 36 OR2, 30 AOI21 and 99 of other types, and one flop) with 1,274 connections changed and 734 nets routed again. The finishing step stopped on its scan-enable check (2 pins of the tree over their slew limit, first ``u_tracker.packet_last``), and the flow's timing of the result read -1,015.7 ps of setup at SS.

Cause
-----

The derivation copies the new synthesis's logic behind every changed point down to start nets of equal value. Synthesis of the patched RTL rebuilds the tracker's shared decision logic, so few of its nets match start nets and whole cones are copied: 298 cells for a change of about ten. Those cells are spread over the spare clusters around the tracker and the egress order queue, up to the stage's 60 um reach, and a chain of x1 spares 20 to 60 um apart adds hundreds of picoseconds to paths that have +36 ps. The spare plan itself had room: the spares within reach held every type that the remap asked for.

The change needs an ECO netlist that edits the start netlist at the decision net (``config_accept`` and the code select) rather than a flat resynthesis, with the equivalence proof against the patched RTL as the check. That was not written. The trial levels ``cyanite_rre_metal_trial`` and ``cyanite_rre_metal_trial_1g1`` and ``make metal-trial-signoff`` are in place, with the start DEF pinned to the release's sha256, but were not run, since the stage wrote no layout to sign.

================================  ======================  ======================
Figure                            trial-1                 trial-2
================================  ======================  ======================
Points changed                    29                      92
Patch cells, spares used          110, 157                298, 344
Nets routed again                 \-                      734
Equivalence with the new netlist  Not proved (fails)      Not reached
Flow setup at SS, 909 ps          -398.0 ps               -1,015.7 ps
Sign-off                          Not run                 Not run
================================  ======================  ======================

The frozen items (base layers, ports, pins, pin order, outline) were therefore not judged by the sign-off command on a trial layout. The stage's own check that every untouched net's wiring and every other DEF section equals the start's passed on the development change of the flow guide, on rel21.
