Spare cells
===========

Release 2.1 puts spare cells into the base layers, so that a fix found after tape-out can be made in metal and vias alone. The plan, its mix and its reasons are in Cyanite-RRE specification, Spare cells. This record gives the layouts that carried it out, rel21 (commit f9da533) and rel21b (commit 10cc40f), whose flow the release run repeated (run record Release 2.1), and the figures against release 2.0.

The clusters
------------

After the first placement the cell area was clustered into 64 groups, and three more clusters were added for registers beyond reach, 67 core clusters of 25 cells in all. Each host fence got a host cluster south and north of it. That is 1,719 cells and 212.9 um2, 2.1% of the final standard-cell area. ``make spare-distances`` on the placed rel21b layout (Manhattan, cell centre to cell centre):

==========================================  =========  ==============
Distance                                    Maximum    95th percentile
==========================================  =========  ==============
Core register to the nearest core cluster   23.7 um    15.3 um
Host register to the nearest host cluster   21.1 um    19.2 um
Register to the nearest spare flop          23.5 um    15.1 um
Register to the nearest spare of a type     25.3 um    15.7 um
Logic cell to the nearest spare of a type   26.2 um    15.9 um
Reset synchronizer flop to a cluster        18.3 um    (reported apart)
==========================================  =========  ==============

The check was seen to fail with a limit of 20 um (a register 26.6 um from its cluster on rel21). Every stage wrote its spare list and found 1,719 spares, none removed, resized or moved. That check was seen to fail once, on the placed database with one spare resized by hand (``spare check: ... resized spare_c10_nand2_0``). With the spares dont_touch the resize itself is refused.

rel21 and rel21b
----------------

rel21 was the first layout with spares. A review of it (design review H1 to H10) and its own checks found three faults in the base layout:

- the spare cells had no supply connections, since they were added after the floorplan's global connection (the floorplan check found 3,438 pins off VDD and VSS, while LVS at sign-off passed on the final layout, whose finishing connects them again);
- every core spare flop sat in scan chain 7, since all ungated flops form one group, which made it 4,650 um long and left 12 spare QN nets with over 30 um of scan wire;
- its sign-off at 1.1 GHz passed every check but ``record``, since the cell area was 2.5% above release 2.0's.

rel21b connects the spares' supplies when they are placed, puts each spare flop into the scan group of its nearest flop (chain 7 is 3,635 um), and leaves spares out of the floorplan check's gate runs. Its final DEF (sha256 169da712cb75) is the one that the release run made again.

Against release 2.0
-------------------

=============================================  ========================  ========================
Figure                                         Release 2.0               Release 2.1
=============================================  ========================  ========================
Cells placed, cell area                        57,620, 9,926.9 um2       60,183, 10,203.2 um2
Utilization                                    55.29%                    56.06%
SLVT share                                     3.92%                     3.26%
Setup at SS, sign-off, 1.0 GHz                 +87.0 ps                  +104.6 ps
Setup at SS, sign-off, 1.1 GHz                 +41.4 ps                  +41.9 ps
Hold at FF, sign-off                           +5.8 ps                   +10.6 ps
Core clock insertion and skew at SS (flow)     306.4 ps, 33.5 ps         360.0 ps, 46.8 ps
Hold buffers                                   3,586 (243.7 um2)         4,421 (304.2 um2)
Clock network power, workload, 1.0 GHz         2.581 mW                  2.832 mW
Spare cells' own power, workload, 1.0 GHz      \-                        0.182 mW (flops 0.181)
Block power, sign-off, 1.0 and 1.1 GHz         74.84, 78.87 mW           75.23, 79.29 mW
Static drop, sign-off, 1.0 and 1.1 GHz         1.42%, 1.48%              1.42%, 1.48%
Own drop at the worst offset, VDD, 1.1 GHz     2.16%                     2.16%
Layer RC per layer, worst                      M2 -4.2%                  M2 -4.2%
Layer RC path half, 1.0 GHz                    -13.3 to +5.2 ps          -13.0 to +8.2 ps
Layer RC path half, 1.1 GHz                    -13.3 to +5.1 ps          -13.0 to +13.2 ps
Stage margins, 1.0 GHz (place, tree, route)    43.1, -5.4, 0.3 ps        24.9, -19.7, -14.5 ps
Stage margins, 1.1 GHz                         4.9, -22.5, -4.9 ps       10.8, -17.8, -4.3 ps
=============================================  ========================  ========================

The hold buffers by class are port 1,671, SRAM 632, register 1,663, scan 451 and logic 4 (release 2.0: 1,967, 736, 783, 91, 9). The spare flops cost clock power in two places: their own clock pins (0.18 mW of their 0.18 mW at TT on the workload) and the larger tree, whose network rose by 0.25 mW. About 0.43 mW in all, 0.6% of the block.

What it traded
--------------

- The spare flops hang on the core clock's ungated root all over the core, so the tree builder reaches every cluster from the root. Core insertion rose by 54 ps and skew by 13 ps, and the register hold buffers doubled (783 to 1,663). Sign-off still gains at both grades. Hanging each spare flop on the input net of its nearest clock gate after the tree would keep it off the root, at the gate's earlier latency, and was not run.
- Each chain now passes through its spares, and each spare flop inside a clock gate's run costs the chain two crossings between tree branches, which hold buffers mend (scan class 91 to 451).
- The 1.1 GHz path half reads +13.2 ps at ``gen_lane[3].u_lane.l3_bin1[50]``, 1.8 ps inside the limit.
- The chain lengths changed (926 or 927 core, 276 host), which flips the inversion of some chains for the tester.
