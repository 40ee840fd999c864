Cyanite-RRE design review
=========================

The plan for Cyanite-RRE was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it step by step (ordinary traffic, limits, errors and mode changes, and budgets against the kit's figures), and they reported only the faults that they could show with a failing case. Rows R1 to R9 come from that review. Rows S1 to S4 come from a second reading of the plan, each also with a failing case. Rows C1 to C8, in the second table, come from a review of the first layout that passed the sign-off command (layout-3, commit 309ff53) and of the flow that made it. Every fix below is part of Cyanite-RRE specification, and the result column gives the outcome of the runs. Sign-off run 1 is the full sign-off of the layout of commit f205321, recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 30 8 27 25 10

   * - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - **R1.** Four peers, 16 chunks of 64 elements, and each peer sends its chunks in order. The fourth peer's packets are all last, so both staging banks are written every cycle and egress never gets a cycle to read them back. Staging fills after 512 results, and 512 beats take 2,304 cycles (4.5 a beat). Two adjacent 512-element last packets at N = 2 give 4.09 cycles a beat or worse. Results come at 2 / N a cycle on average, not 8 / N.
     - High
     - Egress takes pipe results straight into a window of the next two data beats, and staging holds only what the window cannot take. Staging is reserved in whole beats at the last header, and each data beat of a last packet waits at ingress only until its own staging beat is free, so adjacent 512-element last packets do not stall.
     - ``+test=workload`` with both traffic orders and adjacent 512-element last packets at N = 2, ``beat_cycles`` at most 4.04. ``+test=stalls`` toggles ``out_ready`` to exercise the staging reload.
     - Pass. ``beat_cycles`` is 3.993 in sign-off run 1 and in the simulator, and ``+test=stalls`` passes.
   * - **R2.** Lanes 0 and 2 share pipe 0. A lane can hold an operation only at L0, and a one-entry skid is still full when the next last operation gets there, so each lane issues every four cycles and a last packet takes eight cycles a beat. At LANES = 6 pipe 0 is asked for 1.5 results a cycle, an operation issued before the skid filled finds it full, a result is lost and egress hangs.
     - High
     - Three-entry skids, and a lane issues a last operation at L0 only on a credit that counts the last operations already in flight.
     - RTL assertion that no skid is written while full, in every testbench run. A short ``+test=random`` run built with LANES = 6, outside sign-off.
     - Pass. The assertion held in every run, and the six-lane build passed ``+test=workload`` (3.079 cycles a beat) and ``+test=random``.
   * - **R3.** Chunk A of length 3 takes staging entries 0 to 2, and chunk B of length 2 takes entries 3 and 4. B's element 0 is even, so pipe 0 writes it into bank 0 over A's element 2, and entry 3 never becomes valid.
     - High
     - Staging is allocated in whole beats, so every chunk starts on a beat and each bank holds its own parity.
     - ``+test=odd_lengths``: chunks of lengths 1, 3, 5, 7 and 511 back to back while ``out_ready`` is low, every result checked against the reference model.
     - Pass in sign-off run 1.
   * - **R4.** A header leaves at edge 1, but egress sees a registered ``out_ready`` only in cycle 1, shows the header again, and it leaves twice. Dropping ``out_valid`` instead would withdraw a beat that was not taken.
     - High
     - ``out_ready`` drives the output stage's load enable directly. Only ``in_ready`` comes from a flop.
     - The testbench's egress monitor checks every packet's beat count, with ``out_ready`` held high (``+test=workload``) and random (``+test=stalls``, ``+test=random``).
     - Pass in sign-off run 1.
   * - **R5.** Gate-level simulation starts from all ones and ``rst_core_n`` is held for 16 cycles. A chunk entry's clock gate opens only on a CONFIG write, so the entry keeps its all-ones state, reads as active, and every later CONFIG is rejected.
     - High
     - Every clock gate's enable includes its domain's synchronized reset. The host data register, which has no reset value, is the one exception.
     - Sign-off's gate-level simulation from all ones, the four-state reset simulation, and ``+test=reset_both`` from a random start state.
     - Pass. Sign-off run 1 passed gate-level simulation of both netlists (24 runs). The four-state check and the random-start runs pass. With the reset taken out of a chunk-state gate's enable, ``+test=reset_both`` fails.
   * - **R6.** ``rst_core_n`` falls 300 ps after an edge while ``in_valid`` and ``in_ready`` are high. The logic is already in reset, but the ``in_ready`` flop holds 1 until the next edge, the source counts a transfer there, and ingress loses it. ``out_valid`` and ``hbus_out_side[0]`` behave the same way.
     - High
     - ``in_ready``, ``out_valid`` and ``hbus_out_side[0]`` are ANDed after their flops with the reset synchronizer's output, which also resets the logic, so a port closes in the cycle in which its logic enters reset. S2 sets when that cycle is.
     - ``+test=reset_core``, ``+test=reset_host`` and ``+test=reset_both`` assert each reset between edges in mid-transfer. A port monitor fails on any handshake from the third edge after the reset pin falls until the port reopens.
     - Pass in sign-off run 1.
   * - **R7.** A spine's four SRAMs draw 12 mW over 33 by 126 um, about 2.85 W/mm2. Scaling a measured case of the kit (2.7% at 1.6 W/mm2, one feed point per bump every 50 um) gives at least 3.4%, and a sheet model of this floorplan gives 2.1% to 4.9% from the SRAMs alone, depending on where the bump grid falls.
     - High, from a model
     - Each bump is modelled as feed points on every M9 strap under its 16 um pad, the M8 and M9 straps over the spines are widened, and the integration notes fix the bump grid's position.
     - Sign-off's IR check at that position, and the project's IR run at the grid's worst offset.
     - Pass, an estimate. Sign-off run 1 gives 1.42% at the bump grid's position. Our own run gives 2.40% on VDD and 2.10% on VSS at the worst offset, with a default activity of 0.1.
   * - **R8.** With five lane stages, an element whose queue is empty but whose read meets an earlier element's write slips to 9 cycles, so an assertion on "queue empty" fires on legal traffic.
     - Medium
     - The window compare moved into the read stage, and reads and writes got fixed even and odd cycles. An element whose queue is empty now takes 5 or 6 cycles.
     - The RTL latency assertion on each element that finds its lane queue empty, in every testbench run, with traffic that leaves one- and two-cycle gaps between beats (``+test=stalls``, ``+test=random``).
     - Pass in sign-off run 1.
   * - **R9.** Chunk bases are multiples of 8 and slot s is in lane s mod 4, so element parity equals lane parity and pipe 0 only hears from lanes 0 and 2. Four of eight skids and a four-way arbiter per pipe never carry data (about 800 flops).
     - Medium
     - With an even LANES, lane l feeds only pipe l mod 2. The crossbar is built only for an odd LANES.
     - The trial synthesis report lists the finalizer's flops, and sign-off's structure check finds no unread or constant register.
     - Pass. The finalizer has 2,412 skid flops at four lanes (four skids), and sign-off run 1's structure check passed.
   * - **S1.** A chunk of 8 elements ends with a last DATA packet of two data beats. The whole RESULT can leave before the extra beat arrives, so its header cannot report that the packet was long.
     - Medium
     - RESULT header flags report only earlier packets. A short or long last packet is reported by a STATUS with code 0x06 directly after the chunk's RESULT, and egress waits after the RESULT until the last packet has ended.
     - ``+test=errors`` sends short and long last packets, with gaps before the extra beats, and checks for the 0x06 STATUS (header and tag) directly after the RESULT and for RESULT flags from earlier packets only.
     - Pass in sign-off run 1.
   * - **S2.** With asynchronous reset assertion, ``rst_core_n`` falling between edges drops ``in_ready`` and ``out_valid`` at once, and ``rst_host_n`` drops ``hbus_out_side[0]``. A neighbour that keeps running sees its input change at any time, inside its setup window, and can go metastable or count a transfer that did not happen.
     - High
     - A plain two-flop synchronizer with synchronous assertion and release. The logic's reset and the port gating both come from its output, so the handshake outputs change only in step with their clock. The reset pins' paths are bounded by set_max_delay into the first synchronizer stage.
     - ``+test=reset_core``, ``+test=reset_host`` and ``+test=reset_both`` assert the resets at random times between edges, and a monitor fails when any of the three outputs changes away from a rising edge of its own clock. Sign-off's timing and crossing checks cover the bound and the synchronizers.
     - Pass. Sign-off run 1 passed crossings (two synchronizers), constrained and timing. A copy with asynchronous assertion fails the edge monitor in ``+test=reset_core`` and ``+test=reset_host``.
   * - **S3.** At LANES = 4 a CONFIG with base 1016 and length 16 reaches slot 1,024, which is lane 0 at address 256. The 8-bit address wraps to 0 and the chunk overwrites the slots of the chunk at 0 to 7. Base 0xFFF8 with length 16 also wraps a 16-bit sum to 8.
     - High
     - A CONFIG whose base + length exceeds 256 x LANES is rejected with code 0x03, and the sum is taken on 17 bits.
     - ``+test=errors`` sends both CONFIGs while a chunk at slots 0 to 7 is active, and checks for the 0x03 STATUS and for that chunk's results.
     - Pass in sign-off run 1.
   * - **S4.** A core reset arrives while both streams are in mid-packet. The framing afterwards was not agreed with the neighbours. A source that goes on with its remaining data beats has one taken as a header (a low byte of 0x01 reads as a CONFIG), and a sink that waits for the rest of a cut RESULT joins it to the next packet.
     - High
     - A core reset aborts the packets in progress on both streams. The source restarts with a header, and the sink discards its partial packet, as in Cyanite-RRE interface, Resets.
     - ``+test=reset_core`` resets in mid-packet on both streams. The testbench source restarts with a header, its sink discards the partial packet, and every result after the reset is checked against the reference model.
     - Pass in sign-off run 1.


The release run is ``make signoff`` from a clean checkout, recorded under runs/ as Release 1.0. Layouts are named as in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 27 25 10

   * - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - **C1.** The locked limits held no outline figure, so a layout could grow past the frozen die of 212.544 x 177.120 um and still pass.
     - Low
     - The frozen outline joins the locked limits as the goal ``die_area_um2`` of at most 37,646 um2.
     - Sign-off's ``lock`` and ``goals`` checks in the release run.
     - Pass. Die 37,645.8 um2.
   * - **C2.** On layout-3 the worst 200 setup paths read up to 31.4 ps faster after extraction than on the global-route estimate (69 of 233 endpoints beyond 15 ps). The detailed router's timing mode gave late nets free neighbouring tracks that no stage before routing sees.
     - Medium
     - Detailed routing and its repair run without the timing mode, late nets get their layers and repair at global routing, and the wire values are refitted on runs of the new flow. From global routing on, the clock nets are timed on their own extracted wires from a trial route. Estimates from the kit's rules and a tighter slew target at global routing were tried and not taken (Layer RC: the path half).
     - The project's layer RC check on the release layout, whose nets were not in the fit.
     - Pass in release 1.2. Per layer within 3.6%. Paths -8.7 to +9.3 ps, 0 of 207 endpoints beyond 15 ps (release 1.0: -12.2 to +20.4 ps, 10 of 209 beyond).
   * - **C3.** Layout-3 had 9,181 hold buffers among 62,213 placed cells, 4,621 of them on scan inputs, because the chains were stitched by location across clock-gate branches. In layout-5, 8,034 of 15,217 chain links crossed from one gate's flops to another's.
     - Medium
     - The flops behind one clock gate stay together in a chain, still 16 core and 2 host chains of equal length. The floorplan and scan check fails when a chain returns to a gate it has left.
     - ``make hold-report`` at each stage, the scan shift simulation through all 18 chains, and the floorplan and scan check (seen failing on the old chains with 7,010 returns).
     - Pass. Release layout: 5,372 hold buffers (453.3 um2), 55 on scan inputs.
   * - **C4.** Each SRAM's clock branch ended in a buffer beside the macro that only delayed it to the registers' mean, while its inputs need 50 ps of hold, so 2,204 hold buffers sat on SRAM inputs in layout-6.
     - Low
     - The clock tree stage takes that buffer out, which clocks the SRAMs 2 to 14 ps ahead of the registers' mean, inside the 25 ps bound.
     - ``make hold-report`` and sign-off's clocks and slack checks.
     - Pass. 1,219 SRAM-input hold buffers in the release layout. The worst hold path at FF is a host-bus input port, set by its budget.
   * - **C5.** Egress kept write paths from each finalizer pipe to the window entries and staging bank of the other parity. No lane count uses them, because pipe p carries only results of element parity p, and they left mutant survivors.
     - Low
     - The paths are removed, and the assertion ``pipe_carries_its_parity`` checks the parity of every result that a pipe delivers, in every testbench run.
     - Every bench run, and a copy with the pipes swapped, on which the assertion fires in all twelve runs. Mutants at four seeds.
     - Pass. 959 fewer cells and 155.3 um2 less area at synthesis, and no survivor in egress.
   * - **C6.** The clock tree stage set M5's wire values for clock nets over the fitted clock value (13% more capacitance), and synthesis used the platform's values.
     - Low
     - Every stage, synthesis included, uses the fitted wire values.
     - The project's layer RC check on the release layout.
     - Pass.
   * - **C7.** The clock tree stage's repairs loaded the scan-enable tree past the 320 ps slew limit unseen (ten pins, worst 352 ps, in the trial for layout-3), because both modes hold ``scan_en`` by case analysis, and only global routing repaired it.
     - Medium
     - The clock tree and global-route stages each repair the tree with the case lifted after their own repairs. Every stage from the clock tree on checks its slew, load and fanout against the func and shift constraints and stops on a violation.
     - The stage check in every run (seen failing with a 20 ps limit) and sign-off's electrical check.
     - Pass. Worst tree slew 246, 254 and 238 ps after the clock tree, global routing and detailed routing in the release layout.
   * - **C8.** The own IR run took a default activity of 0.1 on every net (92.9 mW on layout-3), while sign-off prices the workload (75.1 mW).
     - Low
     - The own IR run simulates the workload on the routed netlist and reads its switching activity, with each SRAM at its Liberty power plus 3 mW.
     - The own IR run at the worst bump offset in the release run, which fails below 99% of nets annotated.
     - Pass. 74.80 mW used, against sign-off's 74.78 mW. 2.06% VDD and 1.87% VSS at the worst offset.

Two risks were suspected without a failing case, and the specification closes them anyway. Egress takes a chunk's tag and length from a descriptor queued at the last header, not from the chunk entry that a new CONFIG can rewrite. The host bus's 32 sideband flops are ungated, so no sideband change is lost while write valid is low.

ECO 1
-----

The rule of ECO 1 (Cyanite-RRE interface, Outputs between beats) and Cyanite-RRE ECO 1 plan were read for about ten minutes by a reviewer who had only the requirements, the interface and the plan, and who reported faults with a failing case. Rows E1 to E10 come from that reading, and rows E11 and E12 from working the rule through the reset rules while writing it. Sign-off of the ECO level is the run recorded under runs/ as ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 30 8 27 25 10

   * - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - **E1.** The output paths now run from the port registers, ``port_valid`` and the reset synchronizer through the distribution of ``out_valid`` to 513 gates and the port buffers, inside the 570 ps that the east-edge budget leaves. The plan gave no figure. The first derived patch also took an ``out_valid``-equal net at the end of a tracker path for its gates, and the output ports missed setup by 52.5 ps (421 ends) at the flow's timing.
     - High
     - The patch reuses the shallowest start net that carries a value, and never a net that feeds an unchanged output's port buffer, so the ``out_valid`` pin's own path takes no new load. Repair may only buffer the patch's nets.
     - Setup at SS of the ECO level's sign-off, and the flow's timing of the output ends on both databases (run record ECO 1).
     - Pass. Sign-off reads +137.4 ps of output setup at SS on ``out_data[417]`` and +36.8 ps on the block's worst path, as in release 1.2. ``out_valid`` keeps +146.7 ps at the flow's timing.
   * - **E2.** A gate on ``port_valid`` instead of ``out_valid`` shows the stale beat at edge 3 of a reset that falls while a beat is offered, because ``port_valid`` resets only at that edge. Random traffic seldom lines this up.
     - Medium
     - A mutant of the gate on ``port_valid`` is among the ECO's mutants, and the mutant runs use ``+test=reset_core``, which resets the core while beats are offered.
     - ``make eco1-mutants`` (five mutants), in CI.
     - Pass. Killed at cycle 1723. ``+test=gaps`` alone does not kill it.
   * - **E3.** The rule claimed to hold in scan shift, where no test can check it, because the scan shift check holds the functional inputs quiet and compares only the scan outputs.
     - Low
     - The rule is stated for functional operation. In shift the stream carries no beat and a sink ignores it.
     - None needed for the rule as now written.
     - Closed by the wording.
   * - **E4.** Synthesis may fold the gate into a three-input AND of ``port_data``, ``port_valid`` and ``reset_n``, which loads the reset tree and ``port_valid`` 513 times, and a comparison by random simulation can pick a wrong net.
     - Medium
     - The patch takes synthesis's structure as it comes but not its buffers, and the repair buffers the patch's nets by where their loads are. Equivalence is proved afterwards, of the final netlist against the resynthesized one and of that against the patched RTL.
     - Sign-off's equiv and rtl checks on the ECO level, and ``make eco1-equiv`` in CI.
     - Pass. 520 cells added (513 gates and 7 for the ``out_valid`` complement) and 16 repair buffers on the patch's nets.
   * - **E5.** Fill is taken out and laid again while the frozen placement is kept, and the ECO had no targets of its own.
     - Medium
     - The frozen table excepts exactly the 432 swept inverters, and the ECO has goals on cells added, removed, resized and moved and nets rerouted, each set from the patch.
     - Sign-off's frozen and goals checks.
     - Pass. Fill laid again in the untouched rows is the same as the release's, so only the swept inverters are reported.
   * - **E6.** The start layout was named by a 12-digit prefix of its hash, which cannot prove that make rebuilt the same layout.
     - Low
     - ``make signoff`` compares the full sha256 of the rebuilt release DEF before the ECO starts.
     - ``make eco1-start-check`` (seen failing with a wrong hash).
     - Pass in the release run.
   * - **E7.** The east edge is short and crowded with port cells, and over 513 cells must be legalized there with every start cell locked.
     - Low
     - The new cells start at the mean of the pins that they connect to, and fill is taken out first, which leaves the 45% of free sites.
     - The edit step's legalization and its DRC check.
     - Pass. Every new cell was placed, with 0 router DRC markers.
   * - **E8.** A fall of ``rst_core_n`` inside the setup and hold window of an edge moves every edge of the table one later, which a zero-delay simulation cannot produce.
     - Low
     - None in the design. The rule follows ``out_valid`` at the same edge whichever edge that is, and the gate's paths are timed by sign-off.
     - Not simulated. Setup and hold of the output paths in sign-off.
     - Not covered by a test.
   * - **E9.** The interface said that the port registers hold "the beat of the second edge" at edge 3, which is wrong when a beat is taken at edge 2 and the next one loaded.
     - Low
     - Reworded to what the registers held or loaded at edge 2.
     - None.
     - Closed by the wording.
   * - **E10.** No rule ran the patched bench on the release RTL, so nothing showed that the new check can fail.
     - Low
     - ``make eco1-bench-unpatched`` runs it and passes only if the bench fails on the rule's own message.
     - In CI.
     - Pass. It fails at core cycle 3 of the first reset.
   * - **E11.** The rule as first put ("while the core domain is in reset") clashes with the two edges after ``rst_core_n`` falls, at which a beat can still be offered and taken.
     - Low
     - The rule is tied to ``out_valid`` only.
     - Every bench run checks the rule at every edge from the first reset on, reset windows included.
     - Pass in both simulators.
   * - **E12.** At power-up the synchronizer has no reset of its own, so ``out_valid``, ``out_data`` and ``out_last`` are unknown until two edges with ``rst_core_n`` low have passed.
     - Low
     - The rule holds from the third edge on, which the interface states.
     - The patched four-state check, from its third core edge.
     - Pass.

Release 2.0
-----------

Release 2.0 signs one layout at the specification's 1.0 GHz and at 1.1 GHz, and takes ECO 1's gate into the RTL. The RTL's pipeline is unchanged, because the placed design met 909 ps (run record The 1.1 GHz grade). A reviewer who had only the requirements and the changed plan (the specification's clock and sign-off sections, the interface, the constraints, both sign-off configurations, the make rules of the levels and the view modes) read them for about ten minutes and reported faults with a failing case. Rows G1 to G6 come from that reading. Rows G7 to G9 come from the runs themselves: the pins, seen by comparing the placed DEF with release 1.2's, the timing models, seen when the view check failed, and the layer RC path half at 1.0 GHz. The mutants of ECO 1's gate (E2) now run against ``rtl/`` as ``make gate-mutants``, with a sixth mutant that takes the gate out.

.. list-table::
   :header-rows: 1
   :widths: 30 8 27 25 10

   * - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - **G1.** The integration notes gave ``clk_core`` at 1.0 GHz only, the time left inside at 1.0 GHz only, no 1.1 GHz constraints among the views and a check row for the func SDC that no longer held. A chip closing at 1.1 GHz would time the block's ports at 1000 ps with ``cyanite_rre_func.sdc``.
     - High
     - The notes give both grades, the time left inside at each, ``cyanite_rre_func_1g1.sdc`` among the views, and the figures of the release 2.0 layout. The view check holds each mode's SDC to its grade's core period.
     - ``make views-check``, which also fails when a mode's SDC gives another period (seen with 999 ps expected).
     - Pass. func gives 1000 ps, func_1g1 909 ps and shift 10 ns.
   * - **G2.** The locked limits hold ``clk_core`` to 1.0 ns, so the 1.1 GHz level's 909 ps rests on the project's own files (the mode's ``CORE_PERIOD_PS``, the design file that make writes, and a goal). Edits to those files could let that level pass at 1.0 GHz while the lock still passes.
     - Medium
     - The goal on ``period_clk_core_ns`` (at most 0.909) and the design file's ``target_ns`` each hold the level to 909 ps, and the constraints accept only 1000 or 909. A locked limits file of the grade's own would close the gap, and only the owner of the lock can add one.
     - The 1.1 GHz level's goals and sdc checks, whose report names ``period_clk_core_ns`` 0.909.
     - Open. The 1.1 GHz bound is not locked.
   * - **G3.** Both levels would fail the record check: the 1.1 GHz level had no rows, and the 1.0 GHz level's rows held release 1.2's setup slack, far from what the new layout reads at 1.0 GHz.
     - Medium
     - Both levels' rows of ``runs/signoff.csv`` were renewed with ``--record`` on the release 2.0 layout before the release run.
     - The record check at both levels in the release run.
     - Pass (run record Release 2.0).
   * - **G4.** ``make signoff-level SIGNOFF_LEVEL=cyanite_rre_1g1`` ran the sign-off command at 909 ps but ran the own checks at the 1.0 GHz level, with its period, workload and report.
     - Low
     - The level's own checks and power take ``OWN_LEVEL`` from ``SIGNOFF_LEVEL``, and their summary names the level.
     - ``make signoff``, whose own checks print their level.
     - Pass.
   * - **G5.** The specification said that the core period was the only difference between the two configurations, and then named two more.
     - Low
     - The sign-off section names the three differences.
     - None needed.
     - Closed by the wording.
   * - **G6.** The opening paragraph gave a reason for 1.1 GHz that no requirement states.
     - Low
     - It now gives 1.1 GHz as the rate of the host bus clock.
     - None needed.
     - Closed by the wording.
   * - **G7.** The floorplan places the spines by the netlist's logic areas and the pin placer works from the netlist, so the new netlist moved 1,129 pins by up to 58.1 um and the M9 straps by up to 0.38 um, with nothing in the reports calling for a move. The chip's routes to the block would no longer meet its pins.
     - High
     - The spines stay at release 1.2's x, and every signal pin is placed from a table generated from release 1.2's placed DEF. The floorplan stops when the table and the netlist name different pins, or when the computed spines lie over 2 um from the held ones.
     - ``make views`` and the pins check of ``make views-check``.
     - Pass. The LEF is byte for byte release 1.2's (sha256 ff1e3147cd2c).
   * - **G8.** The timing model gave ``out_ready`` a hold requirement 11.3 ps above the block's own timing at SS, because the model writer took the joint switching of two inputs that one net drives on an AO33 as the speed of that gate's third input too.
     - Medium
     - Models and the check's in-context timing take such inputs one by one.
     - ``make views-check`` at SS, TT and FF.
     - Pass. Every arc within 0.73 ps.
   * - **G9.** At 1.0 GHz every core path has 91 ps more, so the 200 worst endpoints that the layer RC path half judges are the host bus's paths, whose clock is 909 ps at both grades. On the release 2.0 candidate their SDFHx1 and SDFHx2 flops drove about 40 um of bus bundle from QN (14.2 and 7.2 kohm), where extraction gives a wire up to 57% more capacitance than the layer values, and the weak-driver rule, which looks only within 100 ps of failing setup at the flow's 909 ps, did not judge them. 9 of 257 endpoints differed by more than 15 ps, up to +32.3 ps.
     - Medium
     - The drivers of the host bus's port paths (every net within three cells of an ``hbus_*`` port, up to the first register or macro) are held to R * C_wire <= 18 ps whatever their slack, sized or given a buffer beside them, at the clock tree and global routing, after the last repair that sizes every cell (run record Host bus drivers). Sizing the output registers at placement alone (host-1) was undone by that repair.
     - ``make own-rc`` at both levels in the release run.
     - Pass (run record Release 2.0).
   * - **G10.** The global routing stage repairs the scan-enable tree first, and the repairs and incremental routes that follow it can take a net of the tree over its slew limit again. On host-1 three pins did, and the stage stopped at its check.
     - Low
     - Where the tree breaks a limit on the final global routes, the stage repairs it once more and routes the change before its check (``scan_enable_repaired_again``). Every stage that checks the tree also reports the arrival of ``scan_en`` at the scan enables.
     - The scan-enable check of the clock tree, global-route, route and ECO stages, against the func and shift constraints with the case lifted.
     - Pass (host-1 routed after the fix; the release run repaired no pin again).

Release 2.1
-----------

Release 2.1 adds spare cells to the base layers and a metal-only ECO stage to the flow (Cyanite-RRE specification, Spare cells; Cyanite-RRE flow guide, Metal-only ECO). An engineer who had the specification, the flow guide and the stage's design, and who could read and time the first layout with spares (rel21, commit f9da533), reviewed them and reported findings with their evidence. Rows H1 to H10 come from that reading, and row H11 from the release 2.0 record.

.. list-table::
   :header-rows: 1
   :widths: 30 8 27 25 10

   * - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - **H1.** The patch derivation stopped on a register that the start netlist lacks, so no change that adds a state bit could use a spare flop.
     - High
     - The derivation copies a new register on request and the metal-only stage maps it onto a spare flop, which keeps its own clock leaf and scan connections.
     - The trial change, whose rule adds one register.
     - Fixed for the derivation: the trial's new register was mapped onto a spare flop. The trial itself was not signed off (run record Metal-only ECO trial).
   * - **H2.** The derivation compares the netlists on random values, so a compare of a wide field (a 32-bit tag equal to 0, one pattern in 2^32) is never true, and its logic is matched with a start net that is constant on every pattern.
     - High
     - The metal-only stage derives on weighted patterns, each eighth drawn with its own chance of a 1, and proves its result equal to the new netlist before it writes the layout.
     - The trial change, and the stage's equivalence proof.
     - Closed in release 2.2. The proof caught the incomplete patch of random patterns (trial-1), and the copied patch of scenarios was too large to use (trial-2). The derivation of release 2.2 gates start nets at rectification points, and its patterns leave the new register's output free, so the rule's flop is set on a share of them whatever the tag. The proof also refused its first result, which a missing scenario had let through, and is the stage's check (run record ECO 2).
   * - **H3.** A one-register development change mapped onto spares missed setup at 909 ps (-12.3 ps), through an AO22 and a NOR2 spare 60 um apart, with no cell to repair it.
     - High
     - The stage times its result and reports it at both grades. A change that misses stays listed with its cause, since the spares are not resized.
     - The trial's sign-off at 1.0 and 1.1 GHz.
     - Closed in release 2.2. The trial read -398 and -1,016 ps in the flow's timing and was not signed off. ECO 2, derived at rectification points with most slack, gave SIGNOFF PASS with +104.7 ps (1.0 GHz) and +42.9 ps (1.1 GHz), and its worst new path has +95.5 ps at 1.1 GHz in the flow's timing (run record ECO 2).
   * - **H4.** Every core spare flop sat in scan chain 7, which grew to 4,650 um, and 12 spare QN nets carried over 30 um of scan wire that a used spare would drive as a functional load.
     - Medium
     - Each spare flop joins the scan group of its nearest flop, and the floorplan check leaves spares out of the gate runs.
     - ``make check-floorplan`` and the own scan shift check.
     - Pass. Chain 7 is 3,635 um and every chain holds its nearby spares.
   * - **H5.** The trial's frozen check compares with whatever make rebuilds as the release layout, not with the signed-off DEF, and it sees a held wire cut out of its net only as the figure ``nets_rerouted``.
     - Medium
     - The trial's make rule checks the start DEF's sha256 against the release's. The stage compares every untouched net's wiring and every special net with the start DEF and stops on any difference.
     - The stage's own check on a cut wire, and the trial's make rule on a changed start DEF.
     - Both were seen to fail on a bad input (the trial's rule with another pinned hash).
   * - **H6.** The spare flops hang on the core clock's ungated root all over the core, and the tree grew: core insertion at SS from 306.4 to 360.0 ps and skew from 33.5 to 46.8 ps, with more hold buffers on register paths.
     - Medium
     - Taken as the cost of flops that need no new tree. Hanging each spare on the input net of its nearest clock gate after the tree was not run.
     - Sign-off at both levels.
     - Closed in release 2.3, where each spare flop takes its nearest flop's clock net: insertion 293.6 ps, register class 686, scan class 90 (run record Release 2.3). The skew (47.2 ps) stays over release 2.0's for another cause (K5).
   * - **H7.** Each cluster's TIELOx1 drives about 51 inputs over up to 14 um. No fanout limit is set, so the electrical check passes, and the layout tool warns on every tie net at every repair.
     - Low
     - None. The tie nets carry no switching and their loads are gate inputs.
     - Sign-off's electrical check.
     - Pass.
   * - **H8.** The functional ECO stage clears dont_touch on the cells and nets that it holds instead of restoring it, so spares would lose it after a functional ECO.
     - Low
     - None in release 2.1, which runs no functional ECO. The spare check of every stage stops on a spare that was resized or moved.
     - None.
     - Open.
   * - **H9.** The reach figure was judged to cluster centres alone, and the maxima of each type were printed but not judged.
     - Low
     - The distance check also holds every core register within 30 um of a spare of each type.
     - ``make spare-distances``, in CI.
     - Pass (23.7 um at worst to a cluster).
   * - **H10.** A spare gate's output is open, so its faults cannot be detected, and the project has no ATPG to measure coverage.
     - Low
     - None. Only the spare flops are in the chains.
     - None.
     - Open.
   * - **H11.** The routed ECO's 8 ps hold margin held in the flow's timing only: at ``hbus_in_data[155]`` the flow read +9.5 ps and sign-off +5.8 ps on release 2.0, because the layout tool's extraction lumps coupling to ground and leaves the cuts without resistance.
     - Medium
     - The routed ECO times the routed DEF as extracted the way sign-off extracts (OpenROAD's extractor, the platform's cut resistances).
     - That timing on the release 2.0 layout, and sign-off's hold at FF against the flow's on release 2.1.
     - Pass. +5.79 ps on release 2.0, as sign-off reads.

Release 2.2
-----------

Release 2.2 takes ECO 2 onto the spares of release 2.1 with a new derivation of the metal-only stage (Cyanite-RRE ECO 2 plan). An engineer who had the requirements, the specification, the plan, the flow guide's Metal-only ECO section and the trial's run record, and who could read the build results of the ECO layout, was asked for faults that a failing case shows. Rows J1 to J5 come from that reading and rows J6 to J8 from the runs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 27 25 10

   * - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - **J1.** The plan gave the tag bits' worst setup after the ECO as +280.5 ps at 1.1 GHz, where ``net3806`` (tag bit 84, behind a repair buffer) reads +193.4 ps, and it gave the compare over +280 ps where the flop's D net reads +193.4 ps.
     - Medium
     - The row takes the minimum over all 32 compare inputs, and the sentence the D net's slack.
     - ``make eco2-slack``, against the plan's table.
     - Fixed. The new figures are the slack table's.
   * - **J2.** The plan said every spare lies within 60 um of the pins that it joins, but the reach bounds the distance to the mean of those pins. ``spare_c63_or2_0`` lies 85.5 um in a straight line from the driver of tag bit 81, whose net grew from 54.2 to 126.1 um.
     - Low
     - The plan states the rule as the stage applies it, with the farthest case. A bound on each pin's distance was not added.
     - The stage's spare table, and the slack and electrical checks of the result.
     - Fixed in the text. The long net meets slew and timing (no violation, +193.4 ps at 1.1 GHz).
   * - **J3.** The bench patch adds ``test_zero_tag``, but no run list named ``+test=zero_tag``, neither ``make eco2-bench`` nor the ECO levels' sign-off bench.
     - Low
     - ``make eco2-bench`` adds the change's own run (``ECO2_OWN_RUNS``). Sign-off takes twelve bench runs at most, which the release's runs fill, so the ECO levels' sign-off bench keeps those, whose errors, stalls and reset runs carry zero-tag traffic on the patched bench. A thirteenth run failed sign-off's design check in the release run.
     - ``make eco2-bench`` in both simulators.
     - Fixed for ``make eco2-bench``, where the run passes in both simulators. Not in sign-off, for the reason given.
   * - **J4.** No run sent a zero-tag CONFIG around a core reset: the reset tests had no zero-tag traffic, and their tags count up from 1.
     - Low
     - In the reset tests the first header after every core reset is a zero-tag CONFIG whose 0x07 must leave, and the last step resets the core with zero-tag CONFIGs owed and offered.
     - ``reset_core`` and ``reset_both`` in both simulators, on the patched and the release RTL.
     - Fixed. Both pass on the patched RTL and fail on the release RTL on the rule. The in-flight step always reaches the same state (12 owed, 12 offered), and no mutant targets reset behaviour.
   * - **J5.** Three statements of the plan did not match the build: 31 of the 32 inverters fold into the compare and one takes a spare for point 1, three tag bits are read at repair buffers rather than inverters, and the plain loads of point 0 carry the order queue's header copy, not an entry's length.
     - Low
     - The plan's text corrected. The proof covers the function.
     - None beyond the proof.
     - Fixed in the text.
   * - **J6.** The first derivation made a zero-tag CONFIG on an active entry read 0x05, because no scenario put an active entry behind a CONFIG that passes the field checks.
     - High
     - A scenario with the entries' state left random. The proof stays the stage's check, and the flow guide lists the choice on patterns as a limit.
     - eqcheck of the stage's result (eco2-1 refused, eco2-3 proved).
     - Fixed (run record ECO 2).
   * - **J7.** The compare read the tag bits at the register outputs (x1 scan flops), and one long new load broke the slew limit (361 ps against 320 ps).
     - Medium
     - Copied inputs come from the start net with the strongest driver, or its complement through an inverter of the patch.
     - The finish step's electrical count of the result.
     - Fixed (0 violations in eco2-3).
   * - **J8.** The stage's proof check put back only the first moved load, which the patch did not need, so the check passed a proof that it meant to fail. The patch also moved that needless load.
     - Medium
     - The check puts every moved load back, which is the patch without its points, and the derivation drops loads that a point mends as well without.
     - ``make eco2-check-proof``.
     - Fixed. It fails with NOT-EQUIVALENT, as it must.

Release 2.3
-----------

Release 2.3 is a base respin with ECO 2 in the RTL, the spare flops on their nearest flop's branch and the hold buffers taken at their causes (Cyanite-RRE release 2.3 recovery plan). An engineer who had the requirements, the specification, the plan and the run records Spare cells and ECO 2, and who could read and time the respin's layouts, was asked for faults that a failing case shows. Rows K1 to K9 come from that reading, on layout rel23-6 unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 8 27 25 10

   * - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - **K1.** Taking the ingress data gates' clock one buffer earlier put their 1,036 registers 53 to 59 ps ahead of the mean at SS (``port_register_offset_ps ss clk_core 58.7``), where sign-off holds port registers within 5% of the period (45.5 ps at 1.1 GHz).
     - High
     - The gate takes the buffer's input at the size that brings its registers nearest a set lead at the tree stage, and the final clock report stops the flow when a port register lies beyond 5% of the flow's period from the mean.
     - The final clock report, seen to fail on rel23-6's database (``clk_core 58.7 ps``), and sign-off's clocks check at both levels.
     - Fixed in the flow. The release run's figures are in run record Release 2.3.
   * - **K2.** The metal-only stage took any net with a clock pin load as a leaf of the ungated branch, and 34 of the 47 such nets drive only clock gates, 38 to 72 ps ahead of an ungated register. The clock check called such a move the same branch.
     - High
     - A leaf must clock a register, never only gates, and the clock check also requires the spare's net to clock a register.
     - ``make meco-check-clock`` on the development change, whose register is ungated.
     - Fixed.
   * - **K3.** A moved spare clock pin had no bound on the wire it adds to a leaf, and the slack check cannot time a clock net.
     - Medium
     - The move stops the stage beyond ``MECO_CLOCK_REACH_UM`` (20 um, about 3.4 fF). The moved spare's own paths are timed through its D, SI and QN nets. The other registers on the leaf are not timed again.
     - ``make meco-check-clock-reach`` must see the stop with a reach of 0.1 um.
     - Fixed, with the limit stated.
   * - **K4.** A moved spare's chain links cross branches, and an estimate on rel23-6 put 94 of 1,272 possible moves under 0 ps of hold at FF on those links (``spare_c32_flop_0`` at -37.7 ps).
     - Medium
     - The moved spare's SI and QN nets join the touched nets of the slack table, at FF for hold. The stage places no hold buffer, so a miss there means a smaller move or a functional ECO.
     - ``make meco-slack`` on the development change.
     - Measured on the development change (run record Release 2.3). No shift-mode timing run of its own.
   * - **K5.** On rel23-6 the skew (90.9 ps, 56.9 ps over the balanced registers), the lane spreads (12.2 to 34.6 ps) and the scan class (92) missed their targets, and the SRAM class rose to 941 and the logic class to 398.
     - Medium
     - The targets are reported on the release run's final database, met or not, with their causes (run record Release 2.3 recovery).
     - The release run's clock and hold reports.
     - Open where the release run misses them.
   * - **K6.** The plan said the SRAM class gets no fix, while the tree stage moves or resizes the clock of a macro after the mean.
     - Medium
     - The plan describes what the stage does: a macro after the mean takes its clock one buffer earlier where that gains, and its leaf buffer a larger size up to 20 ps after the mean; the stage stops above 25 ps.
     - The tree stage's SRAM offsets.
     - Fixed in the text. No macro was put ahead of the mean by a set amount.
   * - **K7.** The timing ECO decides on its own extraction and read 8.7 ps where the final stage reads 7.6 ps at ``u_host_pipe.data_q[177]/D``, under the ECO's 8 ps margin.
     - Medium
     - None in this release. Sign-off's hold at FF is the bar.
     - Sign-off's slack check at both levels.
     - Open, listed in the README.
   * - **K8.** The ECO's buffer in front of each end under the margin was not followed by a setup check and did not report an end still short.
     - Low
     - The ECO writes the ends still under the margin (``eco_hold_ends_short``), and its figures after the edit give setup at SS.
     - The ECO's figures.
     - Partly fixed. It does not stop on an end still short.
   * - **K9.** The specification still gave the old spare-flop clock as the reason for ``h1_zero_tag``'s form, and said a chain crosses no extra branch.
     - Low
     - The text names release 2.2's spare flop as the reason and keeps the chain statement to unused spares.
     - None.
     - Fixed in the text.

Six-lane derivative
-------------------

The rows below come from a reading of the derivative's plan (Cyanite-RRE specification, Six-lane derivative) against the requirements, each with a failing case. The figures are those of the derivative's trial build in ``build/l6`` (synthesis, floorplan, first placement and clock tree of the RTL of commit deed293), timed again at SS with the flow's wire model and the clock report of the flow, and of the release 2.3 layout (run record Release 2.3). The four-lane tree was measured the same way on its own clock-tree database, so the two trees are compared stage for stage.

.. list-table::
   :header-rows: 1
   :widths: 30 8 27 25 10

   * - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - **L1.** The tree targets are already missed at the clock-tree stage. The derivative's tree has a ``clk_core`` skew of 51.4 ps and a lane 0 gate-group spread of 19.9 ps (lane 1 12.8 ps), against 47.2 and 13.8 ps. The same report on the four-lane tree gives 37.0 ps and 9.3 ps at this stage, and these grew to 47.2 and 13.8 ps on the extracted final layout, so the derivative can be expected near 61 ps. The tree stage's own log ends at 54.2 ps, over its ``-max_skew``. Insertion rises from 310.6 to 366.4 ps (345.0 to 396.4 ps), which adds about 3 ps of 5% OCV on every path whose clock paths part at the root.
     - High
     - Derive the derivative's skew and spread targets from its own tree, with the die and the insertion in the sum, or add a tree level that spans the three spines before the gates. Balance lane 0's gate groups as the four-lane stage does.
     - The clock report on the derivative's tree and final databases, against the targets that the plan states.
     - Partly fixed. The flow's sizing pass was the cause: it took the builder's 16.7 ps to 108.8 ps, and the derivative keeps the builder's sizes (0a14140). On release 3.0's layout (l6-7) the skew was 26.4 ps and lane 5's spread missed at 15.7 ps, with its l3 gate at ICGx1 ahead of its ungated registers. On release 3.1's layout (l6-11), built with no copies of clock network cells, the skew is 29.7 ps and the lane spreads 3.6 to 10.1 ps. Met.
   * - **L2.** The host bus halves are not 101 um. The north pins are at y = 203.04 um and the fences at y = 77.76 to 82.89 um, so the north half is at least 120 um and the south half at most 78 um. The binding path is not a data flop but ``hbus_in_side[0]`` into ``u_host_pipe.u_data_gate.u_icg``, the one gate for all 512 data flops. That gate stands at (160.9, 82.6) um in the east fence, while its flops spread over x = 28.4 to 159.9 um, so its clock arrives 186 ps before the flops' (166 ps at four lanes), and the pin to ENA takes 119 ps (73 ps). The slack at the tree stage is 40.7 ps, against 85.6 ps at the four-lane tree stage and 101.7 ps on the release layout. The path takes 361 ps of its 402 ps, not the 60 ps that the plan gives.
     - Medium
     - Give each fence its own data gate, beside the fence and under its spine's bits, with ``hbus_in_side[0]`` buffered to each. If the single gate stays, the plan states the gate's budget (402 ps less its clock lead and setup, about 174 ps for the wire) and the real half lengths.
     - The setup report of the tree stage and of sign-off at ``hbus_in_side[0]``. The derivative should come back to at least the four-lane block's 85 ps at the tree stage.
     - Plan corrected with these figures. The single data gate stays, because the RTL is the four-lane block's. On release 3.1's layout ``hbus_in_side[0]`` into the gate has +83.8 ps of setup at SS in sign-off, against +114.6 ps on the four-lane block at 1.0 GHz, since the gate's enable no longer passes an OR with the reset (+40.9 ps on release 3.0's layout). Met, and listed as a weakness.
   * - **L3.** The SRAM power in the drop argument leaves out the Liberty power. The 3 mW is an allowance on top of each macro's own draw, and the release layout's sign-off gives 58.60 mW for its ten SRAMs at 1.0 GHz, 5.86 mW each. The 14 SRAMs then draw about 82 mW, not 42 mW, and a spine 23.4 mW, not 12 mW. The 1.4% is the four-lane block's drop at the nominal bump grid, taken over without a run and not marked as an estimate. The same block reads 2.06% on VDD at the grid's worst offset at 1.0 GHz, 69% of the limit, and the plan does not carry that figure.
     - Medium
     - State the SRAM draw as Liberty plus allowance (about 82 mW). Mark the expected drop as an estimate from the four-lane runs and give the worst-offset figure beside the nominal one. The block's power density holds near 2 W/mm2 (about 102 mW over 49,470 um2, against 74.8 mW over 37,646 um2).
     - The project's own drop run at the worst grid offset and sign-off's drop check, both on the derivative's final layout with the six-lane workload.
     - Plan corrected. Sign-off read 1.81% at the bump grid on the release layout, and the own run 1.93% (VDD) and 1.99% (VSS) at the grid's worst offsets, against 3%.
   * - **L4.** The derivative's placed layout fails the spare reach check. A core register lies 31.7 um from its nearest core cluster, against 30 um. The 22.5 um rule that the plan gives as the fix has no run, because the placed layout was built before it. On the plan's own figure it leaves 1.5 um (22.5 um plus the 6 um that timed placement moved the egress registers, against 30 um). The clusters are also sparser, since the 66 core clusters share 33,514 um2 of standard-cell room, 508 um2 each, against 390 um2 at four lanes.
     - Medium
     - Run the spare planner with the 22.5 um rule and place again. If the reach still falls within 2 um of the limit, set the core cluster count so that each cluster covers about the four-lane block's 390 um2 (86 clusters).
     - ``make spare-distances`` on the derivative's timed placement, in CI.
     - Fixed in 3807d8a. Every register lies within 27.6 um of a cluster and within 28.4 um of a spare of each type on the derivative's placement, and ``make spare-distances`` runs on every placement of the derivative in ``make signoff``. CI does not place the derivative, so CI does not run it there.
   * - **L5.** The regions and the long wires that the plan names are not those of the placement. The tracker is placed in the east region (centre at x = 187.5 um), not in the west. Lane 5's ``push_ready`` register is at (99.5, 54.0) um in the middle spine's gap, and finalizer skid 0 is centred at x = 45.6 um. At the tree stage the named crossings have 127.0 ps (ingress to lane 5) and 528.4 ps (lane 0 to the finalizer). The tightest crossings between units are elsewhere: ingress to the tracker's ``h1_limit`` (89.2 ps, a 17-bit ripple add), the tracker to egress's ``order_count`` (95.8 ps) and egress's window over about 250 um of wire to lane 5's ``push_ready`` (123.4 ps), none of them in the plan.
     - Low
     - Describe the regions as what they are (widths for the macro spines, not fences for the units), and list the measured crossings in place of the estimated 150 and 170 um wires.
     - The path report of the placement and the tree stage, by unit pair.
     - Plan corrected: the regions are widths for the spines, and the measured crossings are listed.
   * - **L6.** Several figures of the plan do not match their run or have none. It gives 57,732 cells, where the trial synthesis reports 57,301 and the locked limits' note 58,477. The 120,000-cell limit covers twice each of them. The cited run record Six-lane trial synthesis and floorplan is not in runs/. The trial synthesis was run at 909 ps, while the derivative builds at 1000 ps. The ``beat_cycles`` of 3.079, on which the locked goal of 3.11 rests with 1% margin, comes from simulation of commit 109a834, and five changes to the RTL and the testbench have landed since. The egress room is 113.52 um in the floorplan (44.160 to 157.680 um), not 111.4 um, and the four-lane core chains hold 926 or 927 flops, not about 950.
     - Low
     - Correct the figures, write the run record that they come from, synthesize the derivative at 1000 ps, and measure ``beat_cycles`` at six lanes on the current RTL.
     - The six-lane workload run (``bench_beat_cycles`` of the derivative's sign-off level) and the run record.
     - Corrected: 57,301 cells at 1000 ps, run record Six-lane trial synthesis and floorplan, and ``bench_beat_cycles`` of 3.079 from the derivative's sign-off bench on the current RTL, within the locked 3.11.

These claims of the plan hold under the same figures. The outline arithmetic is right: 10,867.5 um2 of cells and 14,044.8 um2 of macros over a 239.328 x 198.720 um core give 52.38%, the die is 1.200 : 1, and the core height is 84.24 um plus 53 rows. The region widths match the spine positions. The north and south edges have room for the host bits (93 M5 and 91 to 93 M7 tracks a spine at every seventh and every fifth track, for 181 or 182 bits). The west edge holds 554 pins in 203 um, and the 515 egress pins have 0.22 um each between the staging macros, against the 0.17 um that the four-lane block routes. The host pipe's flop paths themselves keep their budgets, with at least 225 ps into the flops at placement and 149 ps to the south pins at the tree stage. No crossing of the plan's long wires is wire-limited within 100 ps at placement. The core chains hold 1,123 or 1,124 flops, which shift in 11.2 us at 100 MHz, and ``scan_en`` reaches its 18,736 enables within 898 ps at SS, inside the protocol's 2 ns. SLVT is 4.2% of the cells at placement. The IR drop and the routed timing were not run.
