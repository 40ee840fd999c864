Wire beside the clock
=====================

Between runs of one flow the per-layer capacitance of the layer RC check moves by up to 4% on M2 and M6, and two runs went past the 5% limit: layout-17 (clock gates sized) read M6 -5.7% and layout-18 read M2 -5.2% (run record Clock-gate branches). A negative figure means that extraction found more capacitance per um than the wire model gives. We looked at two suspects, signal wire running beside the clock tree's wider-spaced wire and a shift of layer assignment around the tree, and found that neither explains the moves. What does explain them is how crowded the signal wire is, meaning how often the next track holds another net's wire.

How it was measured
-------------------

``make wire-neighbours`` reads a routed database, extracts it with the flow's rules and writes every routed wire piece. ``flow/tech/wire_neighbours.py`` then rasterizes each layer on its own tracks at one pitch along the wire. For every net and layer it gives the signal wire with clock wire within two tracks on the same layer ("near"), the part with clock wire on the first track only, the occupied neighbour tracks (0, 1 or 2 per um, other nets only) and the crossings of clock wire on the layers below and above. We use two tracks because the upper levels of the tree have the double-spacing rule, which blocks the first track, so their nearest signal neighbour sits two tracks away. With the first track alone we would see only the leaf wires. The fit is the check's own (signal nets of at least 1 um, no via term, no intercept), once with one column per layer and once with near and far columns. ``make wire-neighbours-compare`` holds the near share, or the crowding, at that of release 1.1 and tables the runs against ``flow/layer_rc.tcl``.

The six databases were the routed ones (before ECO) of layout-14, 15, 16 and 17, layout-18 and release 1.1. On each one the lengths and the capacitance matched the check's own ``nets.tsv`` for every net, and the single fit gave the check's values again. An example is release 1.1, where M6 came out at 0.1794 fF/um. On 150 nets per layer (M4, M6 and M7 of release 1.1) the raster came within 1 to 5% of an exact interval overlap, with at most 0.32 um difference on any one net. The figures are in ``runs/wire_neighbours_layers.tsv``, ``_moves.tsv``, ``_runs.tsv`` and ``_crowding.tsv``, written by the compare step.

Results
-------

In the table, the deviation is against ``flow/layer_rc.tcl``, computed as (model - extracted) / extracted. "Near held" and "crowd held" give the same deviation with that run's near-clock share, or its crowding, moved to the release 1.1 value.

===========  ======  =====  ======  =======  ======  ======  ======  =====  ======  =======  ======  ======
Run          M6                                              M2
-----------  ----------------------------------------------  ----------------------------------------------
\            near %  sides  C       dev %    near    crowd   near %  sides  C       dev %    near    crowd
                                             held    held                                    held    held
===========  ======  =====  ======  =======  ======  ======  ======  =====  ======  =======  ======  ======
layout-14    3.49    0.425  0.1725  +0.9     +0.6    -3.6    2.50    0.320  0.1747  +2.2     +2.5    +0.9
layout-15    4.27    0.424  0.1780  -2.2     -2.2    -3.9    2.54    0.328  0.1848  -3.4     -3.3    +2.0
layout-16    4.00    0.460  0.1785  -2.5     -2.6    -3.5    2.55    0.324  0.1860  -4.0     -3.7    +1.9
release 1.1  4.34    0.452  0.1794  -3.0     -3.0    -3.0    1.99    0.326  0.1767  +1.0     +1.0    +1.0
layout-17    4.54    0.490  0.1845  -5.7     -5.6    -3.3    2.05    0.319  0.1729  +3.3     +3.3    +1.3
layout-18    4.96    0.443  0.1782  -2.3     -2.2    -3.1    2.00    0.330  0.1867  -4.4     -4.4    +2.3
===========  ======  =====  ======  =======  ======  ======  ======  =====  ======  =======  ======  ======

The judge figures of layout-14 to layout-16 were written by the check while it still had a via term, with the models of those runs. Layout-14's M2 read +10.4% there and reads +2.2% here.

**Near the clock.** Between 1.3% and 5.1% of each layer's signal wire has clock wire within two tracks, and 0.1 to 0.8% has it on the first track. From release 1.1 to layout-17 the M6 share rose by only 0.2 points, and from layout-17 to layout-18 the M2 share moved by 0.05 points. Near clock wire, M3 and M4 carry less capacitance per um than far from it (0.13 to 0.17 against 0.17 fF/um), which is what the first suspect predicts. On M5 to M7 they carry more (0.17 to 0.26 against 0.15 to 0.18), with standard errors of 0.003 to 0.024. Either way the share moves too little to matter. It accounts for +0.0001 of the +0.0051 fF/um rise of M6 from release 1.1 to layout-17, and for nothing of the +0.0100 rise of M2 from release 1.1 to layout-18. Clock crossings on the next layers (16 to 64 per 100 um) do not follow the moves either.

**Layer assignment and net mix.** M6 holds 10.1 to 10.8% of the signal wire in every run (release 1.1 10.44%, layout-17 10.71%, layout-16 10.76% with a lower value than layout-17). In every run 71 to 76% of the M6 wire lies in nets over 50 um, 75.6% in release 1.1 and 75.4% in layout-17. Layout-18 has more of its M2 wire in nets of 20 to 50 um (21.0% against 17.5%), but the crowding model below reproduces its M2 value with no term for net length, so the mix does not move it directly.

**Crowding.** We fitted each net's capacitance on its length per layer plus its length beside another net's wire per layer, pooled over the six runs. Per um, a layer carries 0.115 to 0.160 fF with both tracks free and 0.068 to 0.086 fF more for each occupied side. On every run this fit leaves a spread of 4.0 to 4.2% per net, against 15.8 to 16.4% for the single per-layer fit. We then took the capacitance that the pooled model predicts for each run's nets and passed it through the check's single fit. That reproduces every run's per-layer value within 0.0012 fF/um, moves included:

======================  =====  ==========  ============  ==========  ======================================
Runs                    Layer  Move        Near clock    Crowding    Largest parts of the crowding
======================  =====  ==========  ============  ==========  ======================================
release 1.1, layout-17  M6     +0.0051     +0.0001       +0.0046     M6 +0.0040, M7 +0.0015
layout-16, layout-17    M6     +0.0060     +0.0002       +0.0063     M7 +0.0028, M5 +0.0022, M6 +0.0020
release 1.1, layout-18  M2     +0.0100     0.0000        +0.0121     M3 +0.0045, M2 +0.0022, M7 +0.0021
layout-17, layout-18    M2     +0.0138     0.0000        +0.0155     M3 +0.0042, M4 +0.0033, M7 +0.0033
======================  =====  ==========  ============  ==========  ======================================

All values are in fF/um. Held at release 1.1's crowding, M6 lies between -3.9 and -3.0% on all six runs and M2 between +0.9 and +2.3%. Only crowding brings the runs together like this.

Cause
-----

The M6 move of layout-17 is real crowding on M6 itself. Layout-17 used the same placement as release 1.1, yet its routed M6 signal wire rose from 57,030 to 59,036 um and had a neighbour on the next track more often (0.452 to 0.490 occupied sides per um). That alone adds +0.0040 fF/um, or 78% of the move, and the crowding of all layers adds up to 90%. The clock wire on M6 barely changed (5,615 to 5,667 um). We have not found which step of the router packed M6 tighter once the gates were sized.

The M2 move of layout-18 is mostly the single fit trading M2 against M3. M2's own crowding hardly moved (0.326 to 0.330). Short nets carry both M2 and M3 (length correlation 0.30 to 0.33), so the two coefficients are correlated at -0.39 to -0.43, and the single fit pushes crowding from M3 and other layers onto M2. In layout-18 M3 fell by 0.0063 fF/um while M2 rose by 0.0100. Taken together, weighted by wire, M2 and M3 stay within 0.1704 to 0.1724 fF/um across the six runs (1.2%). M6 and M7 together stay within 0.1621 to 0.1657 (2.2%).

Fix
---

The refit and the check should give each layer two values, one per um of wire and one per um beside another net's wire, pooled over the fit runs. The wire model would then take a + b x s for each layer, at the crowding s of the fit runs. Fitted that way, a layer's value at a run's own crowding moves by 0.5% (M2), 1.0% (M3), 1.4% (M4), 1.3% (M5), 2.9% (M6) and 3.1% (M7) between the six runs. The single fit moves by 7.7, 4.3, 2.6, 1.8, 6.7 and 5.6%. With that fit, a run such as layout-17 would fail only for a real change in crowding, like its M6, and not for the M2 and M3 trade. Note that the two fits split the same capacitance differently between layers. M2 comes to about 0.188 fF/um and M3 to about 0.150, against 0.179 and 0.168 in the single fit, so the new values must be proven on the path half before they are taken. Giving clock wire a spacing or layers of its own would not help, because the wire beside the clock is too small a share to move any layer.

Not done
--------

We did not change the flow, the wire model or the check, and no layout was built. The crowding fit was not tried as a wire model, so its effect on the path half is unknown. Layout-13 has only its net table, without wire pieces, so it was not measured. Crossings are counted once per pitch-long point, so a crossing is counted only roughly. The split of near-clock capacitance on M5 to M7 (higher than far) was not separated from the crowding of the regions around the tree's buffers.
