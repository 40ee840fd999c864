Leaf clusters and wire models
=============================

Release 3.2 left two faults in its layouts. The layer RC check failed at every level (four-lane M6 capacitance +5.4%, the derivative's M2 -5.1% and two paths beyond 15 ps), and the four-lane clock network, core insertion and hold buffers came out worse than release 3.1's. Both come back to one cause each: the tree builder's leaf clustering swung with small moves of the registers, and each block's wire model sat at one end of its layers' spread between layouts.

The clock tree
--------------

The builder fills a leaf buffer with registers until the 55 ps slew aim binds, up to 64 (``LPN-0154`` in the stage's log). On two placements with the same gates and groups, release 3.1's and release 3.2's, rebuilt from v3.1 and 667184d, it built very different trees. We built the core tree on each placement with several settings and read it after the sizing and evening passes, before the repairs (figures at SS from the placement estimates, buffers of ``clk_core`` without the gates):

==========================  ====================  ====================  =====================  ======================
Setting                     Buffers               Leaves                Insertion (ps)         Clock network (mW)
                            3.1 / 3.2 placement   3.1 / 3.2             3.1 / 3.2              3.1 / 3.2
==========================  ====================  ====================  =====================  ======================
Builder's own (3.1 stage)   844 / 1,097           683 / 838             309.6 / 339.9          5.804 / 6.201
Leaves capped at 20         1,083 / 1,100         954 / 945             340.7 / 331.4          5.840 / 5.881
Capped at 20, 120 um        1,093 / 1,091         954 / 945             305.5 / 303.1          6.032 / 6.045
Capped at 24                982 / 1,060           856 / 853             329.3 / 364.9          6.046 / 6.010
Capped at 28                1,011 / 954           806 / 811             310.7 / 323.1          6.118 / 5.870
Capped at 30                983 / 1,040           798 / 849             325.3 / 341.2          6.034 / 6.075
==========================  ====================  ====================  =====================  ======================

Below 30 the cap binds before the slew does, and the leaf count follows the groups to within 1%. At 30 the slew binds again in places and the leaves differ by 6%. On the derivative's two placements (releases 3.1 and 3.2) the builder's own leaves were already close (830 and 857), but release 3.2's choice of 120 um between buffers was not: 1,525 buffers and 368.1 ps on release 3.1's placement against 994 and 304.6 ps on its own. Capped at 28, the derivative took 973 and 990 leaves at either distance, and at 120 um 1,137 and 1,172 buffers and 326.8 and 330.8 ps.

Routed to the end on release 3.2's placements, with the wire models of release 3.2:

=========  ===================================  =========  =====  ==========  ============  ================  ==============
Run        Tree                                 Insertion  Skew   Lane        Hold buffers  Hold buffers      Clock network
                                                (ps, SS)   (ps)   spreads     register,     all               (mW, TT)
                                                                  (ps)        scan
=========  ===================================  =========  =====  ==========  ============  ================  ==============
v3.2       release 3.2 (120 um chosen)          348.2      39.6   4.2-10.0    1,263, 80     4,332             2.6602
ct-1       capped at 20                         315.5      54.3   8.9-17.5    753, 73       3,360             2.6387
ct-2       capped at 20, 120 um                 \-         \-     \-          \-            \-                \-
ct-3       capped at 28                         302.4      37.6   6.0-12.1    1,032, 63     3,576             2.6159
ct-4       capped at 28, wider spacing on all   302.1      36.1   7.5-10.6    1,013, 66     3,616             2.6081
           levels above the register nets
ct-5       derivative, capped at 28             320.3      25.8   6.2-11.2    904, 75       4,174             \-
ct-6       derivative, capped at 28, 120 um     317.2      35.0   3.1-10.7    954, 84       3,915             3.5182
ct-7       ct-6 with the wider spacing          316.5      34.1   3.8-9.7     928, 86       3,863             3.5021
=========  ===================================  =========  =====  ==========  ============  ================  ==============

ct-2 stopped at global routing on an overflow of 1 on M6 at (124.3, 93.5) um. The bounds of release 2.3 for the four-lane block are 306.4 ps, 47.2 ps, 13.8 ps, 783 and 91, 3,652 and 2.581 mW. ct-1 took most hold buffers off but lost the skew and lane 1's spread (17.5 ps). ct-3 and ct-4 meet the insertion, skew, spreads, scan class and total, and leave the register class at release 3.1's figure (1,032) or under it, with the clock network 0.004 to 0.012 mW over release 3.1's 2.6044 mW. The flow takes ct-4 for the four-lane block and ct-7 for the derivative. The derivative's tree is now the same on both placements, but it is later than release 3.2's tree on its own placement (289.5 ps and 3,435 hold buffers there), which the same stage would not have built on release 3.1's.

Wire models
-----------

Release 3.1's four-lane layout, rebuilt from v3.1, still passes the layer RC check (M6 +2.0%). Its scan wire, release 3.2's and ct-3's are the same within 1% (142,491 and 141,331 um on the nets that drive a scan input), so the stitch after the timed placement is not the cause. What moved is how crowded M6 is. ``make wire-neighbours`` on the three routed databases:

============  ========  =============  ===========  ==================
Layout        M6 wire   M6 occupied    M6 clock     M6 C fitted on
              (um)      sides per um   wire (um)    extraction (fF/um)
============  ========  =============  ===========  ==================
release 3.1   62,205    0.498          4,621        0.1793
ct-1          61,538    0.465          5,074        0.1732
ct-3          60,641    0.469          5,029        0.1741
============  ========  =============  ===========  ==================

At the 0.068 to 0.086 fF per occupied side and um of run record Wire beside the clock, M6's own crowding accounts for about half of the drop from release 3.1's layout. We did not separate the rest. The four-lane model was the fit of layout-21 and layout-22, whose M6 read 0.1830 and 0.1833, the top of the spread, so every layout of the current flow failed M6 (v3.2 +5.4%, ct-1 +5.7%, ct-3 +5.1%, ct-4 +6.6%). The derivative's model pooled release 2.3's four-lane layout (M2 0.1676) with l6-4 (0.1913). The derivative's own layouts read 0.1909 to 0.1939, so its M2 sat 3.6 to 5.1% under them.

Each block's model is now fitted on three of its own routed layouts of this flow (four lanes: v3.2, ct-3 and ct-4; the derivative: v3.2-l6, ct-6 and ct-7). M6 comes to 0.1732 fF/um at four lanes and M2 to 0.1927 on the derivative, with every run within 1.3% of its pooled value. The layouts built with the new models are not among the fitted runs.

With the refitted models
------------------------

The new models change synthesis and every layout stage, so both blocks were built again from synthesis at f93dff4 before the release run:

=========  ==========================  =========  =====  ==========  ==================================  ==============  ==================================
Run        Block                       Insertion  Skew   Lane        Hold buffers                        Clock network   Layer RC check
                                       (ps, SS)   (ps)   spreads     (port, SRAM, register, scan; all)   (mW, TT)
=========  ==========================  =========  =====  ==========  ==================================  ==============  ==================================
ct-8       four-lane                   322.0      34.6   4.8-9.0     2,005, 1,117, 151, 81; 3,355        2.6202          layers within 2.9%, 1 of 213
                                                                                                                         endpoints beyond 15 ps (-17.2)
ct-9       derivative                  \-         \-     \-          \-                                  \-              \-
ct-10      derivative, routability-    346.2      39.3   5.7-11.2    1,887, 1,287, 551, 87; 3,816        3.4205          layers within 2.1%, 3 of 211
           driven timed placement                                                                                        endpoints beyond 15 ps (-16.4)
=========  ==========================  =========  =====  ==========  ==================================  ==============  ==================================

Every layer now lies within 5% on both blocks. The four-lane path half misses on one endpoint, ``u_host_pipe.side_q[7]``, by 2.2 ps. Its largest share (-6.8 ps) is the 0.36 um stub between ``_053239_`` and the hold buffer that the repair after detailed routing put beside it. The global-route estimate gives that stub 3.42 fF, the wire of the net that it was cut from, against 0.05 fF on extraction. It still does so when every guide is cleared and the block is routed globally again, while 3,000 other nets of under 1 um read under 1 fF. We did not find where the estimate keeps that wire.

ct-9 stopped at global routing on an overflow of 2 on M3, where the derivative's middle channel meets the macros' south edges (103% at x 122 um, y 116 um). ct-10 spreads the derivative's timed placement by the router's estimate and routed with no overflow, and the release takes it. Its tree came 30 ps later than ct-7's with the same leaf cap and distance (gate latencies 217.6 to 297.5 ps against 191.2 to 280.1 ps), and ct-8's 20 ps later than ct-4's, so the depth above the gates still moves with the placement, although the leaves no longer do.

Not done
--------

The probes were read before routing, from placement estimates, and each setting was built once on each placement. ct-1, ct-2 and ct-5 were built in folders that later runs reused, so their routed databases are gone and only the figures above remain. The crowding fit that run record Wire beside the clock proposes was not tried. The clock gates' distance from their registers (20.9 um on average) and the gate sizes were not changed.
