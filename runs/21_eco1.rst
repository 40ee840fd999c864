ECO 1
=====

ECO 1 gates ``out_data`` and ``out_last`` with ``out_valid`` after the port registers, so that both read 0 at every ``clk_core`` edge without a beat (Cyanite-RRE interface, Outputs between beats). It is the first functional change taken as an ECO on a signed-off database. Release 1.2's RTL, testbench, constraints and flow stay as they are. The RTL and test changes are the patches in ``eco/``, and the layout change is a set of stages on release 1.2's final database (Cyanite-RRE ECO 1 plan). The ECO level is signed off with its own configuration, ``cyanite_rre_eco1``.

The patch
---------

The patched RTL was synthesized with the release script (46,497 cells against 46,378). Synthesis restructures logic far from the change, so its netlist cannot be compared with the release's cell by cell. The derive step therefore simulated both netlists on the same 4,096 random values of every register, macro output and input, with ``scan_en`` held low and the scan outputs left out. Of 32,897 points, exactly the 513 outputs ``out_data[511:0]`` and ``out_last`` changed, and no register or macro input.

The logic behind those points was copied from the new netlist down to nets whose values some start net already carries. The copy reads the port registers' own outputs and the two registers behind ``out_valid`` (``port_valid`` and the core reset synchronizer's ``reset_n``), and nothing on the ``out_valid`` pin's own path. Buffers were not copied. The patch is:

==========================================================  =======
Cells                                                       Count
==========================================================  =======
NOR2x1p5 and NOR2x2, from a port register's QN              435
AND2x2 and AND3x2, from a port register's true output       78
INVx6, NAND2x1, OR2x2, OR2x6 for the complement of          7
``out_valid``
Repair buffers on the patch's nets                          16
Inverters swept (QN to the port buffer, now dead)           432
==========================================================  =======

Each gate drives the input of the port buffer that the layout had put in front of its pin. The 432 inverters that fed those buffers from a register's QN had no load left and were swept. Fill was taken out (93,460 cells), the 520 new cells were started at the mean of the pins they connect to and legalized with every start cell locked, and the repair ran with every other net and every start cell held by dont_touch. It added 16 buffers on 4 of the patch's nets. The 1,053 nets whose pins changed lost their wires and were routed again incrementally, with 0 router DRC markers. The whole edit stage takes about 15 seconds, the ECO from synthesis to GDS about 90.

The release's timing ECO step found nothing to mend, and the release's finishing step laid the fill again. In the rows without a new cell the fill came out as before, so the frozen check reports only the 432 swept inverters.

.. image:: ../doc/eco1_patch.png

The picture (``make eco1-picture``) shows the added cells in yellow and the removed inverters in blue. All but a few sit in the band between the port registers and the east edge. The rest are the complement of ``out_valid`` and its buffers, near the two registers that feed it.

Runs
----

eco1-1 derived the patch with the nearest net of equal value. For some gates that was a net at the end of a path through the tracker: the worst path ran from a tracker header register through seven cells to an AND2x6 whose output carries the same values as a net of the new logic, and from there through the new NAND2 and NOR2 to ``out_data[417]``. The output ports then missed setup by 52.5 ps at SS at the flow's timing, 421 ends, and the release's timing ECO step could not mend them (-53.0 ps after it). We changed the derive step to take the shallowest start net of a value first and, only then, the nearest, and never a net that feeds an unchanged output's port buffer. eco1-2 is that flow, and it reads +30.5 ps at the flow's timing, the same worst path as release 1.2 (lane 1, l2 slice register). The ECO's final DEF (sha256 ad5cc2f6a267) came out the same when its stages were run again.

Sign-off
--------

``signoff run signoff/cyanite_rre_eco1.toml --record`` on eco1-2 gave SIGNOFF PASS and wrote the ECO level's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  clocks       16 of 16 items passed
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_beat_cycles=3.993 synth_cells=46497 die_area_um2=37646 core_area_um2=35981
            cell_area_um2=9863.4 wire_length_um=5.9475e+05 power_mw=74.288 period_ns=1
            setup_slack_ns=0.036806 hold_slack_ns=0.008991
   SIGNOFF PASS cyanite_rre_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check read 0 changes to ports, pins, pin order, outline, clock tree and M8, V8 and M9, and 432 placement changes, all of them the listed swept inverters. Its figures are the ECO's goals:

=================  =========  =======  ===================================================================
Figure             Measured   Goal     Reason of the goal
=================  =========  =======  ===================================================================
cells_added        536        546      513 gates, 7 cells of the complement, a buffer for 20 new loads
cells_removed      432        432      the swept inverters only
cells_resized      0          0        start cells held by dont_touch through the repair
cells_moved        0          0        start cells locked through legalization
nets_rerouted      1,487      1,580    the 1,053 nets whose pins changed, and half again for neighbours
=================  =========  =======  ===================================================================

The router moved 434 nets beyond those whose pins changed. The worst output path at SS is now ``u_reset_sync_core.reset_n`` to ``out_data[417]`` with +137.4 ps against the 400 ps output delay, where release 1.2's worst output path was ``hbus_out_data[69]`` with +147.3 ps. The equiv check proved all 1,059 outputs and 15,239 registers of the final netlist equal to the ECO's synthesized netlist, and CI proves that netlist equal to the patched RTL (``make eco1-equiv``).

Own checks on the ECO database (``make eco1-own-checks``):

.. code-block:: text

   SCAN PASS: 18 chains
   VT MIX PASS: SLVT 2.42% of the standard cells, limit 28%
   OUTLINE PASS: die 37645.8 um2, aspect 1.200, utilization 55.11%
   IR DROP PASS: both rails within 3% at every offset of the bump grid
   XCHECK PASS
   own checks: 5 passed, failed: none

The IR run simulated the patched bench's workload on the ECO's routed netlist and read 2.06% on VDD and 1.89% on VSS at the worst offset. The layer RC check and the stage margins were not run on the ECO database. Both judge the estimates of the placement, clock tree and routing stages against the final extraction, and the ECO runs none of those stages again, so on its database they would only read release 1.2's stages. Release 1.2's results for both stand for the layout that the ECO starts from.

Endpoint slack
--------------

``make eco1-slack`` times both finished databases with the flow's own timing (extracted parasitics, SS for setup, FF for hold) and compares every endpoint:

.. code-block:: text

   untouched setup: 32171 endpoints, 6856 moved, worst change -101.1 ps at u_egress.spare_valid$_SDFF_PP0_/SI
   untouched setup without scan inputs: worst change -83.1 ps at out_valid (now +146.7 ps)
   changed setup: 513 endpoints, worst +97.6 ps at out_data[417] (was +383.1 ps); start worst +326.7 ps
   untouched hold: 32169 endpoints, 5957 moved, worst change -15.0 ps at u_egress.port_data[213]$_DFF_P_/SI
   untouched hold without scan inputs: worst change -3.2 ps at u_egress.port_data[226]$_DFF_P_/D (now +34.8 ps)
   changed hold: 513 endpoints, worst +32.4 ps at out_data[260] (was +32.5 ps), best +94.5 ps

The changed outputs keep at least 97.6 ps of setup and 32.4 ps of hold against their budgets. ``out_valid`` lost 83.1 ps, because the gates load the two registers behind it, but it keeps 146.7 ps. The scan inputs that moved most are those of the port registers' chain, whose QN nets lost the inverter and now run to the new gates. Every scan input still has at least 193.6 ps of setup at SS in this timing (``spare_valid``'s 733.0 ps). The worst path of the block did not move.

Before and after
----------------

Figures of release 1.2 from its release run, and of ECO 1 from the sign-off run above, ``make power-groups`` (TT, workload) and ``make hold-report`` on each database.

===============================  ===============  ===============
Figure                           Release 1.2      ECO 1
===============================  ===============  ===============
Setup at SS, sign-off (ps)       +36.8            +36.8
Hold at FF, sign-off (ps)        +9.0             +9.0
Worst output setup at SS (ps)    +147.3           +137.4
Power, sign-off (mW)             74.16            74.29
Power of own groups at TT (mW)   44.15            44.28
Clock network at TT (mW)         2.546            2.547
IR drop, sign-off                1.41%            1.41%
IR drop, own worst offset        2.04%, 1.89%     2.06%, 1.89%
DRC, router and sign-off         0, 0             0, 0
LVS                              pass             pass
Synthesized cells                46,378           46,497
Placed cells                     57,047           57,151
Cell area (um2)                  9,819.6          9,863.4
Utilization                      54.99%           55.11%
Wire length (um)                 589,391          594,753
Hold buffers (um2)               4,000 (285.0)    4,000 (285.0)
===============================  ===============  ===============

The hold buffers are the same 4,000 in the same classes, because the gates only add delay on the output paths. The power of the ECO rises by 0.13 mW, most of it the switching of the new gates and of the registers that feed them.

Release run
-----------

Release 1.3 was ``make signoff`` in a clean checkout of 066c7ff with an empty build folder and HOME, so the sign-off command compared the lock and the recorded figures at both levels. It took 60 minutes. It rebuilt the release 1.2 layout (final DEF sha256 776adceaa1e4, checked in full before the ECO started) with SIGNOFF PASS for ``cyanite_rre`` and 7 of 7 own checks, then ran ECO 1 on it to the same final DEF as eco1-2 (sha256 ad5cc2f6a267):

.. code-block:: text

   eco1: start layout build/final/cyanite_rre.def is release 1.2's (sha256 776adceaa1e4...)
   PASS  frozen       10 of 10 items passed, 164 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cyanite_rre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: 5 passed, failed: none

Its endpoint slack comparison gave the lines above again. ``make views views-check`` in the same checkout built and read back release 1.3's views (every model within 0.682 ps of its in-context timing, the LEF byte for byte release 1.2's), and ``make place`` at ``v1.2`` in another clean clone gave release 1.2's placed DEF again (sha256 767f578c5b15). The worst path of each mode, corner and check of the ECO level's sign-off is in ``runs/release_1_3_paths.txt``.

Not run or not covered
----------------------

- The rule is checked by the bench at every edge in RTL simulation and by sign-off's gate-level runs of the bench. A fall of ``rst_core_n`` inside an edge's setup and hold window is not simulated (design review E8).
- No test judges the outputs in scan shift, where the rule does not apply.
- Only five mutants of the gate are run (``out_last``, data bits 0, 7 and 511, and the gate on ``port_valid``). The other 509 data bits rest on a probe of the release RTL, in which every data bit was 1 at some edge without a beat in each bench run.
- The layer RC check and the stage margins were not run on the ECO database, for the reason given above.
