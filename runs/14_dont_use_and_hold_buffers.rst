Don't-use and hold buffers
==========================

Three changes to the technology set-up went through ``make final`` one after another in one build folder, at the flow's eight threads. The first (5e56256) only moved the clock cells, the port buffer and the pin layers into the set-up, with the don't-use list as it was. The set-up, synthesis and every layout stage ran again, and the final DEF came out identical to the release layout's (sha256 b5d3519551939232). The other two change the layout and are layout-12 and layout-13 of the runs table.

Fractional drive only
---------------------

The don't-use rule for weak cells took every name with ``xp`` or ``x1p`` in it, as the platform's own pattern does, so it also barred NAND2x1p5 and NOR2x1p5, whose drive is 1.5. The rule now takes fractional drives alone (``xp33``, ``xp5``, ``xp67`` and the like), and the list fell from 270 to 264 cells. The delay cells HB1xp67 to HB4xp67 are of fractional drive and stay barred.

Synthesis then used 2 NAND2x1p5 and 7 NOR2x1p5, and gave 46,429 cells and 17,384.3 um2 against 46,471 and 17,377.4. Its own estimate read 17 ps to spare on the 909 ps clock, against 5 ps before. The final netlist of layout-12 holds 7 of the x1p5 cells.

Hold buffers from the set-up
----------------------------

The set-up's hold list named BUFx2 in RVT and LVT, and no stage read it. Hold repair picks its buffers itself from every buffer that is not barred, and in the release layout it had placed 3,256 BUFx2 and 2,116 BUFx4, all RVT. We repeated the hold repair of the clock tree stage on the release placement, after the tree and setup repair, with every buffer but the named ones barred (four threads, hold margin 8 ps):

============================  ============  ==========
Buffers offered               Hold buffers  Area (um2)
============================  ============  ==========
all (the tool's own choice)   3,602         300.6
BUFx2 and BUFx4, RVT          3,604         300.8
BUFx2, RVT                    4,544         331.3
BUFx2, RVT and LVT            4,544         331.3
BUFx2, LVT                    5,728         417.6
============================  ============  ==========

Given RVT, the repair never took the LVT buffer, and BUFx4 saved a fifth of the buffers. The list is now BUFx2 and BUFx4 in RVT.

Setup repair pads hold too when it finishes (132 buffers in the trial above), so a separate hold pass would still leave some buffers of the tool's own choice. It also cost setup. On layout-12's placement, setup repair followed by a hold pass left +11.8 ps of core setup after the tree, against +29.6 ps for the single call, whether the hold pass was barred or not, and in the full run of that version global routing overflowed by 2. Every timing repair from the clock tree on therefore runs whole with the other buffers barred. Barring the setup repair of detailed placement as well moved the placement (49,627 cells against 49,394), and global routing then overflowed by 2, so that stage was left unbarred. It padded 22 ends on layout-12.

``make hold-report`` now stops on a hold buffer whose master is not on the list. It failed on a copy of layout-12's final database with one hold buffer set to BUFx2 in LVT, and on the release database read with the old list (2,116 BUFx4 in RVT).

Results
-------

Setup is clk_core at SS and hold the worst of both clocks at FF, on the flow's own parasitics (ps). Hold buffers are counted at the final stage with ``make hold-report``, as count and area (um2).

============  ==============  ==============  ==============
Stage         Release         layout-12       layout-13
============  ==============  ==============  ==============
Placement     +73.8           +59.0           +59.0
Clock tree    +21.6 / +8.7    +29.6 / +8.0    +28.9 / +8.0
Global route  +16.4 / +4.8    +27.0 / +4.7    +37.3 / +5.0
Route         +8.9 / +5.5     +24.5 / +6.8    +33.8 / +5.9
Final         +8.8 / +5.2     +24.1 / +6.8    +32.8 / +5.9
Scan          55 / 4.1        51 / 3.9        55 / 4.2
Functional    2,634 / 215.8   2,394 / 198.9   2,381 / 197.1
Port          2,683 / 233.4   2,038 / 175.5   2,060 / 178.3
All hold      5,372 / 453.3   4,483 / 378.3   4,496 / 379.6
Cells         57,432          56,907          56,959
============  ==============  ==============  ==============

Layout-13 shares layout-12's placement, so its differences start at the clock tree: 13 more hold buffers and 8.7 ps more setup at the final stage, small beside what the tree alone moved between earlier runs (run record Hold buffers by class). Layout-12 carries 889 fewer hold buffers than the release layout, but its netlist and placement differ, so that cannot be laid on the x1p5 cells.

The layer RC check (``make own-rc``) failed its per-layer half on both layouts, on M2 alone: the flow's M2 capacitance read +10.0% against extraction on layout-12 and +7.8% on layout-13, against -1.6% on the release layout and a limit of 5%. Every other layer stayed within 3.8%. The path half gave -15.2 to +13.8 ps with 1 of 220 endpoints beyond 15 ps on layout-12, and -15.4 to +15.4 ps with 3 of 225 on layout-13. The wire model needs fitting again on runs of this flow before sign-off.

Also run on the shared placement, at four threads: the floorplan check on the scan and placed DEF, the check of the placed design against both modes, and equivalence of the synthesized and placed netlists with the RTL, all passing. Not run: the sign-off command and the other own checks (scan shift, Vt mix, outline, IR drop, stage margins).
