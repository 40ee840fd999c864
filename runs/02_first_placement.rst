First placement
===============

The first layout of the full RTL took the netlist through the floorplan, scan swap, global placement with chain stitching, and detailed placement with a first setup repair. The question was whether the plan's floorplan and the RTL's pipelining meet the clock before any clock tree exists, with scan flops, clock gates, 5% OCV and uncertainty in the timing. They do, with margin.

=============================  ===============  ===========
Figure (SS, func)              clk_core         clk_host
=============================  ===============  ===========
Worst setup slack              +62.5 ps         +147.2 ps
Total negative slack           0                0
Worst hold slack (ideal)       -9.8 ps (scan)
Cells / taps                   52,397 / 4,691
Utilization                    52.83%
=============================  ===============  ===========

The netlist was synthesized from the RTL before commit ad575f0, so the figures are of that version. The target was -50 ps on clk_core and -45 ps on clk_host.

The worst clk_core path runs from lane 3's L2 forward select, which fans out to about 60 loads, through a mux into the bin adder (``l2_forward`` to ``l3_bin2[50]``). The finalizer's 141-bit add and the lane's L1 slicing come next. No RTL change was needed for the target, but these paths carry the margin that the clock tree and routing will use. The worst clk_host path is the host pipe's output flop to the south pins (138 ps in the cell and 108 ps on the wire to the pin).

Placement density was set to 0.45. At 0.6 the cells gathered in a band at mid-height and left the macros' pin faces bare, and setup was 8 ps better but the layout picture showed the lanes' logic far from their macros. At 0.45 the cells spread beside the macros. The hold misses are on scan shift paths and are left to the clock tree stage, which repairs hold at both corners.
