Six-lane trial synthesis and floorplan
======================================

The six-lane derivative is the RTL of release 2.3 (deed293) built with ``RRE_LANES`` = 6. We synthesized it at 909 ps first, before the flow took the derivative's own grade, and then at 1000 ps, which the derivative builds at from 065b7ac on. The floorplan script placed it with its own three spines (commit 31b5544), and the first placements and trees showed three faults: a register beyond the spare reach, a clock tree whose skew tripled after sizing, and one global-route track short at the pin corners of the 256x128 macros.

Synthesis
---------

=======================================  ==============  ==============  ==============
Figure                                   Four lanes      Six lanes,      Six lanes,
                                         (release 2.3)   909 ps          1000 ps
=======================================  ==============  ==============  ==============
Cells (standard cells and macros)        47,243          57,732          57,301
Registers                                15,240          18,399          18,399
Clock gates                              177             197             197
Standard-cell area (synthesis)           7,626.6 um2     9,270.6 um2     9,241.1 um2
Standard cells after scan (floorplan)    8,937.1 um2     \-              10,867.5 um2
Macros                                   9,831.4 um2     14,044.8 um2    14,044.8 um2
=======================================  ==============  ==============  ==============

The locked limit of 120,000 cells is about twice the 1000 ps figure. At 909 ps synthesis read -476 ps of ideal-clock slack on the tracker's ``config_entry`` compare, a chain of unbuffered fanout-17 nets, and -90 ps at 1000 ps. Repair after placement takes both away, as at four lanes (-193 ps at synthesis there).

Floorplan
---------

The floorplan at 1000 ps gives the outline that the derivative's configuration holds as its ``die_area_um2`` goal:

::

   utilization_pct 52.38
   die_um 243.648 203.040
   region_logic_um2 1846.5 1250.7 1282.2 4902.9
   region_density 0.355
   spine_x_um 28.350 79.596 131.328
   spine_gap_um 72.480
   host_pins 0-180 band_um 28.350 61.864 ... m5_every 7 of 650 m7_every 5 of 464

The floorplan check passed 45 of 45 items on the scan-swapped floorplan and 57 of 57 on each placement.

Spare reach
-----------

The first placement (l6-1) failed ``make spare-distances``: a register lay 30.7 um from its nearest cluster, over the 30 um reach, and cluster c15 spread 19.8 um. Its centre had moved to a cell that global placement had left over the middle spine, where no spare can stand, and the planner first stopped there with no free site at all until its search reached rows shorter than their distance from the centre. A second placement with centres kept off the macros read 31.7 um, for egress registers beside the south staging macro that the timed placement had moved 6 um from where the first placement had them. Release 2.3's plan has two clusters over macros as well (c01, 19.0 um, and c11, 15.9 um) and keeps them. At six lanes clusters are also added from 22.5 um of the first placement instead of 25.5 um, and that placement (l6-2) put every register within 27.6 um of a cluster and within 28.4 um of a spare of each type. The four-lane plan was run again from release 2.3's tables with the new planner and came out byte for byte the same.

Clock tree
----------

The tree builder gave the core clock 16.7 ps of skew (latency 357.5 to 374.3 ps). The flow then sizes every buffer down to the smallest size that holds the 55 ps slew aim, which at four lanes saved clock power. On the derivative that took the skew to 108.8 ps, evening out left 54.9 ps, and the SS clock report read 78.1 ps with lane 3's gate groups 51.7 ps apart. The late registers were 47 in the middle spine's gap, behind a branch that zig-zagged from x = 125 um back to x = 49 um and then east again. With the builder's sizes kept (l6-3) the tree evened out to 34.1 ps and the report read:

=====================================  ==================  ==================
Figure at SS, clock tree stage         Sized (l6-2)        Builder's sizes
                                                           (l6-3)
=====================================  ==================  ==================
Insertion, mean                        377.3 ps            356.3 ps
Skew                                   78.1 ps             22.0 ps
Lane gate-group spreads                10.7 to 51.7 ps     7.0 to 13.9 ps
Setup, clk_core                        +26.6 ps            +36.9 ps
=====================================  ==================  ==================

From 0a14140 the derivative keeps the builder's sizes. The four-lane tree is unchanged.

Global routing
--------------

Global routing overflowed by one or two tracks on l6-2 and by four on l6-3, at the south corner of the pin face of lane 5's 256x128 and once of lane 1's. The 267 pins of each 256x128 run the whole height of its face, the lane logic lies below the macro, and the finalizer's first pipe had packed up to the corner (the overflowing gcell's nets are its ``add_total`` and rebuffer nets beside ``rd_out[35]`` of lane 5). Trials of the global route alone on l6-3's tree with 0.20 and 0.15 of each layer held back, against the flow's 0.25, still overflowed (1 and 2), and 150 or 400 rounds gave the same 2 as 50, so the cause was the packing and not the reserve. A soft placement blockage of 5.4 x 21.6 um at each such corner (aa6e075) keeps global placement back from it, and l6-4 routed globally with no overflow and in detail with no marker. A hard blockage was tried first and stopped detailed placement, since taps and end caps stood under it.

Runs
----

======  ===========  ===============  =========================================================
Run     Commit       Stage reached    Outcome
======  ===========  ===============  =========================================================
l6-1    31b5544+     place            +65.5 ps placed, a register 30.7 um from its spare cluster
l6-2    3807d8a      global route     spares within reach, skew 78.1 ps, overflow 1 to 2, stopped
l6-3    3807d8a+     global route     builder's sizes, skew 22.0 ps, overflow 4, stopped
l6-4    aa6e075      final (GDS)      overflow 0, 0 markers, +37.0 ps routed, hold +8.2 ps
======  ===========  ===============  =========================================================

The placements, trees and routes were read as above. What was not checked here is in run record Six-lane first layout.
