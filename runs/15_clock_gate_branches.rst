Clock-gate branches
===================

The worst setup path of release 1.0 ran from ``gen_lane[3].u_lane.l2_read_bin2[35]`` to ``gen_lane[3].u_lane.l3_bin2[51]``, between the l2 and l3 clock gates of one lane. Its launch clock arrived at 289.4 ps and its capture clock at 236.6 ps, 52.8 ps apart. Those arrivals carry the 5% derate, late for the launch and early for the capture, and taken midway between early and late the two registers were clocked 26.5 ps apart. The gates were reached at almost the same time (146.8 and 148.3 ps), so the nominal gap lay behind them: 6.4 ps in the gates themselves, which drove 2.4 and 1.8 fF, and 21.8 ps in the gated sub-trees, whose last buffers drove 22.2 fF (32 registers) and 16.1 fF (34 registers). The other 26.3 ps came from the derate, of which the reconvergence credit gave back 10.2 ps for the first two levels of the tree, which both paths share.

The project's clock report (``flow/clock_report.tcl``, in every clock tree and final stage) now groups the registers of each clock by the gate that their clock pin reaches through the tree, with a unit's ungated registers as a group of their own, and reports the spread of mean arrival between the groups of each unit (a lane, or a unit of the first level). On release 1.0 at SS on extracted wires the groups of a lane were 8.5 to 12.9 ps apart and those of the egress 15.4 ps. So the mean of a group moves less than its registers do. The 26.5 ps of the worst path came from two registers near the ends of their groups, and from the derate.

What the tree builder supports
------------------------------

The layout tool's tree builder always balances the branches behind gates against the rest of the tree, and counts the time behind a gate unless told not to. The skew that it is allowed (40 ps in ``flow/cts.tcl``) it may spend on purpose on data paths. Two changes were tried.

**The tree without looking at the data paths.** ``clock_tree_limits`` in ``tools/backend_hooks.tcl`` now builds the tree with no skew on purpose. On the release 1.0 placement, at the clock tree stage (placement estimate, SS):

===================  =================  ===================
Unit                 Timing-driven      Without data paths
===================  =================  ===================
Lane 0               10.5               8.8
Lane 1               9.2                6.6
Lane 2               8.5                6.0
Lane 3               8.5                3.1
Egress               14.4               13.0
Finalizer            9.8                7.1
Ingress              5.6                5.0
Tracker              15.4               8.9
Host pipe            1.6                2.9
Insertion (ps)       267.2              273.6
Skew (ps)            20.5               15.8
===================  =================  ===================

Setup at global routing rose from +16.4 to +24.5 ps there, and hold buffers at global routing went from 5,214 to 5,319, with 1,302 between registers against 1,390. On the release 1.1 netlist the same change made the tree 53 ps longer (insertion 316.3 against 263.0 ps at the tree stage), and it balanced the egress, finalizer and tracker better (10.4, 5.9 and 6.7 ps against 13.1, 12.5 and 10.0) but not the lanes (5.2 to 8.1 ps against 3.4 to 8.2). The timing-driven tree overflowed global routing by 5 on that netlist (trial C's flow). The release keeps the tree without data paths.

**Clock gates sized to their unit's ungated registers.** On the release 1.1 layout the gated groups of each unit still arrived about 10 ps after its ungated registers. In lane 3, after the tree, the seven gated groups lay between 329.8 and 333.7 ps and the 15 ungated registers at 321.0 ps. The builder takes a gate's own delay (an ICGx1 driving its sub-tree's first buffer) for less than the timer finds. A step in the clock tree stage sized each gate so that its group arrives nearest its unit's ungated registers, one drive step a round while a step brings it nearer. It resized 163 of 176 gates on the release 1.1 placement, and that run is layout-17:

===================  ==============  ==============  ==============
Figure               Release 1.0     Release 1.1     Layout-17
===================  ==============  ==============  ==============
Lane 0               12.9            10.2            5.6
Lane 1               9.6             15.3            8.0
Lane 2               8.5             15.4            8.5
Lane 3               10.1            18.2            9.5
Egress               15.4            15.9            9.3
Finalizer            11.7            18.3            17.0
Ingress              3.7             10.1            4.5
Tracker              13.7            19.0            15.1
Host pipe            8.3             10.5            8.5
Insertion (ps)       258.3           316.4           308.2
Skew (ps)            25.2            29.8            22.6
Setup at SS          +31.1           +56.4           +41.7
Hold at FF           +5.6            +6.3            +5.4
Scan hold buffers    55              73              63
Functional           2,634           2,583           1,754
  between registers  1,412           1,176           218
  into SRAMs         1,219           1,364           1,513
Port                 2,683           2,888           2,266
All hold buffers     5,372 (453.3)   5,544 (467.8)   4,083 (353.6)
===================  ==============  ==============  ==============

Spreads are at SS on each layout's extracted wires (``clock_ss.txt`` of the final stage), setup and hold the sign-off command's, and hold buffers from ``make hold-report`` with their area in um2. The release 1.0 spreads come from the same report run on the release 1.0 database.

The sized gates took five of every six buffers off the paths between registers, as the cause above predicts. They did not go into release 1.1. Layout-17 read M6 5.7% off the wire model of layouts 13 to 15, and refitted on layout-17 as well, the next run (layout-18) read M2 5.2% off. Refitted on five runs, the flow overflowed global routing by 2 on its next netlist. The per-layer values of M2 and M6 move by up to 4% between runs of one flow, so a step that changes the wiring needs runs of its own in the fit before it can be judged against the 5% limit. The step stays in the history of main (848cc64, taken back in d85a386) for the next respin.

Release 1.1 is therefore worse than release 1.0 in every lane: without skew on purpose the tree left the ungated registers about 10 ps early on this netlist, where on the release 1.0 placement it had left them late. The SRAM branch step of the clock tree stage found no buffer pair to take out in that tree (0 against 10 in release 1.0), and the SRAM clock pins lie -7.6 to +4.2 ps from the registers' mean after the tree.
