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

The path half stays open after three attempts, and it is listed in ``signoff/pending`` with the release figure. The runs were made in build folders of their own. Layout-8 came from a working tree of 9a9da5e with the router and clock tree changes that landed in faef232 and 63f3230, but without the global-route repair of the scan-enable tree; the others from the commits that the runs table names.
