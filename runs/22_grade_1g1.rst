The 1.1 GHz grade
=================

Release 2.0 signs one layout at two grades of the core clock, the specification's 1.0 GHz and 1.1 GHz (909 ps). The RTL is release 1.3's, with ECO 1's gate on ``out_data`` and ``out_last`` now in ``rre_egress``, and the flow builds every stage at 909 ps from synthesis on. This record covers the runs that decided how the grade was closed: where the paths stood at placement and after the clock tree, a trial on the clock tree's leaves, and the pins. The release run itself is in the run record Release 2.0.

Paths at placement and after the clock tree
-------------------------------------------

grade-1 is the folded RTL through the release 1.2 flow with the core clock at 909 ps (452c5ae). Synthesis estimated a miss of 57 ps, with its latest path from the core reset synchronizer through ``out_valid`` to the 513 new gates. Placement buffers that net, and the placed design met 909 ps with +45.8 ps at SS, with scan flops, clock gates, OCV and uncertainty in. No endpoint failed at placement or after the clock tree, so ``make path-classes`` classed every endpoint within a tenth of the period (90 ps) instead:

=======================================  ================  ============  ==========  ==========  ===========
Class (units, cause)                     Placed endpoints  Placed worst  Tree        Tree worst  Tree median
                                                           (ps)          endpoints   (ps)        skew (ps)
=======================================  ================  ============  ==========  ==========  ===========
Lanes, logic depth                       55                +59.6         25          +38.9       12.6
Lanes, drive                             15                +65.7         20          +41.7       8.6
Lanes, clock skew                        0                 \-            290         +16.0       32.4
Finalizer pipes, logic depth             35                +45.8         6           +33.1       11.5
Finalizer pipes, drive                   2                 +63.2         17          +28.8       7.7
Finalizer pipes, clock skew              0                 \-            44          +28.0       28.2
Tracker and egress, logic depth          4                 +47.0         35          +24.2       0.0
Tracker and egress, drive                5                 +57.1         0           \-          \-
Tracker and egress, clock skew           0                 \-            73          +57.9       42.7
Ingress and host pipe, logic depth       0                 \-            3           +39.5       0.0
=======================================  ================  ============  ==========  ==========  ===========

The cause is clock skew where the capture clock comes at least 20 ps before the launch clock after the reconvergence credit, wire where wires take a quarter of the data delay (no path), drive where stages with over 60 ps of slew or a fanout over 16 take 30% of the cell delay, and logic depth otherwise. The placed report times ideal clocks, so no path there is skewed.

At placement the clocks are ideal, and logic depth sets every path near the limit: the finalizer's add of the compressed sum (786.9 ps of cells over 24 stages, +45.8 ps) and the tracker's order limit into egress (+47.0 ps). The lanes' l1 to l2 slice paths, release 1.2's worst, come next at +59.6 ps. Placed slack was 5.0% of the period and positive, so no path was taken to the RTL, and the pipeline, stage tables and latency figures of the specification stand.

After the clock tree the worst path (+16.0 ps) ran in lane 2 from ``l2_forward`` to ``l3_bin1[51]``, through the forward mux and the 52-bit bin add (803.8 ps of data):

.. code-block:: text

    53   33.4   50.3   60.8  344.1 ^ clkbuf_leaf_3__016225_/Y (BUFx10_ASAP7_75t_L)
                50.3    0.9  344.9 ^ gen_lane[2].u_lane.l2_forward$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    ...
                           1148.7   data arrival time
    32   16.2   38.0   38.2 1203.7 ^ clkbuf_leaf_2__016221_/Y (BUFx6f_ASAP7_75t_L)
                38.0    0.3 1204.0 ^ gen_lane[2].u_lane.l3_bin1[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                       16.5 1190.5   clock reconvergence pessimism
                             16.0   slack (MET)

The l2 group's register is clocked 49.9 ps after the l3 group's, 33.4 ps of it left after the reconvergence credit. Of the 49.9 ps, 16.9 lie between the two gates' outputs and 33.0 below them, 22.6 of those in the leaves: the l2 leaf drives 53 registers and the l3 leaf 32, each sized only to meet the slew aim. Clock skew of this kind is the largest class after the tree, with 290 of the lanes' 335 near endpoints at 20 ps or more.

The gated leaves
----------------

grade-2 adds a pass to the clock tree stage that sizes each leaf buffer under a core gate, among the sizes that keep the 55 ps slew aim, so that its registers arrive nearest to the mean of its gate's group. It ran before the gate sizing, twice, from grade-1's placement.

================================================  =======================  ========================
Figure                                            grade-1                  grade-2
================================================  =======================  ========================
Leaves resized                                    \-                       117
Setup at SS after the tree (ps)                   +16.0                    +23.1
Endpoints within 90 ps after the tree             513                      362
Lane endpoints with 20 ps of skew or more         290                      229
Median skew of the lane endpoints within 90 ps    31.7                     32.3
Lane gate-group spreads at SS, final (ps)         20.5, 13.6, 16.7, 7.0    18.2, 13.4, 16.2, 10.7
Setup at SS, routed and finished (ps)             +31.3, +31.2             +30.9, +30.8
Repair cells after the tree and after routing     2,488, 94                2,660, 179
Placed cells, final                               56,652                   57,204
================================================  =======================  ========================

The leaves came closer to their groups, and the worst path after the tree gained 7.1 ps, but the typical skew of a lane path did not move: it lies between the gate groups, not between the leaves of one group. The repair on extracted wires brings both layouts to its 30 ps aim, and grade-2 needed 552 cells more for it, most of them hold buffers behind the resized leaves. We did not take it. grade-3 aimed each leaf at its unit's ungated registers, which would also close the gap between groups, and was stopped inside the clock tree stage when the pins below changed the floorplan. It was not run again.

The pins
--------

The floorplan places the two macro spines by the logic area on each side, and the host bus pins and the M9 straps follow the spines. With the new netlist the spines moved 0.38 and 0.27 um, and the pin placer put 1,129 pins elsewhere than release 1.2: ``in_data`` up to 58.1 um away, ``out_data`` up to 41.9 um, the host bus up to 0.79 um, and the straps up to 0.38 um. Nothing in the reports called for a move, so grade-4 keeps release 1.2's spines and places every signal pin from a table written from release 1.2's placed DEF (``flow/pin_table.py``). Its placed DEF holds release 1.2's pins, shape for shape, and ``make views`` writes an abstract that is byte for byte release 1.2's LEF (sha256 ff1e3147cd2c). The bump feed points of sign-off are those of release 1.2 again.

grade-4 reads +46.3 ps placed, +18.9 ps after the tree, +32.2 ps routed and +31.8 ps finished at SS, with +4.3 ps of hold at FF on the host bus at the flow's timing. The sign-off command passed on it at 1.1 GHz with +40.0 ps of setup, but with only +3.9 ps of hold at FF:

.. code-block:: text

   Startpoint: hbus_in_data[108] (input port clocked by clk_host)
   Endpoint: u_host_pipe.data_q[108]$_DFF_P_
      0.1260 ^ u_host_pipe.data_q[489]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.1260 v input external delay
      0.1651 v u_host_pipe.data_q[108]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
      0.1470 ^ u_host_pipe.data_q[108]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
      0.0039   slack (MET)

The input delay counts from a host register near the mean arrival, and the capturing register sits 21 ps later on another leaf of the host tree, so a port path with only its port buffer is left with what the repair after routing aims at, 3 ps. That is too thin for a chip whose own extraction of the port nets will differ. grade-5 adds the routed database's ECO with a hold margin of 8 ps, one hold uncertainty: it added 590 buffers and routed 1,194 nets again, and the flow's hold at FF rose from +4.3 to +10.3 ps with setup unchanged. grade-5 is the release 2.0 flow, and its results are in the run record Release 2.0.

The path half at 1.0 GHz
------------------------

On grade-5 the layer RC check passes at 1.1 GHz but its path half fails at 1.0 GHz. There every core path has 91 ps more, so the 200 worst endpoints are the host bus outputs, whose clock is 909 ps at both grades, and 9 of 257 endpoints differ by more than 15 ps, up to +32.3 ps on ``hbus_out_data[228]``:

.. code-block:: text

   endpoint            diff_ps  net       driver                              estimate_ff  extracted_ff  share_ps
   hbus_out_data[228]  32.29    _000261_  u_host_pipe.data_q[228]$_DFF_P_/QN  6.05         9.53          +25.22

The host pipe's SDFHx1 flops drive about 40 um of the bus bundles over the macros from their QN, and a wire there has neighbours on both sides. Three trials followed, each from grade-5's placement:

* grade-6 timed the 1,633 nets from the host pipe's flops to the ``hbus_out`` ports on the parasitics of global routing's trial route, as the clock nets are. Nothing else changed, and the final DEF came out the same as grade-5's. The path half at 1.0 GHz got worse, 19 endpoints beyond 15 ps (-20.9 to +23.1 ps), because the trial route lays those wires differently from the final route (12.94 against 8.71 fF on one net).
* grade-7 applied the weak-driver rule of global routing to the extracted wires in the routed ECO. It resized or buffered 154 drivers and routed 1,743 nets again, with setup +32.1 ps and hold unchanged at the flow's timing. The check judges the routed database ahead of the ECO, so its figures did not move.

* grade-8 judged the host pipe's drivers by the weak-driver rule within 135 ps of failing setup, instead of 100 ps, so as to take in the estimate's error on those paths. The SDFHx1's drive resistance of 14.2 kohm times the 6 fF of estimated wire is far over the rule's 29 ps, but at global routing only 2 more drivers were resized than in grade-5: the host outputs' estimated slack lies above even that window. It was stopped after global routing.

None was taken, and the path half at 1.0 GHz stays open. The drivers would have to be judged on the bundles' real capacitance before routing, which the flow's estimate does not give.

Sign-off on grade-1
-------------------

The sign-off command ran once on grade-1 at 1.1 GHz, before the record had a row for that level:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 235 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL cyanite_rre_1g1 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

It read +36.5 ps of setup at SS, +7.6 ps of hold at FF, 78.44 mW and 1.52% of drop. The own scan, Vt, outline and drop checks passed on it (2.16% on VDD and 1.96% on VSS at the worst offset), and the own layer RC check was stopped when the floorplan changed. The 1.0 GHz level's run on grade-1 was stopped too, since grade-4 replaced the layout.

Not run
-------

grade-2 and grade-3 were not signed off. The hold buffers of grade-1 and grade-2 were counted by the flow's repair figures, not by ``make hold-report``.
