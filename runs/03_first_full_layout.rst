First layout to GDS
===================

The clock tree, routing, ECO and finishing stages were added and run on the placed database of commit ad575f0. The run reached GDS with positive setup and hold at SS and FF, and a partial sign-off run on its DEF and GDS passed slack, clocks, electrical, routing, placement, parasitics, DRC, LVS, grid and macros.

Three problems came up on the way.

**SRAM clock pins.** Taking the SRAMs' clock pins off before the tree and hanging them on the nearest ungated leaf afterwards made them 97 to 137 ps late, with 126 ps of slew and -120 ps of hold. Left on the tree, the tree builder gives each SRAM its own leaf buffer on the register tree, 2 to 22 ps from the registers' mean after extraction. We kept them on the tree, and the clock tree stage now stops if any SRAM is more than 25 ps from the mean.

**Ports without a buffer.** Sign-off's electrical check failed on 176 ports with no buffer between the pin and the logic. The clock tree stage puts a kept buffer on every such port. At first these were placed at the pins, which pulled the host bus buffers off the spines and overflowed global routing by 54. Placed among their nets' cells, overflow was 0.

**Router markers at the macros.** The router's own checker found 1,320 markers, every one between the two macro columns of a spine. The columns stood 0.020 um apart, so each macro's M4 obstruction lay 0.068 um from the other macro's M4 supply pins, against a spacing of 0.072 um. Sign-off's routing check does not count markers inside macro obstructions, so it passed. The floorplan now sets the column pitch to the macro width plus the M4 spacing, rounded up to the site (0.074 um apart), and the floorplan check holds the gap between 0.072 um and one site more.

=================  =============  ===========  ==============
Run                Setup SS       Hold FF      Router markers
                   (core/host)    (core/host)
=================  =============  ===========  ==============
Before (ad575f0)   +30.9/+111.9   +9.9/+5.9    1,320
After (f205321)    +50.1/+110.8   +10.4/+6.8   0
=================  =============  ===========  ==============

About 9,000 hold buffers were added over the stages. The input ports need about 60 ps of hold at SS (a minimum input delay of 0 against a tree of about 265 ps with 5% derate), and the scan chains, stitched by location before the tree, cross clock gate branches, so 3,669 scan-in pins needed a buffer. Stitching chains within each clock gate's group would save many of them, and was not tried.

Not run in this record: the design, function and logic checks of sign-off, power and IR drop, which the first full sign-off run covers.
