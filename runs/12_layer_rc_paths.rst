Layer RC: the path half
=======================

After the egress change the old flow's wire model failed on the new layout (layout-5, which was not in its fit): M2 capacitance 8.3% and M4 6.2% above extraction, and the worst 200 setup paths -26.9 to +0.2 ps against extraction, 89 of 226 endpoints beyond 15 ps. The estimate was pessimistic on every worst path, because the detailed router's timing mode gave late nets free neighbouring tracks that no estimate before routing sees.

**Attempt 1: the router without its timing mode.** Detailed routing and the routing inside the post-route repair now run without the timing mode, and the repair no longer moves late long nets to faster layers after global routing. What late nets get comes from global routing instead, where the estimate sees it: the global router picks each net's layers by its slack, and setup repair runs on the global-route estimate. On layout-5's clock tree the routed setup fell from +40.0 to +28.8 ps. Measured on layout-8 (the same change with the clock tree on the fitted clock wire values), the path half came to -15.2 to +12.9 ps with 1 of 220 endpoints beyond 15 ps, and the errors turned from one-sided to two-sided. The per-layer half failed, because the router's mode moves the layer averages: M2 +8.2% and M6 -5.1%.

The global-route repair also gives long late nets a spacing rule now, so that the room a late net gets is decided where the estimate sees it. On layout-9 the layout came out identical with and without it, because no path was late enough at global routing (+50 ps) for the repair to act.

**Attempt 2: estimates from the kit's extraction rules.** The layout tool can forecast extraction from the rules with the congestion of the global routes, which should see crowded stretches. On layout-9 it gave -15.2 to +18.2 ps (11 endpoints beyond, mean +3.2 ps), against -19.7 to +20.3 ps (9 beyond, mean -1.0 ps) with the per-layer values, so it was not taken.

**Attempt 3: per-layer values refitted on runs of the current flow.** ``flow/tech/layer_rc.py`` refitted the values on layout-8 and layout-9 (81,786 signal nets), and layout-10 and layout-11 were routed with them. All five layouts, each timed with the values that its flow used:

==========  ========================================  ===============  ===============  ===========  =======
Layout      Flow                                      Worst layer      Paths (ps)       Beyond 15    Routed
==========  ========================================  ===============  ===============  ===========  =======
layout-5    old flow, values of layouts 2 and 3       M2 +8.3%         -26.9 to +0.2    89 of 226    +40.0
layout-8    router timing off                         M2 +8.2%         -15.2 to +12.9   1 of 220     +21.6
layout-9    and synthesis on the layout's values      M6 -7.5%         -19.7 to +20.3   9 of 217     +49.4
layout-10   values refitted on layouts 8 and 9        M2 +2.5%         -12.6 to +24.5   1 of 223     +12.0
layout-11   and chains by clock-gate group            M3 +2.1%         -12.2 to +20.4   10 of 209    +8.9
==========  ========================================  ===============  ===============  ===========  =======

Layout-8 and layout-9 were measured with the values of layouts 2 and 3, before the refit. The per-layer half now passes on layouts whose nets were not in the fit. Between layout-8 and layout-9 the M2 capacitance moved by 7.6% with the same flow, because its fit shares the via term with the short pin-access wires, and the pooled value sits between them.

**Cause of the remaining path misses.** Over all endpoints the estimate is right on average (mean +1.8 ps on layout-11), and the n-th worst slacks of the two views agree within 10 ps. The outliers are single long nets in crowded stretches. On layout-9 the worst, ``gen_lane[2].u_lane.l2_slice_top[26]``, is led by the launch flop's net ``_012204_``: 64 um, 49 um of it on M5 over the lanes, 12.97 fF extracted against 10.2 fF from the layer values (+27%). On layout-10 the worst, ``u_finalizer.g_pipe[0].u_final_pipe.add_total[64]``, has net ``_029604_``: 68 um on M3 to M5 beside the finalizer's adders, 14.83 fF against 10.9 fF (+36%). Its extracted clock latency was also about 10 ps below the estimate at both flops, which cancels but for 3 ps. No per-layer value sees the neighbours of one net, and with the timing mode off the router packs these stretches as densely as any other.

**Attempt 4: a slew margin at global routing.** Repair on the global routes with a 60% slew margin, to keep weak drivers off long nets, left 11 endpoints beyond 15 ps. The nets behind them were not recorded, and the change was not taken.

**Attempt 5: no weak driver on a long near-critical net.** The check now records, for each endpoint beyond the limit, the path that bounds its difference, timed in both views through the same drivers, and splits the difference into shares: the launching clock, each driven net (its driver's delay and its wire, with the wire before and after extraction and its layers) and the capturing clock. The record is ``build/own/rc/outlier_nets.tsv``. On layout-11 the worst endpoint, ``gen_lane[2].u_lane.l3_bin2[60]``, took +9.3 ps from an AO32x1 net of 6.8 fF (8.3 fF extracted), +4.9 ps from an INVx1 net of 13.4 fF at 145 ps of slew, and +3.3 ps from the next gate's slower input. The driver turns the excess into delay at 0.6 to 0.72 of its Liberty drive resistance, so an x1 gate on a long wire turns 2 fF of coupling into 15 ps.

The clock tree and global-route stages now resize every driver on a path within 100 ps of failing setup whose drive resistance times wire capacitance exceeds 29 ps, to the weakest size of its kind and threshold that keeps under it, and put a buffer beside the driver where no size is strong enough. The figure is derived in ``flow/backend_setup.tcl``: 7.5 ps, half the limit, for one net at 36% excess coupling and 0.72 of the drive resistance. Both stages resize before and after their repair, and every stage reports the drivers still over. We also tried to lower the crowding instead, with a quarter more global-routing capacity held back on M5 and M7 over the lanes (x 15 to 135 um, y 44 to 120 um), where the long nets carry 14 to 22% more capacitance per um than the die's average. Global routing overflowed at every setting tried: 1,783 at 0.45, 1,322 at 0.35 and 819 at 0.30 on both layers, and 17 at 0.40 on M5 alone, so that was not taken.

Judged runs, each with the wire values of its own flow (trials ran in build folders of their own from working trees between 567a6ca and 683956a):

==========  ====================================================  ===============  ===========  =======
Run         Flow                                                  Paths (ps)       Beyond 15    Routed
==========  ====================================================  ===============  ===========  =======
layout-11   release 1.0                                           -12.2 to +20.4   10 of 209    +8.9
trial A     layout-11's placement, tree without skew on purpose,  -15.9 to +15.0   2 of 214     +24.7
            rule at 16 ps before repair, sizes ranked by area
trial B     and the rule again after global-route repair          -14.9 to +23.4   3 of 225     +35.6
layout-13   release 1.1 netlist, timing-driven tree, no rule      -15.4 to +15.4   3 of 225     +33.8
trial C     layout-13's placement, trial B's flow, sizes ranked   -25.0 to +19.4   10 of 221    +34.0
            by drive
trial D     trial C without clock wire rules                      -15.9 to +20.5   3 of 219     +33.4
layout-14   rule at 29 ps with buffers                            -16.9 to +9.5    3 of 224     +41.7
layout-15   wire model refitted on layouts 13 and 14              -15.8 to +47.2   6 of 213     +31.8
layout-16   refitted on layouts 13 to 15                          -9.7 to +18.4    1 of 211     +42.1
release     capacitance fitted without a via term (release 1.1)   -18.8 to +16.1   6 of 219     +45.1
==========  ====================================================  ===============  ===========  =======

Trial A's first sizes were ranked by area, which kept XOR2x1 where XOR2x2 is smaller and stronger. A buffer beside the driver under the 16 ps limit of trials C and D (1,418 changes after the tree, against 708 at 29 ps) cost 10 ps of setup after the tree and overflowed global routing by 1, so the limit was set from the measured sensitivity instead.

With the rule in place the data nets behind the outliers shrank to shares of a few ps, except on single long nets. Two causes remain. The first is the clock. Clock wires carry about a fifth less capacitance per um than signal wires on M3 to M7 (0.124 to 0.137 against 0.157 to 0.172 fF/um on layout-14), with or without their spacing rule (trial D), and the global-route estimate gives every net the layer values. Its clock values serve only estimates from placement: on trial C's layout a clock value of 0.05 fF/um left a register's arrival on global routes at 341.8 ps, where layer values of 0.05 moved it to 255.3 ps. Extracted clock arrivals came 10.0 ps earlier than estimated on average (3.5 ps deviation, 3.2 to 25.4 ps over 15,249 registers of trial A), and at a launching register up to 26 ps early on the release layout, which the capture side cancels only in part. The second is layer assignment on long nets. The check's estimate routes the finished netlist globally once more, and a 68 um repair net in lane 1 of the release layout (M2 to M7 when routed) came out with 12.6 to 13.1 fF estimated and 15.9 fF extracted, and a different wire delay. It gave +12.0 ps to two endpoints and -6.9 ps to two others, whose next gate added -23.8 ps from the slower edge that the estimate handed it.

The per-layer half failed on the new netlist with the old values (M2 +10.4% and M7 -5.8% on layout-14) and after each refit that kept a via term (layout-15: M2 -5.5%, M3 +6.2%; layout-16: M2 -8.2%). Between layouts 13 to 16 the M2 value of that fit moved from 0.153 to 0.172 fF/um, because short pin-access wires and their vias rise together and the two terms trade. The estimate gives vias no capacitance at all, so the layer values must carry it. With capacitance fitted on wire length alone, in ``flow/tech/layer_rc.py`` and in the check alike, every layer of layouts 13 to 16 lies within 4.0% of the pooled value, and the release layout, which was not in the fit, within 3.6%. The scatter stays, though. Layout-17 and layout-18, with the clock gates sized (run record Clock-gate branches), read M6 -5.7% and M2 -5.2% against the values of the runs before them, so a layer can still land on either side of the limit from one run of a flow to the next.

**Attempt 6: the clock's own parasitics before routing.** The outlier record of release 1.1 put most of the remaining error in the clock. Splitting the ten endpoints furthest apart into shares (the check now does this on every run, not only beyond the limit), the launching and capturing clocks carry -11.8 ps of the -15.1 ps at ``gen_lane[0].u_lane.l1_element_top[2]``, -10.8 of -14.9 ps at ``u_egress.gen_order[0].u_entry_gate.u_icg/ENA`` and -11.7 of -14.6 ps at ``l1_element_top[1]``, and only +1.5 to +3.8 ps at the four lane 1 endpoints, whose differences come from the long repair net. The placement estimate already had clock values of its own, but from global routing on every net was timed with the signal values of its layers. Global routing now routes the whole block in detail as a trial, extracts the clock nets with the flow's rules, writes them to ``build/route/global/clock.spef`` with couplings as capacitance to ground, and takes the trial back with its wires (about 7 s). From then on every estimate of the stage is followed by reading that file, so the clock nets are timed on extracted wires and the estimate covers the signal nets alone. The check times its estimate the same way and fails if a clock net of the block is missing from the file.

The per-layer fit is of signal nets, so a clock change moves it only through the signal wiring. The run record Wire beside the clock measured that on layouts 14 to 18 and release 1.1: 1.3 to 5.1% of a layer's signal wire runs within two tracks of clock wire, and that share explains 2% of layout-17's M6 move and none of layout-18's M2 move. Crowding of the next track explains both, and the M2 move is mostly the single fit trading M2 against M3. Layout-13 has only its net table and was not measured.

==========  ====================================================  ===============  ===========  ======================
Run         Flow                                                  Paths (ps)       Beyond 15    Worst layer
==========  ====================================================  ===============  ===========  ======================
release     release 1.1                                           -18.8 to +16.1   6 of 219     M6 -3.0%
layout-21   sized core tree, clock parasitics at global routing   -10.8 to +10.7   0 of 208     M6 -4.9%
layout-22   and the hold list with delay cells                    -9.2 to +10.1    0 of 206     M6 -5.1% (fail)
==========  ====================================================  ===============  ===========  ======================

The path half is met on both layouts. Among the ten endpoints furthest apart on layout-22 the two clocks together carry -1.7 to 0.0 ps. Its worst difference (+10.1 ps at ``in_ready``) and the others come from single long nets. The per-layer half failed on layout-22 by 0.1 point on M6, as on layout-17: the sized tree brings M6 the crowding that the clock-gate sizing brought it there (0.1833 fF/um extracted against 0.1740 in the model fitted on layouts 13 to 15). The wire model was therefore refitted on the two runs of this flow, layouts 21 and 22, and the release was built with it, so that its layout is not in the fit (run record Release 1.2).

The path half stayed open after five attempts of release 1.1, listed in ``signoff/pending`` with the release 1.1 figure. The runs were made in build folders of their own. Layout-8 came from a working tree of 9a9da5e with the router and clock tree changes that landed in faef232 and 63f3230, but without the global-route repair of the scan-enable tree; the others from the commits that the runs table names.
