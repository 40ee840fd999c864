Clock network
=============

Release 1.1 built its clock trees with four large buffers and no sizing afterwards. Every gated sub-tree started with the root buffer, so an ICGx1 drove a BUFx24 over a few um, and that BUFx24 drove the sub-tree's first net of 8 to 9 fF. The lanes' clock-gate groups arrived 10.2 to 18.2 ps apart at SS. This record covers the power of the network, the sizing of the built tree and of its gates, and what the changes did to setup and hold.

Power by group
--------------

``make power-groups`` (``flow/power_groups.tcl``) reads the workload activity that the own IR check simulates on the final netlist, with the typical extraction, and reports power at TT by the timer's groups. The clock group holds every cell that drives a clock net (tree buffers, clock gates and the port buffers of the clocks) with the switching power of those nets, register clock pins included. The registers' own clock-pin power stays in the sequential group. All figures are in mW.

=================  ==========  ======  ======  ========  ======
Layout             Clock       Reg.    Comb.   Macros    Total
=================  ==========  ======  ======  ========  ======
release 1.0        2.852       6.583   6.937   28.426    44.80
release 1.1        2.825       6.507   7.247   28.448    45.03
layout-20          2.479       6.519   7.250   28.449    44.70
layout-21          2.517       6.542   7.268   28.448    44.77
layout-22          2.516       6.543   6.762   28.450    44.27
=================  ==========  ======  ======  ========  ======

In release 1.1 the tree's leaf buffers took 1.68 mW (1.11 of it switching their nets), the branch buffers 1.03 mW and the 177 clock gates 0.12 mW. Of the branch power 0.39 mW went to the 121 BUFx24 roots behind the gates.

Sizing the tree
---------------

Once the tree is built, the clock tree stage sizes each buffer and gate of the core tree to its load. From the leaves up, and twice, since a smaller cell hands a slower edge to the cells below it, each cell takes the smallest of BUFx4 to BUFx24 (or ICGx1 to ICGx5) that keeps the slew on its net within the tree's 55 ps aim at SS. The tree is then evened out once more without looking at the data paths. Finally each gate takes the size, among those that keep its slew, that brings its registers nearest to its unit's ungated registers at SS. That is the gate sizing of layout-17 again, now in both directions and on the sized tree.

On layout-20 the sizing took the clock network from 2.83 to 2.48 mW (leaves 1.68 to 1.53, branches 1.03 to 0.82), and the lanes' gate groups to 3.2 to 8.7 ps at SS. But the sign-off command's slack check read +30.9 ps setup, against +56.4 for release 1.1, on the host bus:

.. code-block:: text

   Startpoint: hbus_in_side[0] (input port clocked by clk_host)
   Endpoint: u_host_pipe.u_data_gate.u_icg (rising clock gating-check end-point clocked by clk_host)
      0.1492 ^ clkbuf_0__016248_/Y (BUFx4_ASAP7_75t_L)
      0.2048 ^ clkbuf_2_0__f__016248_/Y (BUFx8_ASAP7_75t_L)
      0.2645 ^ clkbuf_leaf_6__016248_/Y (BUFx8_ASAP7_75t_L)
      0.2667 ^ u_host_pipe.data_q[140]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.4800    0.7467 ^ input external delay
      ...
      0.0309   slack (MET)

The host bus's input delays count from the arrival at its registers, which sit behind the host clock gate, while the gate itself is clocked near the root. Every ps that the sizing added below the gate came off this path. The host tree (546 registers) now keeps the builder's sizes, and layout-21 read +45.4 ps at sign-off.

Removing the gates' root buffers, so that a larger gate drives the sub-tree itself, was tried at the clock tree stage. Only 32 of the 119 gates could keep their slew at ICGx5 without the buffer, and with one stage less in those sub-trees the lanes' groups spread to 8.4 to 15.4 ps after the tree, against 2.6 to 9.1 ps with the roots kept. The clock power at SS with default activity was 3% lower (5.35 against 5.51 mW). It was not taken, and the gates are sized to drive their sub-tree's root buffer.

Figures
-------

Clock figures of the final layouts, at SS unless marked:

=====================================  ============  ============  ============  ============
Figure                                 release 1.0   release 1.1   layout-21     layout-22
=====================================  ============  ============  ============  ============
Core insertion (ps)                    258.3         316.4         306.8         306.9
Core skew (ps)                         25.2          29.8          35.8          35.0
Core insertion at TT (ps)              195.7         239.8         231.8         231.8
Lane gate-group spreads (ps)           8.5 to 12.9   10.2 to 18.2  3.1 to 9.0    3.2 to 10.2
Clock network power at TT (mW)         2.852         2.825         2.517         2.516
Setup at sign-off (ps)                 +31.1         +56.4         +45.4         +48.7
Hold at sign-off (ps, FF)              +5.6          +6.3          +6.9          +7.1
Hold buffers                           \-            5,544         5,631         4,059
=====================================  ============  ============  ============  ============

The release 1.0 spreads are those measured for the release 1.1 record. Layout-22 adds the hold list with delay cells (run record Hold list with delay cells) to layout-21.

The network is 11% below release 1.1, not the 20% aimed at. What is left is mostly switching: the leaf nets with their register pins take 1.10 mW whatever drives them, and the sizing has taken the internal power from 1.09 to 0.83 mW. The skew of the sized tree is 5 ps larger than that of release 1.1. We think that cells which just meet the slew aim turn differences in load into larger differences in delay, but that was not measured.

Hold buffers between registers
------------------------------

The gate sizing of layout-17 cut the hold buffers reaching registers from 1,176 to 218 (4,083 in all). On layout-22 the register class holds 996. Most of these sit on paths from ports through logic, which the class counts by what they reach: on release 1.1, 984 of the 1,176 were on port paths and 192 on paths between registers (run record Hold list with delay cells). Of the hold buffers whose fan-in starts at a single register, most feed registers of the same lane's l3 gate group from that group, so the skew inside one gated sub-tree matters there as much as the spread between groups. That was counted on release 1.1 and layout-20 by the start and end groups of each such buffer, not on layout-22.

Not run
-------

The power figures rest on the SRAMs' typical-only Liberty and are estimates. The gate-root trial stopped at the clock tree stage, so its effect on routing, sign-off and power at TT is unknown.
