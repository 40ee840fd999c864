Cyanite-RRE ECO 1 plan
======================

ECO 1 makes ``out_data`` and ``out_last`` read 0 at every rising edge of ``clk_core`` at which ``out_valid`` is low, so that a sink, a bus monitor and the chip's four-state simulation see a known value and never a stale beat. The rule, with its reset, power-up, scan and valid/ready cases, is stated in Cyanite-RRE interface, Egress packets. Nothing else changes: ports, pins, packets, order, throughput, latency, resets, the host bus and scan stay as they are. Release v1.2 does not have the rule. Release v1.3 is ECO 1 on the release 1.2 database.

This plan is that of release 1.3. From release 2.0 the gate is part of ``rtl/rre_egress.sv`` and the bench's checks are part of ``tb/``, the ECO level is no longer signed off, and the patches, make rules and configuration that this plan names stand at the commit of release 1.3, 684a9be (tag ``v1.3``). The layout stages stay in the flow (Cyanite-RRE flow guide, Functional ECO).

The RTL, testbench, constraints and flow of release 1.2 are left as they are. The ECO's RTL and test changes are patches that make applies to a copy, and the layout change is a scripted ECO on the release 1.2 routed database.

Where the gate sits
-------------------

``out_valid`` is already ``port_valid & reset_n`` after the port flop. The patch adds ``out_last = port_last & out_valid`` and ``out_data = port_data & {512{out_valid}}`` after the port registers. We put the gate there for four reasons.

Reset window
    ``reset_n`` is the output of the core synchronizer, a register, so it falls at an edge and ``out_valid`` falls with it. The port data registers have no reset and are loaded only at an edge at which their clock gate is enabled. Cleared at the register, the stale beat would still be on ``out_data`` at the first edge after ``reset_n`` falls, where ``out_valid`` is already low, and ``out_data`` would be X from power-up until the registers' first load. The gate after the registers is 0 at every edge at which ``out_valid`` is low.

Patch size
    The patch is 513 gates, one in front of each port buffer, and the buffering of the ``out_valid`` net. The 513 port registers, their clock-gate enables, their D logic and the scan chains do not change. Clearing at the registers would need a zero path into every D input, for reset and for a beat taken with none to follow, and a clock-gate enable that also opens in that second case, so it would touch the registers' inputs and their clock gate.

East-edge output budget
    The constraints give ``out_data``, ``out_last`` and ``out_valid`` an output delay of 400 ps of the 1000 ps period, which leaves 570 ps inside the block after the 30 ps setup uncertainty (Cyanite-RRE integration notes, Port budgets). The budgets stay as they are. The gate and the distribution of ``out_valid`` add delay to these paths, and ``out_valid``'s own path to its pin also grows, since its net now feeds the gates too. All three must still fit. The ECO's sign-off reads +137.4 ps of output setup at SS on ``out_data[417]`` (release 1.2's worst output read +147.3 ps, on the host bus), and ``out_valid`` keeps +146.7 ps at the flow's own timing after losing 83.1 ps to the new loads on its registers (run record ECO 1).

Hold at FF
    The outputs' minimum output delay is 0. The gate only adds delay on the output paths, so hold there can only gain.

Cases
-----

The table follows the rule through the cases of Cyanite-RRE interface, with the reason that it holds in each. Edges of a core reset are counted as in Cyanite-RRE interface, Resets.

===================================  ===========================================================================
Case                                 What holds, and why
===================================  ===========================================================================
Beat offered and not taken           ``out_valid`` is high, so the gate passes the beat unchanged until it is
                                     taken. The valid/ready rule is untouched.
Edges 1 and 2 after                  ``reset_n`` is still high. A beat can still be offered and taken, and the
``rst_core_n`` falls                 outputs carry it. In gaps they are 0 as in normal operation.
Edge 3 after the fall (the first     ``out_valid`` is low through ``reset_n``. The port registers still hold what
after ``reset_n`` falls)             they held or loaded at edge 2, and the outputs read 0. A reset at the
                                     register would fail here.
Rest of the reset and edges 1 and    ``reset_n`` is low, and after it ``port_valid`` is 0 from its reset. In
2 after release                      reset the data registers' clock gate is open and they take whatever is
                                     offered, and the outputs read 0.
Power-up with ``rst_core_n`` low     ``reset_n`` is unknown at edges 1 and 2, and so are all three outputs. From
                                     edge 3 on the outputs are 0.
Host reset                           It does not reach the core domain.
Scan shift                           The rule is one of functional operation. The port registers shift in the
                                     core chains and the gate still ANDs their bits with ``out_valid``, but no
                                     test judges the outputs in shift, and ``out_valid`` means nothing after
                                     shift until a core reset has acted.
===================================  ===========================================================================

Patches
-------

=========================  ==================================================================================
File                       Contents
=========================  ==================================================================================
``eco/eco1_rtl.patch``     The gate in ``rre_egress``
``eco/eco1_test.patch``    The bench and four-state check changes below
``eco/eco1.mk``            Make rules of the ECO, included by the Makefile
``eco/eco1_tests.mk``      The patched bench on the release RTL, and the mutant runs
``eco/eco1_mutants/``      Five mutants of the gate, each a patch on the patched RTL
``eco/eco1_design.json``   The design file of the patched copy, for the ECO's sign-off
=========================  ==================================================================================

``make eco1-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco1/src`` and applies each patch with no fuzz. A patch that does not apply exactly stops make with its name, and the copy is made again whenever a release source or a patch changes. ``make eco1-bench`` runs all thirteen bench runs on the patched copy in both simulators, and ``make eco1-xcheck`` runs the four-state check on it. A patch that changes no file stops make too, and the run of the patched bench on the release RTL shows that the test changes are in.

Tests
-----

==================================  ==============================================================================
Test                                Passes when
==================================  ==============================================================================
Patched bench, every run, both      At every edge of ``clk_core`` at which ``out_valid`` is low, ``out_data`` and
simulators                          ``out_last`` are exactly 0. The two-state simulator cannot show X, so the
                                    four-state runs carry the unknown case
Patched four-state check            ``out_data`` and ``out_last`` are known from the third core edge after
                                    power-up on (the release check already covers ``out_last``)
Patched bench on the unpatched RTL  It fails, which shows that the new check can fail
Mutant without the ``out_last``     The patched bench fails
gate
Mutant without the gate on one      The patched bench fails
data bit
==================================  ==============================================================================

The ECO level's sign-off runs the patched bench on the RTL and the netlists, with its own mutants and gate-level runs. No test checks the rule in shift mode, since the scan shift check holds the functional inputs quiet and compares only the scan outputs.

Layout ECO
----------

The start is release 1.2's final database, which make rebuilds from the release's sources. ``make signoff`` accepts it only when its final DEF gives the release's sha256 776adceaa1e4. Each step saves its database in a folder of its own under ``build/eco1/``, so any step can be run again or opened alone.

==================  ==========================================================================================
Step                Work
==================  ==========================================================================================
Resynthesis         The patched RTL is synthesized with the release 1.2 script and constraints. Its netlist is
                    the ECO level's synthesized netlist.
Derive              Both netlists are simulated on the same 4,096 random values of every register, macro
                    output and input, with ``scan_en`` held low and the scan outputs left out, since the new
                    netlist has no chains. A point (an output, or an input of a register, clock gate or macro)
                    whose values differ has changed. Registers keep their names in both netlists, so a point is
                    found by name. The new netlist's logic behind each changed point is copied down to the
                    nets whose values a start net already carries, the shallowest such net first. Buffers are
                    not copied and are left to the repair, which sees where the loads are.
Apply               The patch's cells and nets are created, and each changed point is moved to the new logic at
                    the input of the buffer chain that the layout put in front of it (the port buffer, here).
                    A point that is not on the net the patch expects stops the step.
Sweep               Cells that the change leaves without a load are removed, with whatever fed only them.
                    Registers, macros and clock cells stay.
Place               Fill is taken out, and each new cell starts at the mean of the pins it connects to and is
                    legalized with every start cell locked.
Repair              Slew, capacitance and fanout are repaired on the nets that the patch touched. Every other
                    net and every start cell is held with dont_touch, so the repair can only add buffers.
Route               Nets whose pins changed lose their wires and are routed again, globally and then in detail,
                    in the same session as the edits.
Timing ECO          The release's timing ECO step runs on the result and passes it on unchanged when no end
                    misses.
Finish              The release's finishing step: fill, the final DEF, netlist, SDC, parasitics and GDS.
==================  ==========================================================================================

Equivalence is proved afterwards, of the final netlist against the resynthesized one by the sign-off command and of the resynthesized netlist against the patched RTL by the equivalence checker, so a wrong pick in the random comparison cannot pass.

Sign-off
--------

ECO 1 is signed off as its own level, ``signoff/cyanite_rre_eco1.toml`` with the name ``cyanite_rre_eco1``. It takes the same locked limits as ``cyanite_rre``, a design description that names the patched RTL and bench, the resynthesized netlist as the synthesized netlist (equivalence after a functional change compares against it), and the ECO's final DEF and GDS. Its ``[frozen]`` table compares the final layout with the start database.

==============  =========================================================  ===========================================
Key             Value                                                      Reason
==============  =========================================================  ===========================================
``start``       The start database above                                   What the ECO must keep
``keep``        ``ports``, ``pins``, ``pin_order``, ``outline``,           Nothing at the block's edge or in its clock
                ``placement``, ``clock_tree``                              network moves, and no start cell moves
``layers``      ``M8``, ``V8``, ``M9``                                     The power mesh
==============  =========================================================  ===========================================

``logic`` and ``netlist`` are not kept, because the ECO adds gates that change the function, and ``base_layers`` is not kept, because new cells and the fill around them change the base layers. The swept cells are removed start cells, so they stand under ``except`` with that reason.

Result
------

The run record ECO 1 gives the patch (520 cells added, 16 repair buffers, 432 inverters swept), the first derive that missed the output budget and its fix, the sign-off of the ECO level and the endpoint slack against release 1.2.
