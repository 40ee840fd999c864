Trial synthesis and the lane count
==================================

The first synthesis of the full RTL set the lane count. We synthesized the same RTL (commit ad575f0) at every accepted LANES with ``make synth LANES=N`` into separate build folders, at SS with LVT cells only and the flow's own constraints. The counts are standard cells plus the SRAM macros, before scan.

=====  ======  =========  ======  ===========  =========================
LANES  Cells   Area um2   Flops   SRAM macros  Setup estimate at 909 ps
=====  ======  =========  ======  ===========  =========================
3      43,547  14,918     14,183  8            met, 13 ps to spare
4      47,386  17,532     15,289  10           met, 15 ps to spare
5      54,105  20,639     16,890  12           met, 9 ps to spare
6      58,477  23,407     18,468  14           met, 22 ps to spare
=====  ======  =========  ======  ===========  =========================

The target is about 50,000 cells. Four lanes come nearest (2,614 under), against 4,105 over at five lanes, so LANES stays at 4 with its 10 macros, as planned. Three lanes would also miss the throughput limit, since they take a data beat every 5.33 cycles against 4.04.

The area includes the macros (9,632 um2 of Liberty area). Each lane adds about 3,400 to 6,700 cells. The finalizer's skids grow with the lane count, which is why the step from four to five lanes is the largest.

Not judged here: timing after placement, and the counts after scan, which the placement run records.
