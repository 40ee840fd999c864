Cyanite-RRE flow guide
======================

Cyanite-RRE was the first block of the NIC to go through this flow, and the blocks after it inherit its scripts. The flow is a chain of make rules with one script per stage. Each stage reads the database that the stage before it saved under ``build/`` and saves its own, so any stage can be run again alone and its result opened in OpenROAD. ``FLOW_HOME`` must name the installed flow with the ASAP7 platform, and the kit is read from there at build time. The tool that runs each step and its version are listed in Tools, the page of the ``tools/`` folder.

Stages
------

Every layout stage saves ``cyanite_rre.odb`` and ``cyanite_rre.def`` in its own folder under ``build/``. Figures files hold one figure a line, as ``key value`` or ``key corner group value``, in ps and um, so the run table can be built from them alone. ``make backend-figures`` prints those of the clock tree and later stages, and fails when one is missing.

================================  ===========================  ==================  =========================  ===================================
Stage                             Script                       Reads               Writes under ``build/``    Figures
================================  ===========================  ==================  =========================  ===================================
Technology set-up                 ``flow/tech/make_tech.py``   the kit             ``tech/``                  ``tech/summary.json``
Synthesis                         ``tools/synth.tcl``,         RTL, ``func.sdc``,  ``synth/cyanite_rre.v``,   ``synth/summary.txt``,
                                  ``tools/synth_summary.py``   ``tech/``           ``synth/stages/``          ``synth/summary.json``
Floorplan                         ``flow/floorplan.tcl`` with  netlist             ``floorplan/``             ``floorplan/floorplan.txt``
                                  ``pins.tcl``, ``pdn.tcl``
Scan swap                         ``flow/scan_swap.tcl``       ``floorplan/``      ``scan/``                  a ``scan swap:`` line in
                                                                                                              ``scan/scan_swap.log``
Global placement and scan stitch  ``flow/place.tcl`` with      ``scan/``           ``place/global/``,         ``place:`` and ``scan stitch:``
                                  ``scan_stitch.tcl``                              ``place/scan_chains.txt``  lines in ``place/global/place.log``
Detailed placement                ``flow/detail_place.tcl``    ``place/global/``   ``place/`` with netlist,   ``place/placement.txt``
                                                                                   ``layout_settings.txt``
Clock tree                        ``flow/cts.tcl``,            ``place/``          ``cts/`` with netlist      ``cts/tree.txt``, ``cts/cts.txt``,
                                  ``flow/clock_report.tcl``                                                   ``cts/clock_{ss,tt,ff}.txt``
Global route                      ``flow/route.tcl`` (global)  ``cts/``            ``route/global/``          ``route/global/global_route.txt``
Detailed route with repair        ``flow/route.tcl`` (detail)  ``route/global/``   ``route/`` with netlist,   ``route/route.txt``
                                                                                   SPEF
ECO                               ``flow/eco.tcl``             ``route/``          ``eco/`` with SPEF         ``eco/eco_before.txt``,
                                                                                                              ``eco/eco.txt``
Finish                            ``flow/finish.tcl``,         ``eco/``            ``final/`` with netlist,   ``final/final.txt``,
                                  ``flow/clock_report.tcl``                        SDC, SPEF per corner       ``final/clock_{ss,tt,ff}.txt``
GDS merge                         ``flow/merge_gds.py``        final DEF           ``final/cyanite_rre.gds``  last line of ``final/gds.log``
Views                             ``flow/views.tcl``,          ``final/``          ``views/``                 ``views check:`` lines in
                                  ``flow/views.mk``                                                           ``views/work/check/``
================================  ===========================  ==================  =========================  ===================================

The stages do the following.

Technology set-up
    Builds the merged views, tracks and cell lists described below.

Synthesis
    Maps the RTL at the slow corner with LVT cells only (``SYNTH_VT`` in ``tools/flow.mk``), keeps the registers by name and the instantiated clock gates, and leaves register paths 5% of extra derate as room for layout. The summary fails when a flop has no scan twin or the netlist does not hold the expected SRAMs. The netlist is copied to ``synth/`` only when its content changes.

Floorplan
    Sizes the core from the netlist's cell and macro area at the starting utilization, counting every flop that will be swapped at its scan twin's size, then places the macros, rows and taps, builds the power grid and places the pins. The derivation is in Cyanite-RRE specification, Floorplan. From release 2.0 the spines stay at release 1.2's x (34.020 and 89.964 um), and every signal pin takes its layer and shape from ``flow/pins_release_1_2.tsv``, which ``flow/pin_table.py`` generated from release 1.2's placed DEF, so that chip integration keeps its pins and the abstract stays the same. The stage stops when the table and the netlist name different pins, or when the spines that the areas give lie over 2 um from the held ones. ``floorplan.txt`` reports the computed spines and how many pins the table moved. A block that starts afresh drops the table and the held spines.

Scan swap
    Rebuilds every flop, except those of the reset synchronizers, as its scan twin on the same nets, with SE on ``scan_en``. A register without a twin stops the stage.

Global placement and scan stitch
    Fences the host-pipe cells, places once for wire length, stitches the chains on that placement and writes their order, then places again with timing (and by the router's congestion estimate on the derivative) and repairs slew and load on the placement estimate. The flops behind one clock gate stay together in a chain, in a short path through their places, so that a chain crosses between clock-tree branches only from one gate's group to the next. Stitched by location alone, most links crossed branches, and a third of all hold buffers sat on scan inputs.

Detailed placement
    Legalizes, repairs setup once and writes the netlist and the routing layers in force (``layout_settings.txt``) for the floorplan check.

Clock tree
    Buffers every port other than the clocks whose net reaches a cell other than a buffer, builds the trees once with the fitted clock wire values, without looking at the data paths and without copying any cell of the clock network (a copy of the core clock's root buffer put a leaf buffer 105 um from the port ahead of both copies on layout hr-1, run record Host reset and scan shift), takes out the last buffer of each SRAM's branch (it only delayed the SRAM to the registers' mean, which cost hold buffers on the SRAM inputs) sizes every buffer and gate of the core tree to the smallest size that keeps its net within the 55 ps slew aim (leaves first, twice), evens the tree out again, sizes each clock gate so that its registers arrive with its unit's ungated registers, and stops if an SRAM clock pin lies more than 25 ps from the registers' mean arrival. It then repairs setup and hold at SS and FF in one session, setup first and hold after it, with the set-up's hold buffers as the only buffers on offer, repairs the scan-enable tree with its case analysis lifted, and strengthens weak drivers of long nets (below). The tree gets no skew on purpose. The builder fills each leaf buffer with at most 28 registers, a cap that binds before the 55 ps slew aim does (the evening out may later move a few registers between leaves), so the number of leaves follows the size of each gate's group rather than small moves of the registers, and every level above the register nets takes the double-spacing rule (run record Leaf clusters and wire models). The four-lane block builds at the builder's own buffer distance and the derivative at 120 um. The clock reports give the spread of mean arrival between the clock-gate groups of each unit (``gate_group_spread_ps``), which run record Clock-gate branches compares across releases. The constraints are read again once the tree exists, because the port budgets count from the mean clock arrival. The stages before the clock tree time at SS alone.

Global route
    Routes with the layer adjustments of ``flow/route_adjustment.tcl``, a quarter of the M2 to M7 tracks held back and at six lanes a fifth of M3, M5 and M7, which the layer RC check's estimate takes too, with the layers of each net chosen by its slack. A trial detailed route of the whole block, taken back afterwards, gives the clock nets their extracted parasitics (``route/global/clock.spef``), and from then on the stage times the clock nets on those and estimates the signal nets alone. It repairs the scan-enable tree first, strengthens weak drivers of long nets, repairs on the global routes (late long nets may get a rule that keeps the next tracks free), strengthens weak drivers again, and routes the changes again. Make then requires zero overflow, and detailed routing starts only when no path group misses setup by more than ``ROUTE_START_WNS_PS`` (-20 ps, 2% of the core period).

Detailed route with repair
    Routes, repairs timing on extracted wires with a setup aim of 30 ps (no release may read less than release 1.0's +31.1 ps at sign-off) and a hold aim of 3 ps, runs the router's checker over the whole die, and fails on an unrouted net. The detailed router and the repair's routing run without the router's timing mode, which would give late nets free neighbouring tracks that no estimate before routing sees. Whatever late nets get must come from the global route, where the estimate sees it. The database is saved before extraction, which would drop the router's patches.

    A driver on a path within 100 ps of failing setup must keep its Liberty drive resistance times its wire capacitance under 29 ps. Such a net's wire picks up up to 36% more capacitance in a crowded stretch than the layer values give, and this keeps the error that one net adds to a path under 7.5 ps, half the layer RC limit (the derivation is in ``flow/backend_setup.tcl``). The clock tree and global-route stages resize a driver that breaks the rule to the weakest size of its kind and threshold that keeps to it, or put a buffer beside it where no size does, and every stage from the tree on reports the drivers still over (``weak_drivers_over``).

    The host bus's port paths are judged whatever their slack: every net within three cells of an ``hbus_*`` port, forward from an input or back from an output, up to the first register or macro. The host clock keeps 909 ps at both grades, so at 1.0 GHz, where every core path gains 91 ps, these paths are the worst and the layer RC check judges them, while the flow at 909 ps sees them outside the 100 ps window. Their wires run in the bus bundles over the macros, where extraction gave up to 57% more capacitance than the layer values, so their limit is R * C_wire under 18 ps. On the release layout a BUFx5 or BUFx8 beside each host pipe flop drives its output wire (run record Host bus drivers). A rule before the tree would not hold: the setup repairs before detailed routing size every cell for slack and area, and took host flops sized at placement back to x1 and x2.

    From the clock tree on, every stage checks the slew, load and fanout of the scan-enable tree against the func and shift constraints with the case analysis lifted, and stops on a violation. The check matches the tree's pins with the database's escapes of bus-bit brackets taken off, since the timer's report names them without. The repairs and incremental routes of global routing that follow the tree's own repair can take a net of the tree over a limit again, so global routing repairs the tree once more on its final routes where the check would fail (``scan_enable_repaired_again``). Each of these checks also reports the arrival of ``scan_en`` at the scan enables after the pin, earliest at FF and latest at SS (``scan_enable_arrival_ps``), and stops the stage where a scan enable has no arrival from it.

ECO
    Times the routed block on sign-off's parasitics when ``ECO_SPEF_SS`` and ``ECO_SPEF_FF`` are given, else on its own extraction, and mends only the ends below ``ECO_SETUP_MARGIN`` (0 ps) or ``ECO_HOLD_MARGIN`` (8 ps from release 2.0, one hold uncertainty, since the repair after routing leaves hold at its 3 ps aim) and the slew, load and fanout misses. Cells that did not change stay locked, and only the touched nets are routed again. With nothing to mend the database passes unchanged.

Finish
    Fills every row with decaps and fillers, offering each flavour so that a gap can take its neighbours' threshold voltage. It checks the routing again, writes the DEF, the netlist without fill and the SDC, and extracts once. The kit's extraction rules hold one model, so the three SPEF files differ only in name.

GDS merge
    KLayout streams the final DEF with the platform's layer map and copies in the kit's cell layouts. The SRAM cells stay empty, since the kit has no layout for them. A missing cell layout or port label fails the merge, and the same DEF always gives the same file.

Views
    Abstract, timing model per corner and copies of the final files, each read back by ``make views``. Their content is in Cyanite-RRE integration notes, Hand-off views.

``make place`` and ``make final`` also write a layout picture (``layout.png``) of their DEF with OpenROAD. ``make readme-picture`` draws the README's floorplan picture from the final DEF: macros outlined, registers coloured by unit, other cells grey and no wires (``flow/floorplan_picture.tcl`` lists the instances, ``flow/draw_floorplan.py`` draws them with ImageMagick).

Speed grades
------------

The flow builds every stage at one core period, ``FLOW_CORE_PERIOD_PS`` in the Makefile (909 ps from release 2.0), which reaches synthesis and every layout tool as ``CORE_PERIOD_PS`` and counts in every stage's stamp. It cannot be set from make's command line, so no stage is rebuilt at another grade by mistake. The sign-off levels (``LEVELS``) each set their own period for the sign-off command, through the functional mode's ``vars``, and for the project's own checks (``OWN_LEVEL``), and the views write the functional constraints of each grade. ``make path-classes`` classes the endpoints of the placed or clock tree database by unit and cause, which is where a new grade's closure starts (run record The 1.1 GHz grade).

Functional ECO
--------------

A functional change to a signed-off block can be taken as an ECO on its final database, so that only the changed logic is placed and routed again. The stage was proven on this block as ECO 1, which release 1.3 signed off as a level of its own (Cyanite-RRE ECO 1 plan, run record ECO 1). Its make rules and the ECO level stand at the commit of that release, 684a9be (tag ``v1.3``). From release 2.0 on, ECO 1 is part of the RTL, and the head keeps the stage's scripts and rules in ``flow/functional_eco/`` for the blocks after this one. The head's CI and ``make signoff`` do not run the stage, since the head has no ECO to take.

=====================  ========================================  ================================  ==================================
Stage                  Script                                    Reads                             Writes under ``build/FECO_NAME/``
=====================  ========================================  ================================  ==================================
Synthesis              ``tools/synth.tcl``                       the changed RTL                   the block's own rule, at its choice
Derive                 ``flow/functional_eco/derive_patch.py``   start netlist and DEF, new        ``derive/patch.tcl``,
                                                                 netlist, Liberty                  ``derive/patch.txt``
Edit                   ``flow/functional_eco/edit.tcl``          start database, patch             ``edit/`` with ``apply/``,
                                                                                                   ``place/``, ``repair/``
Frozen list            ``flow/functional_eco/frozen_except.py``  ``edit/swept.txt``                ``edit/frozen_except.toml``
Timing ECO             ``flow/eco.tcl``                          ``edit/``                         ``eco/``
Finish, GDS            the block's                               ``eco/``                          ``final/``
=====================  ========================================  ================================  ==================================

A block includes ``flow/functional_eco/stage.mk`` and sets ``FECO_NEW`` to the netlist synthesized from the changed RTL with the block's own script and constraints, ``FECO_START`` to the signed-off layout, and ``FECO_NAME`` to the ECO's name. ``make feco-final`` then runs the stages and ``make feco-except`` writes the list of swept cells that the ECO level's ``[frozen]`` table must name under ``except``. That list is generated, not written by hand. Fed with ECO 1's 432 swept cells, the generator writes release 1.3's list exactly. The RTL and test changes themselves were patches applied to a copy of ``rtl/`` and ``tb/`` in release 1.3, and a later block can do the same.

The derive step needs nothing of the change but the two netlists. It simulates both on the same random values of registers, macro outputs and inputs, finds the points (outputs, register, clock-gate and macro inputs) whose values differ, and copies the new netlist's logic behind them down to start nets of equal value, the shallowest first. It stops when no point changed, when a new register has no match by name, or when a point is missing from the start. Random values can pair two nets that differ only on rare inputs, so the ECO's sign-off must prove the final netlist equal to the new synthesis (equiv), and the new synthesis must be proven equal to the changed RTL.

The edit step applies the patch in one session of the router, so that incremental global routing sees every change. It checks each point against the net the patch expects, sweeps only logic that the change leaves without a load, takes fill out, places new cells at the mean of their pins with every start cell locked, repairs limits on the patch's nets with everything else held by dont_touch, and routes again the nets whose pins changed. It saves a database after the patch, the placement, the repair and the routing. The block's timing ECO and finishing steps then run unchanged, and the fill comes back as before in rows without a new cell. In ECO 1 the whole chain took about 90 s, and the ECO level's ``[frozen]`` table held ports, pins, pin order, outline, placement, clock tree and the top three layers against the start layout.

Metal-only ECO
--------------

A small functional change can also be taken on the spare cells of a signed-off layout, so that only metal and vias change and the base layers stay as they were. Release 2.1 places spare clusters for this over the standard-cell area, about 20 to 30 um apart. Each cluster holds gates and scan flops named ``spare_cNN_<type>_<k>``, and one tie-low and one tie-high cell (``spare_cNN_tielo``, ``spare_cNN_tiehi``). Every input of a spare gate and the D pin of every spare flop sit on the tie-low net, and gate outputs are open. From release 2.3 each spare flop takes the clock net of its nearest flop, a leaf of that flop's branch behind its clock gate, and sits in that flop's chain run (Cyanite-RRE specification, Spare cells). The stage lives in ``flow/metal_eco/``. It does not run in CI. ``make signoff`` runs it with the development change below on the final layout (``make meco-dev``). Release 2.2 took ECO 2 through it onto the release 2.1 layout (Cyanite-RRE ECO 2 plan).

The stage never adds, removes, moves or resizes a cell. Logic that the change leaves without a load stays where it is, and fill, tap and decap cells are exactly those of the start. A spare gate is free while its output is open and a spare flop while its D is on the tie-low net, so a second ECO on the same layout finds only the spares that are left.

=============  =====================================================  ====================================
Step           Script                                                 Writes under ``build/MECO_NAME/``
=============  =====================================================  ====================================
Net slack      ``flow/metal_eco/net_slack.tcl``                       ``derive/net_slack.txt``
Derive         ``flow/metal_eco/rectify.py``                          ``derive/patch.tcl``, ``patch.txt``
Remap          ``flow/metal_eco/spares.py cone``,                     ``map/patch_logic.v``,
               ``tools/spare_remap.tcl``                              ``map/patch_remap.v``
Assign         ``flow/metal_eco/spares.py assign``                    ``map/edit.tcl``, ``map/spares.txt``
Edit           ``flow/metal_eco/edit.tcl``                            ``edit/patched.def``, ``touched.txt``
Route          ``flow/metal_eco/reroute.tcl``, ``def_nets.py``        ``route/spliced.def``
Finish         ``flow/metal_eco/finish.tcl``                          ``final/`` with DEF, netlist, SDC,
                                                                      SPEF per corner, ``final.txt``
Check          ``flow/metal_eco/def_nets.py check``                   ``final/check.txt``
Simulation     ``flow/metal_eco/spares.py simulate``                  ``final/simulate.txt``
Equivalence    ``spares.py proof-inputs``, ``tools/equiv.py``         ``equiv/final.pass``
GDS            ``flow/merge_gds.py``                                  ``final/cyanite_rre.gds``
Report         ``flow/metal_eco/stage.mk``                            ``meco.txt``
Touched slack  ``flow/metal_eco/touched_slack.tcl``,                  ``slack/touched.txt``
               ``spares.py slack-table``
Inventory      ``flow/metal_eco/spares.py inventory``                 ``inventory.txt``
Picture        ``flow/metal_eco/eco_picture.py``                      ``picture.png``
=============  =====================================================  ====================================

The steps do the following.

Derive
    Simulates the start netlist and the new one on the same values of every register, macro output and input, and takes the points whose values differ. A new register of the new netlist joins the start as a free value, since a spare flop will hold it. The derivation then looks for rectification points: a start net, or the part of its loads that leads to changed points, that is gated with a new register's output (AND, AND NOT, OR or OR NOT) so that every changed point it reaches takes its new value and no other point changes. Every net in front of the changed points is tried, and the one that mends most points goes in first. Among equals the one with most setup slack at SS and 1.1 GHz in the start layout wins (``net_slack.tcl``), then the one with fewest loads. Loads that the point mends as well without stay on the old net. Each point so chosen is then proved with the SMT solver z3 on every point that its moved loads reach, through every output of each cell, for free register values: a point that it mends must equal the new netlist's, and every other point must keep its function. A difference, an undecided goal (``MECO_SOLVER_TIMEOUT_S``, 60 s a goal) or a missing solver refuses the point, and the next candidate is tried. The same goals with the gate taken out must fail, or the derivation stops. The point is added to the start netlist, and the search starts again on the points that still differ. Only the logic in front of a new register is copied from the new netlist, down to start nets of equal value, and of those the net with the strongest driver is taken, or its complement through an inverter of the patch where that drives harder. A register's output counts as the weakest, because a long wire to a spare slows its own paths too. Constants come from the clusters' tie cells.

    The changed points themselves are found on patterns, so a change that the patterns never show is missed, and the proof at the end of the stage is the check. On release 3.1's layout the patterns alone accepted a gate that reached 375 points and changed only the 8 that they saw, since the other 367 take the change on about one pattern in 2^17, and the proof then failed. Logic that random values seldom reach needs scenarios: shares of the patterns in which named registers hold given values (``MECO_SCENARIOS``). Each eighth of the patterns is drawn with its own chance of a 1, so that a compare of a wide field with 0 is true on some of them. For ECO 2, with a CONFIG that passes every check for each chunk id and every entry idle, the derivation took the CONFIG decode as one point, and a zero-tag CONFIG on an active entry read code 0x05. The proof refused it, and a scenario with the entries' state left random gave the two points that ECO 2 uses.

    The earlier method (``MECO_METHOD=copy``, ``flow/functional_eco/derive_patch.py``) copies the new synthesis's logic behind every changed point. It serves where the change has no start net to gate, such as a new datapath or a change of a register's next-state function, and it is how the functional ECO derives. On gated logic it copies whatever synthesis rebuilt around the change: the release 2.1 trial of the ECO 2 rule came out as 298 cells on 344 spares and -1,015.7 ps (run record Metal-only ECO trial). Where neither fits, an ECO netlist written by hand can stand in for ``derive/patch.tcl``, and the rest of the stage, the proof included, treats it the same way.

Remap
    Writes the patch's gates as one Verilog module of assignments from their Liberty functions, with the start nets and new register outputs as its inputs, and synthesizes it for area with every cell barred except the gate types of the free spares and the tie cells. The types are read from the start netlist, so a block with other spare types needs no change here.

Assign
    Puts each remapped gate and each new register on a free spare. A cell's place is the mean of the pins that it joins (the drivers of its start inputs, the points that it drives and the cells of the patch next to it), and it takes the nearest free spare of its type. Where a cluster within reach has no spare of the exact type, a type that gives the same function with some inputs tied serves (a NAND3 with one input tied high for a NAND2, an AO22 with one pair tied low for an AND2), and the tied inputs go to the cluster's tie-low or tie-high net. The cell with the fewest choices goes first. A new register takes a spare flop of its clock port whose clock pin lies within ``MECO_CLOCK_REACH_UM`` of a leaf net of the register's branch, and keeps the flop's chain connections while its QN also drives the patch. Its clock is traced in the new netlist to the port through buffers and gates, and where the spare sits on another branch, its clock pin moves to the leaf net of the register's branch whose nearest clock pin lies closest to the spare. ``map/spares.txt`` lists each used spare's clock net before and after. The step stops when the clusters within ``MECO_REACH_UM`` of a type's cells hold too few free spares of it, with a message that names the type, the count and the reach, for example ``the patch needs 11 AND2x2_ASAP7_75t_L within 15 um of the pins they join, and the clusters within that reach hold 8 free``.

Edit
    Changes the connections in the start database. Each change names the net that the pin must be on before it, so a patch written for another database stops there. The spares, their tie nets and the port buffers are dont_touch, and keep the mark. The step then checks that every cell has its start master, place, orientation and status, takes the wires off every net whose pins changed, and writes the patched DEF and the database's dont_touch marks.

Route
    The router moves wires that it has loaded as routed to make way for new ones, even where they are marked FIXED, so the touched nets are routed in a scratch session read from the patched DEF. There every other net is made special, with its wires copied shape by shape into special wiring, which the router treats as fixed metal. Only the touched nets' wiring is then spliced into the patched DEF. A pin that had no net in the start (a spare's output or a tie-high cell) got no access from the router, and held wire can shut it in. The router then names the pin, and with ``MECO_RELEASE_LIMIT`` above 0 the held nets whose wires on M1, V1 or M2 cover it are freed and routed again as touched nets. With the default of 0 the step stops and names the pin and those nets.

Finish
    Reads the spliced DEF, sets the start's dont_touch marks again, and fails on a router marker, an open or dead-ended wire, or an unrouted net. It writes the database, DEF, netlist without fill and SDC, extracts once for the three SPEF files, and times the result at SS and FF on that extraction as the routed ECO stage does. No cell may be added, so nothing is repaired and the slack is only reported.

Check
    Compares the final DEF with the start DEF. Every section other than NETS must be the same (groups by their members), and so must every net that was not rerouted, down to the last wire and via. The check lists the cells whose connections changed, the wire added to each rerouted net by layer, and the layers whose shapes changed.

Simulation and equivalence
    The final netlist is simulated against the new netlist on 524,288 fresh random patterns, in four rounds to bound memory, with each used spare flop named as the register that it stands for, and every output and register input must agree. eqcheck then proves the two netlists equal with ``scan_en`` held at 0 and the scan outputs left out. The new netlist must itself be proved equal to the changed RTL by the block's own rules.

A block sets ``MECO_NEW`` to the netlist synthesized from the changed RTL with the release's script, and runs ``make meco-final``. The other settings have defaults. Note that at the default ``MECO_START`` make first rebuilds the layout if any stage before the final one is out of date. A copy of the signed-off files in a folder of their own is taken as it stands.

=========================  ======================  =================================================
Variable                   Default                 Meaning
=========================  ======================  =================================================
``MECO_NEW``               none                    Netlist of the changed RTL; the rules exist only
                                                   when it is set
``MECO_START``             ``build/final/TOP``     Signed-off layout, with ``.odb``, ``.def``, ``.v``
                                                   and ``.sdc``
``MECO_NAME``              ``meco``                Build folder and prefix of new nets
``MECO_HOLD``              ``scan_en=0``           Inputs held in both netlists
``MECO_IGNORE``            ``scan_out*``           Outputs left out of the comparison
``MECO_REACH_UM``          60                      Farthest a spare may lie from a cell's place; two
                                                   rings of clusters at their 20 to 30 um spacing
``MECO_SPARE_PREFIX``      ``spare_``              Names of the spare cells
``MECO_RELEASE_LIMIT``     0                       Held nets that may be freed for shut-in pins
``MECO_METHOD``            ``rectify``             Derivation, ``rectify`` or ``copy``
``MECO_RECTIFY_PATTERNS``  16,384                  Random patterns of the rectification
``MECO_PATTERNS``          262,144                 Random patterns of the copy method
``MECO_SCENARIOS``         none                    Register values that the patterns take in shares
``MECO_CHECK_PATTERNS``,   131,072 and 4           Patterns of each round of the simulation, and
``MECO_CHECK_ROUNDS``                              the rounds
=========================  ======================  =================================================

``make meco-check-reach`` runs the assign step again with a reach of 1 um and passes only when it stops with the message above. ``make meco-check-proof`` puts every moved load back on its old net in a copy of the final netlist, which is the patch without its points, and passes only when eqcheck finds it not equivalent. That proof names the resets, since without them the prover finds no relation between such a netlist's registers and stops undecided. ``make meco-check-clock`` traces each used spare flop's clock in the result to its register's branch in the new netlist, and must fail with the moved clock pins put back. ``make meco-rule-spacing`` takes the held clock net with a non-default rule that lies nearest a rerouted wire and measures, layer by layer, its nearest other wire in the start and in the result against the rule's spacing; it must fail when asked for a micron more than the rule. ``make meco-slack`` times every rerouted net in the start and in the result, at SS for setup and FF for hold and at both grades, and ``make meco-inventory`` counts the spares used and free by type and cluster. ``make meco-check-start`` moves one wire of an untouched net by one track in a copy of the final DEF and passes only when the check fails on it. The simulation was seen to fail on the result of a derivation at 4,096 patterns (5 of 32,899 points on 262,144 patterns), and eqcheck found that result not equivalent. The report ``meco.txt`` gives one ``key value`` line a figure (spares used by type, nets rerouted, cells reconnected, layers changed, wire added by layer, router markers, setup and hold slack at SS and FF, and the time of each step), and then the tables of spares, rerouted nets and changed connections.

Release 2.2 took ECO 2 through the stage onto the release 2.1 layout (final DEF sha256 169da712cb75), as its plan and run record ECO 2 describe. The development change (``flow/metal_eco/development_change.patch``, whose netlist ``make meco-development-netlist`` synthesizes) adds one register that loads a compare of eight header bits (``header[87:80] == 0``, with the synchronous reset), and clears the order's late flag when it is set. ``make meco-dev`` takes it through the stage on the release layout, after checking the final DEF's sha256 against that layout's, and ``make signoff`` runs it (run record Spare reach, the tree's buffer distance and the metal-only stage). On release 3.1's layout the derivation had chosen a point that its patterns judged right and the proof found wrong, which the solver's proof of each point now refuses. The new register is on the ungated core clock, and the spare flop nearest its pins sits behind a clock gate, so the change also moves a spare's clock pin. On the release 3.2 layout it takes 6 spares, moves ``spare_c34_flop_0``'s clock pin 17.7 um and reroutes 21 nets, and its touched nets read -3.7 ps of hold at FF, which the stage does not judge. The figures below come from ``make meco-dev`` on rel23-12 (final DEF sha256 72ef8a9b0336, run record Release 2.3 recovery), against release 2.2's run on the release 2.1 layout.

==========================================  ==========================  ==========================
Figure                                      Release 2.3 layout          Release 2.1 layout
==========================================  ==========================  ==========================
Changed points, rectification points        8, 1                        8, 1
Patch cells, spares used                    8, 6 in 5 clusters          13, 8 in 7 clusters
Spare clock pins moved                      1, 10.6 um                  \-
Nets rerouted, wire added                   20, 363 um                  25, 453 um
Core setup slack at SS, 909 ps              +36.6 ps, as the start      +37.0 ps, as the start
Worst slack through a touched net           +262.8 ps setup at SS,      +222.5 ps setup at SS
                                            +24.6 ps hold at FF
Slew, load and fanout violations            0                           0
Equivalence with the new netlist            Proved                      Proved
==========================================  ==========================  ==========================

The spare flop ``spare_c36_flop_1`` took the new register. It stood on ``clknet_leaf_2__016217_`` behind a clock gate, and its clock pin moved to ``clknet_leaf_42_clk_core_port9258``, a leaf of the ungated tree 10.6 um away. Its QN net, which carries the chain link to the next flop as well as the new register's output, reads +24.6 ps of hold at FF after the change (+12.6 ps before). The held clock net nearest a rerouted wire, ``clknet_2_0__f_clk_core_port9258`` (rule ``CTS_NDR_0``), keeps its nearest wires on M3 to M7 at 0.054 to 0.096 um against the rule's 0.036 to 0.064 um, as in the start. On M2 a pin's wire stands 0.018 um from it in the start and the result alike.

The stage has these limits.

- Timing is only reported. A patch whose wires are too slow must be made smaller or taken as a functional ECO. No spare buffer is placed for a long new load, and none for hold.
- A rectification point is a start net gated with a new register's output. A change that needs a new function of several start nets at one point, or no new register, takes the copy method or a hand-written ECO netlist.
- The changed points are found on patterns, so a change that the patterns miss is not mended, which only the proof finds. The fix is a scenario that reaches the case. The solver proves each rectification point for free register values, so it can refuse a point that holds only in the reachable states.
- The remap maps for area, and AND2, OR2 and the 2-input gates that stand in for them cost the same, so a wide compare takes a tree of 2-input spares rather than the NAND3 and NOR3 of the clusters.
- A new register on a falling edge or on another clock port than a free spare flop's is refused, and so is a point that becomes a constant. A moved spare clock pin joins an existing leaf net, so that net's other registers see its load and a little more wire.
- Held clock nets keep their non-default spacing through obstructions grown by the rule's extra spacing around their wires, which the session takes away again before the DEF is written. A touched clock net is routed with its own rule.
- No antenna check runs on the result beyond what the router does while it routes the touched nets.
- The final database is written from the spliced DEF, so it holds only what a DEF carries, and the dont_touch marks that the stage sets again.

Rebuilds
--------

Every stage runs again only when the content of its inputs changes. When make reads the Makefile it hashes each stage's scripts and settings into a stamp in ``build/stamps/``, and it rewrites a stamp only when the hash differs, so a touched or freshly checked-out file does not start a stage and an edited one does. The layout stages' stamps also hold the layout tool's command line, thread count included, since runs repeat exactly only at a fixed count. The technology set-up and synthesis rewrite an output only when its content changes, so an unchanged Liberty or netlist keeps its date. Each layout stage also depends on the previous stage's database by date, so a stage that runs again runs every later stage again.

======================  ====================================================================
Stage                   Stamp holds (besides the previous stage's output)
======================  ====================================================================
Technology set-up       ``make_tech.py``, the kit's NLDM Liberty, SRAM Liberty, LEF and
                        track file, and the kit's path
Synthesis               RTL, ``tools/synth.tcl``, the four SDC files, ``flow/layer_rc.tcl``,
                        and the synthesis command line (top, lanes, Vt, threads)
Every layout stage      ``flow/layout_setup.tcl``, ``flow/layer_rc.tcl``, the four SDC
                        files, ``tools/flow.mk``, and the files of ``build/tech/`` by date
Floorplan               ``floorplan.tcl``, ``pins.tcl``, ``pdn.tcl``
Scan swap               ``scan_swap.tcl``
Global placement        ``place.tcl``, ``scan_stitch.tcl``, ``tools/layout_hooks.tcl``
Detailed placement      ``detail_place.tcl``
Clock tree and later    ``flow/backend_setup.tcl``, ``tools/backend_hooks.tcl``,
                        ``tools/backend_tools.mk``
Clock tree              ``cts.tcl``
Both route steps        ``route.tcl``
ECO                     ``flow/eco.tcl``, ``ECO_SPEF_SS``, ``ECO_SPEF_FF``,
                        ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
Finish                  ``finish.tcl``
Clock reports           ``clock_report.tcl``, and at finish the SPEF of the corner
GDS merge               ``merge_gds.py``, the set-up's LEF
Views                   ``views.tcl``, ``layout_setup.tcl``, the SPEF and SDC
======================  ====================================================================

No stage depends on the kit's extraction rules or on the sign-off command's SDC helper that the constraints source. After a change there, remove the stages' folders. ``make clean-front`` removes the set-up, synthesis, equivalence and lint, ``make clean-backend`` the clock tree to the final stage, and ``make clean-views`` the views. No target removes ``floorplan/``, ``scan/`` or ``place/``.

These targets group the stages and checks.

=====================  ==================================================================================
Target                 Runs
=====================  ==================================================================================
``tech``               The technology set-up
``synth``              Set-up and synthesis (the default target)
``place``              Through detailed placement, and its picture
``cts``                Through the clock tree, with the clock reports at SS, TT and FF
``route``              Through detailed routing (``global-route`` stops before it)
``final``              Through finish: DEF, netlist, SDC, SPEF per corner, GDS, picture, clock reports
``views``              The hand-off views and their read-back (``views-check`` reads back only)
``check-floorplan``    The floorplan check on the scan DEF (starting utilization) and on the placed DEF
                       (placed utilization, host pipe, scan chains), in OpenROAD
``check-place``        The placed database against the func and shift constraints, its macros and supplies
``equiv``              Equivalence of the synthesized and the placed netlist with the RTL
``hold-report``        Hold buffers of one stage's database by class; fails on a hold buffer whose master
                       is not on the set-up's hold list
``own-checks``         The project's own sign-off checks on ``build/$(OWN_STAGE)``, final by default
``power-groups``       Workload power at TT by group (sequential, combinational, clock network, macros)
                       and the clock network by cell, on ``build/$(OWN_STAGE)``
``rc-fit``             The wire model ``flow/layer_rc.tcl`` from the runs that ``flow/fit.mk`` names
``rc-fit-check``       The same fit into ``build/fit/``, which must equal the committed wire model
``rc-fit-table``       A routed run's net table from ``own-rc``, packed into ``flow/fit/`` as
                       ``FIT_RUN``'s table
``wire-neighbours``    Signal wire near clock wire and beside other nets' wire, per net and layer of
                       ``NEIGHBOUR_DB``, with capacitance fitted near and far from the clock;
                       ``wire-neighbours-compare`` tables several runs against the wire model
                       (run record Wire beside the clock)
``ci``                 Lint, the model's tests, sign-off's function checks, the gate's and the zero-tag
                       rule's mutants, the contribution limit and zero-tag runs, ``rc-fit-check``,
                       ``place`` with both checks above, ``equiv`` and sign-off's early check of the
                       placed DEF
``signoff``            ``final``, the bump feed points, the whole sign-off command, ``power-groups`` and
                       ``own-checks`` at both levels, then ``spare-distances``, the development change
                       through the metal-only stage (``meco-dev``) and ``views views-check``
``readme-picture``     The floorplan picture of the final DEF into ``doc/layout.png``
=====================  ==================================================================================

Note that ``make signoff`` rewrites the committed ``signoff/power_sources.toml`` from the final DEF.

Technology set-up
-----------------

``make tech`` writes the set-up into ``build/tech/`` from the installed platform, so nothing of the kit is copied into the repository. ``tech.tcl`` gathers every path, layer and list for the scripts.

For each corner (SS, TT, FF) the generator merges the fifteen NLDM libraries of the five cell families at LVT, RVT and SLVT into one Liberty (``lib/ss.lib`` and so on), with one characterization release per family. The kit's later SIMPLE RVT FF library is left out because it has no SS and TT twins. A template that shares a name with an earlier one but differs is renamed for its source, and differing units or a cell defined twice stop the set-up. Each SRAM has one typical Liberty, which is copied unchanged and serves every corner, and the constraints derate it. The technology LEF is copied, and the cell LEFs of the three flavours and the SRAM LEFs are merged into ``lef/cells.lef``. ``verilog/blackboxes.v`` holds port-only modules of every cell and SRAM for lint.

The tracks of M1 to M7 come from the platform's track file, because its offsets, not the LEF's, put the M4 tracks through the SRAM pins. Each layer's pitch is held to the LEF (except M2, which runs several offsets within one row pitch), and every SRAM signal pin must lie on M4, centred on an M4 track. M8 and M9 get no tracks. ``tech.tcl`` sets the signal layers to M2 to M7 and the SRAM pin layer to M4. The pin layers are the signal layers from M4 up, sorted by their direction in the LEF, so M4 and M6 are horizontal and M5 and M7 vertical. M2 and M3 carry the cells' own pin access, which is why no port goes below M4. ``pins.tcl`` reads both lists, and the lowest layer of each direction (M4 and M5) serves single pins such as the scan ports. The stage scripts set clock nets to M4 to M7 themselves.

The lists below come from ``make tech`` at commit eaad793. Each line of ``cells/dont_use_reasons.tsv`` gives a barred cell with its reason, and a cell barred for two reasons carries the first. ``cells/dont_use_rules.tsv`` and ``summary.json`` give every rule's reason with its count of cells.

==================  =======  ==========================================================  ====================================
List                Entries  Holds                                                       Read by
==================  =======  ==========================================================  ====================================
Don't-use           264      Cells barred, by reason in the next table                   Synthesis, every layout stage
Clock buffers       4        BUFx8, BUFx12, BUFx12f, BUFx16f (LVT)                       Clock tree
Clock root buffer   1        BUFx24 (LVT)                                                Clock tree
Clock-port buffer   1        BUFx12 (LVT)                                                Clock tree
Port buffer         1        BUFx4 (LVT)                                                 Clock tree
Clock buffer sizes  7        BUFx4, BUFx6f, BUFx8, BUFx10, BUFx12f, BUFx16f, BUFx24      Clock tree, sizing of the built
                             (LVT)                                                       core tree
Clock gate sizes    5        ICGx1 to ICGx5 (LVT)                                        Clock tree, cell models of the own
                                                                                         simulations
Hold buffers        4        BUFx2, BUFx4, HB1xp67 and HB3xp67 (RVT)                     Every timing repair from the clock
                                                                                         tree on, the hold report
Buffers             48       Every cell whose Liberty function is a buffer               Every timing repair from the clock
                                                                                         tree on
Tie cells           2        TIEHIx1 (pin H) and TIELOx1 (pin L), LVT                    Synthesis
Tap cell            1        TAPCELL (LVT), also used as end cap                         Floorplan
Filler cells        2        FILLER, FILLERxp5 (LVT)                                     Finish, in every flavour
Decap cells         5        DECAPx10, x6, x4, x2, x1 (LVT)                              Finish, in every flavour
Scan twins          18       DFFHQNx1 to x3 and DFFLQNx1 to x3 with SDFH and SDFL of     Scan swap, floorplan, synthesis
                             the same drive, in each flavour                             summary, floorplan check
==================  =======  ==========================================================  ====================================

The generator checks that no clock, port or hold buffer is barred, that each of them is a buffer by its Liberty function, and that each tie pin's function is constant. A scan pair is listed only when, at every corner, both cells clock on the same edge and have the same outputs, the twin adds only SE and SI, and it loads D with SE low and SI with SE high. ``make_tech.py`` gives the reason for each clock cell and for the port buffer. For example, the clock list holds the tree's four sizes alone because, offered BUFx4 and BUFx6f as well, the tree builder made 877 tree cells instead of 813 on the release placement, and core setup after the tree fell from +49.6 to +34.9 ps. The smaller sizes serve instead once the tree is built: the clock tree stage gives every buffer and gate of the core tree the smallest size of the two size lists that keeps its net within the 55 ps slew aim, and then sizes each gate so that its registers arrive with its unit's ungated ones. The host tree keeps the builder's sizes, because the host bus's input delays count from its registers and every ps below its clock gate comes off the path into that gate (run record Clock network).

==============================================  =====  ============================================================
Cells                                           Count  Reason, as the generator writes it
==============================================  =====  ============================================================
Drive ``xp33``, ``xp5``, ``xp67`` and the like  183    fractional drive (xp), weaker than x1, so wire that the
                                                       estimate misses costs it the most delay
ICG cells                                       30     clock gate, placed only by explicit instance
SDFH and SDFL, x1 to x4                         24     scan flop, placed only by the scan swap
DHL and DLL                                     18     latch, full scan has no functional latch
DFFHQx4 and DFFLQx4 (Q output)                  6      no scan twin with the same output
DFFASRHQNx1                                     3      asynchronous set or clear, no scan twin
Cells without a layout view                     0      no layout view
==============================================  =====  ============================================================

The fractional-drive rule takes drives under x1 alone, so NAND2x1p5 and NOR2x1p5 (drive 1.5), which the platform's own pattern also bars, are allowed. Synthesis then used 2 NAND2x1p5 and 7 NOR2x1p5, with 46,429 cells and 17,384.3 um2 against 46,471 and 17,377.4 (layout-12 of the runs table). The delay cells HB1xp67 to HB4xp67 fall under the rule and stay barred, so hold repair pads paths with the hold buffers. On layout-12 the layer RC check read M2 capacitance 10.0% above extraction, against -1.6% on the release layout, so the per-layer half fails on M2 until the wire model is fitted on runs of this flow (see Refitting the wire model).

Hold repair picks its buffers itself from every buffer that is not barred. On this block it took BUFx2 and BUFx4 in RVT, and never the BUFx2 in LVT that the list named before. After the tree and setup repair on the release placement, BUFx2 alone met the hold margin with 4,544 buffers (331 um2) in RVT and 5,728 (418 um2) in LVT, and BUFx2 with BUFx4 in RVT with 3,604 (301 um2). Every timing repair from the clock tree on runs inside ``hold_buffers_only`` (``flow/backend_setup.tcl``), which bars every buffer outside the hold list and frees them afterwards. Setup repair pads hold as well when it finishes, and a hold pass apart from it cost 18 ps of core setup at the clock tree, so the bar covers the whole repair and setup repair sees the narrow choice too. The setup repair of detailed placement runs unbarred and padded 22 ends on layout-12 before the tree existed. With the bar there, the one run made moved the placement and global routing overflowed. ``make hold-report`` stops on a hold buffer whose master is not on the list, because a later resize or Vt swap could bring one in. The figures of this change are those of layout-13 in the runs table. The delay cells HB1xp67 and HB3xp67 in RVT are on the hold list with a reason of their own while the weak-drive rule still bars them, and the set-up allows that for those two alone. The stages free them only for a repair call that repairs hold alone, so the clock tree and global-route stages repair setup first with them barred and hold after it. The hold report sorts buffers into port, SRAM, register, scan and logic classes and also stops on a delay cell outside a hold cell (run record Hold list with delay cells).

Synthesis also bars every flavour that ``SYNTH_VT`` does not name. The layout stages lift the bar on the scan flops, because those exist from the scan swap on and the repairs must be able to size them.

A new block
-----------

A new block brings its own floorplan, constraints, sign-off configuration and limits, and inherits the technology set-up, the stage scripts, the hooks in ``tools/`` and the own checks. The wire model is inherited only as a start and must be fitted again on the new block.

==========================  ============================================  =================================================
The block sets              Where                                         Notes
==========================  ============================================  =================================================
Top, RTL, size parameter    ``Makefile``, ``design.json``                 ``TOP``, ``RTL_FILES``, ``LANES``, the SRAM count
                                                                          given to the synthesis summary
SRAMs                       ``MACROS`` in ``make_tech.py``, the kit       The set-up knows only the two fakeram sizes
                            files in the ``Makefile``
Outline                     ``flow/floorplan.tcl``                        Starting utilization, aspect, die margin, macro
                                                                          step
Macro placement             ``flow/floorplan.tcl``                        Regions, spines, halos, tap distance
Pins                        ``flow/pins.tcl``                             Edges and scan ports; the layers come from the
                                                                          set-up
Power grid                  ``flow/pdn.tcl``                              Straps, mesh widened over the macros, macro grid
Placement                   ``flow/place.tcl``                            Host-pipe fences, density
Scan chains                 ``flow/scan_stitch.tcl``                      Chains per clock and their ports
Constraints                 ``constraints/``                              One file per mode, shared drive, load and
                                                                          derates, reset bounds, a reason for every
                                                                          exception
Cell counts, utilization    ``signoff/<top>.limits.toml``,                Planned size, 51% to 53% at the start, at most
                            ``check_floorplan.tcl``, ``own.mk``           62% placed
Floorplan check             ``flow/check_floorplan.tcl``                  Checks this block's shape, written anew
Sign-off                    ``signoff/<top>.toml``,                       Modes, macro models, inserted scan, crossings,
                            ``signoff/<top>.limits.toml``                 the specification's locked limits
Bump grid                   ``signoff/scripts/power_sources.py``          Pad, pitch and first pads
Own check limits            ``OWN_*`` in ``signoff/own.mk``               Also the chain count that ``own-scan`` expects
Stage margins               ``signoff/stage_margins.csv``                 From the block's own runs
Route start                 ``ROUTE_START_WNS_PS`` in                     2% of the core period
                            ``flow/backend.mk``
==========================  ============================================  =================================================

==========================  ============================================  =================================================
The block inherits          Where                                         Notes
==========================  ============================================  =================================================
Technology set-up           ``flow/tech/make_tech.py``                    Only ``MACROS`` changes
Stage scripts               the rest of ``flow/``                         After the names in the next table are changed
Tool command lines, hooks   ``tools/``                                    Synthesis script, repair after routing, the
                                                                          tree's limits, the router's checker
Wire model                  ``flow/layer_rc.tcl``,                        Fitted again from the block's routed runs
                            ``flow/tech/layer_rc.py``, ``flow/fit.mk``,   (Refitting the wire model)
                            ``flow/fit/``
Own checks                  ``signoff/own.mk``, ``signoff/scripts/``,     Scan shift, Vt mix, outline, IR drop, layer RC,
                            ``flow/ir_drop.tcl``,                         stage margins, four-state reset
                            ``flow/rc_correlation.tcl``
==========================  ============================================  =================================================

The inherited scripts still name parts of this block. These must be changed to match the new one.

==========================================  ==========================================================
Name                                        Scripts
==========================================  ==========================================================
Design name ``cyanite_rre``                 ``flow/layout_setup.tcl``
Reset synchronizers (``*reset_sync*``)      ``flow/layout_setup.tcl``
Clocks ``clk_core`` and ``clk_host``        ``flow/scan_stitch.tcl``, ``detail_place.tcl``,
                                            ``backend_setup.tcl``, ``cts.tcl``, ``eco.tcl``,
                                            ``clock_report.tcl``
Scan enable ``scan_en``                     ``flow/scan_swap.tcl``, ``route.tcl``, ``clock_report.tcl``,
                                            ``views.mk``
Reset ports                                 ``flow/clock_report.tcl``
Host pipe and host bus                      ``flow/place.tcl``
Fakeram macros and their lanes              ``flow/layout_setup.tcl``, ``pdn.tcl``, ``backend.mk``
Size parameter ``RRE_LANES``                ``tools/synth.tcl``, ``tools/flow.mk``
Clocks and scan outputs of equivalence      ``Makefile``
18 scan chains                              ``signoff/own.mk``
==========================================  ==========================================================

The six-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~

The six-lane derivative ``cyanite_rre_l6`` is the first second block through this flow. It is not a new block in the sense above: it keeps the RTL, bench, ports, constraints and sign-off checks, and only ``LANES`` changes. ``make ... LANES=6 BUILD=build/l6`` runs every stage for it in its own folder, and ``make signoff`` does so after the four-lane block's levels. These settings follow from ``LANES``:

==============================  ============================================  =================================================
Setting                         Where                                         At six lanes
==============================  ============================================  =================================================
Core period of the flow         ``FLOW_CORE_PERIOD_PS`` in the ``Makefile``   1000 ps, since the derivative has no 1.1 GHz grade
Levels and limits               ``LEVELS``, ``LEVEL_LIMITS``,                 ``cyanite_rre_l6``, with
                                ``POWER_SOURCES`` in the ``Makefile``         ``signoff/power_sources_l6.toml``
Spines and regions              ``flow/floorplan.tcl``                        Three spines from the regions' logic; release
                                                                              1.2's spines and pin table stay four-lane only
Pin corners                     ``flow/floorplan.tcl``                        A soft placement blockage of 5.4 x 21.6 um at the
                                                                              south corner of each 256x128's pin face
Host bits                       ``flow/pins.tcl``                             544 bits shared over the spines, 181, 181 and 182
Spare plan                      ``flow/spare_cells.tcl``,                     Centres kept off the macros
                                ``flow/spare_plan.py``
Clock tree sizes                ``flow/cts.tcl``                              The builder's sizes, without the sizing pass
Timed placement                 ``flow/place.tcl``                            Routability-driven as well
Clock tree buffer distance      ``flow/cts.tcl``                              120 um
Global-route reserve            ``flow/route_adjustment.tcl``                 A fifth of M3, M5 and M7 held back besides the
                                                                              quarter of M2 to M7, in the layer RC check too
Floorplan check                 ``CHECK_LANES`` in ``flow/layout.mk``         14 macros, three spines
Views                           ``flow/views.mk``                             func and shift only, models from func, library
                                                                              ``cyanite_rre_l6_<corner>``, no LEF of record
Picture                         ``make readme-picture LANES=6``               ``doc/layout_l6.png``
==============================  ============================================  =================================================

Each of these acts at six lanes only and leaves the four-lane block's flow as it is. Run record Six-lane trial synthesis and floorplan gives the cause of each derivative setting.

Refitting the wire model
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/layer_rc.tcl`` is generated by ``flow/tech/layer_rc.py`` and read by synthesis, every layout stage and the layer RC check. Its values hold for this block's wiring and must be fitted again on the new block's routed runs. The fit reads one table a run, with the length of every routed net on each layer, its vias on each cut layer and its extracted resistance and capacitance. The measure step of ``make own-rc`` (``flow/rc_correlation.tcl``) writes that table as ``build/own/rc/nets.tsv``. The tables of the fit are committed in ``flow/fit/``, compressed, and ``WIRE_MODEL_RUNS`` in the ``Makefile`` names the runs of each block. The four-lane model comes from v3.2, ct-3 and ct-4, and the derivative's (``flow/layer_rc_l6.tcl``) from v3.2-l6, ct-6 and ct-7, three routed layouts of each block's own flow that differ in the clock tree. The tables of earlier models stay in the folder.

A new block runs the fit as follows.

1. Route two or more layouts with the flow as it will be used, starting from the inherited model. Each should differ in something that moves the wiring, such as a placement or tree change, so that the fit sees more than one routing.
2. After each one, run ``make own-rc``, then ``make rc-fit-table FIT_RUN=NAME`` with the run's name in the runs table. Note that ``own-rc`` empties its folder on every run, so the table must be packed before the next layout is checked.
3. Set ``WIRE_MODEL_RUNS`` to those runs, run ``make rc-fit``, and commit the tables, the ``Makefile`` and the new model together. ``make rc-fit-check``, which CI runs, then holds the committed model to its tables.
4. Run the flow again from synthesis, since synthesis and every layout stage read the model, and run ``make own-rc`` on a layout that is not in the fit.

The fit pools every routed signal net of at least 1 um from all runs. It gives per-layer resistance and capacitance on M2 to M7, via resistance on V1 to V6, and the signal and clock wire values. Capacitance is fitted on wire length alone, since the estimates give vias no capacitance and the layer values must carry it. The fit fails when a run has less than 1,000 um of signal wire on a layer or any wire outside the signal layers.

Before the values are taken, the header of the new model should be read. It lists each run's own values beside the pooled ones, and a layer whose runs disagree by several percent can land on either side of the 5% limit on the next layout. M2 and M3 are the usual cases, because the short pin-access wires that they carry vary from one placement to the next. With a separate term for via capacitance, as the fit had until release 1.0, M2 moved from 0.153 to 0.172 fF/um between layouts 13 to 16 of one flow. On length alone every layer of those four layouts lies within 4.0% of the pooled value. The runs must also come from the flow as it will be used. Turning the router's timing mode off moved M6 by 7.5%, and after the don't-use change the old model's M2 value read +10.0% against extraction on layout-12. The values are taken only when a layout outside the fit passes the per-layer half of ``make own-rc``. On this block the values fitted on layouts 13 to 15 passed it on the release 1.1 layout, and failed on M6 (-5.1%) on layout-22 once the clock tree was sized, because the sized tree's wiring crowds M6. The values fitted on layouts 21 and 22 passed it on layouts 23 and 24 and on the release 1.2 layout (run records Layer RC: the path half and Wire beside the clock), but their M6 sat at the top of that layer's spread between layouts, and every layout of release 3.2's flow failed M6 by 5.1 to 6.6%. A block's model is fitted on its own layouts only: the derivative's, pooled with a four-lane layout, read its M2 3.6 to 5.1% under extraction (run record Leaf clusters and wire models).

Flow results
------------

The figures below come from the release 2.0 run, ``make signoff`` from a clean checkout, recorded as Release 2.0 under runs/. The own checks run once at each sign-off level, with that level's core period in the constraints. The figures of earlier releases are in their run records.

Layer RC
~~~~~~~~

At release 2.0 the wire values that synthesis and every layout stage use before routing (``flow/layer_rc.tcl``) were the fit by ``flow/tech/layer_rc.py`` on the routed nets of layout-21 and layout-22, two runs of the release 1.2 flow, whose tables are in ``flow/fit/``. The release 2.0 layout was not in the fit, and it did not need a refit. The check (``make own-rc``) fits the extracted resistance and capacitance of every routed signal net of at least 1 um on its wire length per layer, with via resistance but no via capacitance, as the estimate has none, and compares the layer values with those in use. The layer half does not depend on the period.

=====  ==============  ==============  =======  ==============  ==============  =======
Layer  R before route  R extracted     Diff     C before route  C extracted     Diff
       (ohm/um)        (ohm/um)                 (fF/um)         (fF/um)
=====  ==============  ==============  =======  ==============  ==============  =======
M2     29.70           29.68           +0.1%    0.1740          0.1815          -4.2%
M3     31.30           31.28           +0.1%    0.1690          0.1657          +2.0%
M4     18.00           18.03           -0.2%    0.1710          0.1698          +0.7%
M5     19.00           19.00           +0.0%    0.1580          0.1582          -0.1%
M6     11.90           11.88           +0.2%    0.1830          0.1811          +1.1%
M7     12.50           12.51           -0.1%    0.1540          0.1551          -0.7%
=====  ==============  ==============  =======  ==============  ==============  =======

Every layer is within the 5% limit. The via resistances agree within 1.8%. M1 carries no routed signal wire and is not judged.

For the path half, the routed block is routed globally once more and timed at SS on the global-route estimate with the values in use, with the clock nets on the parasitics that the flow's global routing extracted for them (``build/route/global/clock.spef``), then on its extraction. The worst 200 setup endpoints of each view depend on the level's period.

===============================  ===============================  ===========================
Figure                           1.1 GHz (``cyanite_rre_1g1``)    1.0 GHz (``cyanite_rre``)
===============================  ===============================  ===========================
Endpoints judged                 206                              217
Estimate less extracted slack    -13.3 to +5.1 ps                 -13.3 to +5.2 ps
Endpoints beyond 15 ps           0                                0
Worst slack, estimated           +34.5 ps                         +81.2 ps
Worst slack, extracted           +36.5 ps                         +87.7 ps
Verdict                          pass                             pass
===============================  ===============================  ===========================

At both grades the largest difference is -13.3 ps at ``gen_lane[0].u_lane.l3_bin2[55]``, where the estimate is pessimistic from the slew at the end of a 58 um repair net; it is 1.7 ps inside the limit. At 1.0 GHz every core path gains 91 ps, so the worst endpoints include the host bus's paths, whose clock is 909 ps at both grades. On the release 2.0 candidate the host pipe's flops drove their ``hbus_out`` nets from a QN of SDFHx1 or SDFHx2 over about 40 um of the bus bundles above the macros, where extraction gave up to 57% more capacitance than the layer values, and the path half failed there at up to +32.3 ps. The host bus's port paths are now held to R * C_wire <= 18 ps whatever their slack (Global route, above), and their endpoints differ by 8.4 ps at most (run record Host bus drivers). M2 reads -4.2%, the nearest layer to the 5% limit.

Stage margins
~~~~~~~~~~~~~

Each margin in ``signoff/stage_margins.csv`` is 15 ps (the path agreement that the layer RC result asks for) plus the largest fall in worst setup slack from the stage to any later stage in grade-1, grade-2 and grade-4, runs of this flow at 909 ps, rounded up to 5 ps. The falls were 29.8 ps from placement (to the clock tree), none from the clock tree and 0.4 ps from routing. ``make own-margins`` compares the release run's stages with the level's sign-off setup slack (func at SS). The stages time the core clock at 909 ps, so at the 1.0 GHz level each stage's core figure gains the 91 ps first, and the host clock, unchanged, sets the worst slack there.

===========  ===========  =========================  =========================
Stage        Margin (ps)  1.1 GHz: slack, fall (ps)  1.0 GHz: slack, fall (ps)
===========  ===========  =========================  =========================
Placement    45           +46.3, 4.9                 +130.1, 43.1
Clock tree   15           +18.9, -22.5               +81.6, -5.4
Routing      20           +36.5, -4.9                +87.3, 0.3
Sign-off     \-           +41.4                      +87.0
===========  ===========  =========================  =========================

A negative fall is a gain. Every stage is within its margin at both levels, so the margins were not derived again for release 2.0.

SRAM power
~~~~~~~~~~

The ten SRAMs (four ``fakeram_256x128``, six ``fakeram_256x64``) have Liberty views for the typical corner only, so every power, drop and SRAM timing figure is an estimate. On the workload their Liberty power, almost all of it clock pin power, is 28.60 mW for the ten in the sign-off command's power report at 1.0 GHz. The specification adds 3 mW to each (30 mW for the ten), which gives 58.60 mW of SRAM power and 74.84 mW for the block. The own IR run simulates the same workload on the routed netlist and uses 28.46 mW of SRAM Liberty power, the same 30 mW of allowance and 16.38 mW of standard cells, 74.84 mW in all. At the worst bump offset it reads 2.06% on VDD and 1.87% on VSS at 1.0 GHz, and 2.16% and 1.96% at 1.1 GHz, against the 3% limit.
