Runs
====

One row a run that reached a layout stage. Slack is the worst setup slack of clk_core at SS in func mode and hold the worst hold slack over both clocks at FF (ps), TNS the total negative setup slack, overflow that of global routing, DRC the router checker's markers, and area the standard-cell area without fill and taps (um2). A dash marks a figure that the stage does not give.

==========  ========  ===============  ======  =====  ======  ========  =====  ======  ===========================
Run         Commit    Stage reached    WNS     TNS    Hold    Overflow  DRC    Area    Record
==========  ========  ===============  ======  =====  ======  ========  =====  ======  ===========================
place-1     draft     detailed place   +62.5   0      -9.8    \-        \-     9,516   First placement
layout-1    ad575f0   final (GDS)      +30.9   0      +5.9    0         1,320  10,439  First layout to GDS
layout-2    f205321   final (GDS)      +50.1   0      +6.8    0         0      10,642  Sign-off run 1
layout-3    309ff53   final (GDS)      +41.1   0      +4.8    0         0      10,417  Sign-off run 2
layout-4    6e74689   final (GDS)      +41.1   0      +4.8    0         0      10,417  Sign-off from a clean checkout
layout-5    9a9da5e   final (GDS)      +39.8   0      +4.6    0         0      10,192  Hand-off views, hold buffers
layout-6    cec3bdf   final (GDS)      +35.8   0      +6.2    0         0      9,991   Hold buffers by class
layout-7    91e924b   final (GDS)      +45.2   0      +5.2    0         0      9,943   Hold buffers by class
layout-8    9a9da5e+  route            +21.6   0      +5.2    0         0      10,182  Layer RC: the path half
layout-9    63f3230   final (GDS)      +49.0   0      +3.6    0         0      10,224  Layer RC: the path half
layout-10   a9f5576   final (GDS)      +11.6   0      +4.9    0         0      10,296  Layer RC: the path half
layout-11   45cb668   final (GDS)      +8.8    0      +5.2    0         0      9,943   Layer RC: the path half
release     17d5869   final (GDS)      +8.8    0      +5.2    0         0      9,943   Release 1.0
layout-12   5602ae8   final (GDS)      +24.1   0      +6.8    0         0      9,917   Don't-use and hold buffers
layout-13   91c7ec8   final (GDS)      +32.8   0      +5.9    0         0      9,906   Don't-use and hold buffers
layout-14   683956a   route            +41.7   0      +5.8    0         0      9,991   Layer RC: the path half
layout-15   b33c23b   final (GDS)      +31.5   0      +5.0    0         0      10,043  Layer RC: the path half
layout-16   f6c84c6   final (GDS)      +41.9   0      +4.7    0         0      10,100  Layer RC: the path half
layout-17   848cc64   final (GDS)      +28.7   0      +5.2    0         0      9,922   Clock-gate branches
layout-18   8b42990   final (GDS)      +16.1   0      +5.6    0         0      10,052  Clock-gate branches
v1.1        4b5d0cd   final (GDS)      +44.9   0      +5.7    0         0      10,025  Release 1.1
layout-19   f31e719   final (GDS)      +40.3   0      +7.2    0         0      9,875   Hold list with delay cells
layout-20   8eb7d17+  final (GDS)      +28.5   0      \-      0         0      \-      Clock network
layout-21   2a86d19   final (GDS)      +36.1   0      +5.1    0         0      9,981   Clock network
layout-22   bb17309   final (GDS)      +41.8   0      +6.2    0         0      9,796   Clock network
layout-23   9bdf975   final (GDS)      +17.0   0      \-      0         0      \-      Release 1.2
layout-24   eaad793   final (GDS)      +30.5   0      +8.0    0         0      9,820   Release 1.2
v1.2        bbbdeb5   final (GDS)      +30.5   0      +8.0    0         0      9,820   Release 1.2
eco1-1      a472c04+  final (GDS)      -53.0   \-     +8.0    0         0      \-      ECO 1
eco1-2      4bb45ac   final (GDS)      +30.5   0      +8.0    0         0      9,863   ECO 1
v1.3        066c7ff   final (GDS)      +30.5   0      +8.0    0         0      9,863   ECO 1
grade-1     452c5ae   final (GDS)      +31.2   0      +6.5    0         0      9,800   The 1.1 GHz grade
grade-2     452c5ae+  final (GDS)      +30.8   0      +9.6    0         0      9,843   The 1.1 GHz grade
grade-3     452c5ae+  clock tree       \-      \-     \-      \-        \-     \-      The 1.1 GHz grade
grade-4     de81999   final (GDS)      +31.8   0      +4.3    0         0      9,838   The 1.1 GHz grade
grade-5     3bb6f7e   final (GDS)      +31.8   0      +10.3   0         0      9,873   Release 2.0
grade-6     3d6fe81+  final (GDS)      +31.8   0      +10.3   0         0      9,873   The 1.1 GHz grade
grade-7     3d6fe81+  final (GDS)      +32.1   0      +10.3   0         0      9,881   The 1.1 GHz grade
grade-8     962b682+  global route     \-      \-     \-      0         \-     \-      The 1.1 GHz grade
candidate   3d6fe81   final (GDS)      +31.8   0      +10.3   0         0      9,873   Release 2.0
host-1      0fc73e5+  route            +30.7   0      +7.8    0         \-     \-      Host bus drivers
host-2      2bbb246   final (GDS)      +32.2   0      +8.6    0         0      9,927   Host bus drivers
host-3      3eb71b2   final (GDS)      +36.3   0      +8.6    0         0      9,927   Host bus drivers
v2.0        e4dde0e   final (GDS)      +36.3   0      +8.6    0         0      9,927   Release 2.0
rel21       f9da533   final (GDS)      +36.1   0      +7.2    0         0      10,175  Spare cells
rel21b      10cc40f   final (GDS)      +37.0   0      +8.9    0         0      10,203  Spare cells
v2.1        d0084c7   final (GDS)      +37.0   0      +8.9    0         0      10,203  Release 2.1
trial-1     d0084c7   metal ECO        -398.0  \-     \-      \-        \-     10,203  Metal-only ECO trial
trial-2     edad913   metal ECO route  -1,016  \-     \-      \-        \-     10,203  Metal-only ECO trial
eco2-1      draft     metal ECO        +37.0   0      +8.9    \-        0      10,203  ECO 2
eco2-2      draft     metal ECO        +37.0   0      +9.0    \-        0      10,203  ECO 2
eco2-3      0a5795e   metal ECO        +36.0   0      +9.0    \-        0      10,203  ECO 2
v2.2        b2deed2   metal ECO        +36.0   0      +9.0    \-        0      10,203  Release 2.2
rel23-1     47faada   final (GDS)      +37.9   0      +6.9    0         0      10,159  Release 2.3 recovery
rel23-3     47faada+  final (GDS)      +36.2   0      +9.3    0         0      10,076  Release 2.3 recovery
rel23-4     47faada+  clock tree       \-      \-     \-      \-        \-     \-      Release 2.3 recovery
rel23-5     47faada+  final (GDS)      +36.1   0      +9.7    0         0      10,121  Release 2.3 recovery
rel23-6     47faada+  final (GDS)      +36.4   0      +7.6    0         0      10,036  Release 2.3 recovery
rel23-7     47faada+  final (GDS)      +36.2   0      +8.9    0         0      10,085  Release 2.3 recovery
rel23-8     47faada+  final (GDS)      +37.1   0      +6.7    0         0      10,053  Release 2.3 recovery
rel23-9     47faada+  final (GDS)      +36.7   0      +9.0    0         0      10,126  Release 2.3 recovery
rel23-10    47faada+  final (GDS)      +37.1   0      \-      0         0      \-      Release 2.3 recovery
rel23-11    47faada+  final (GDS)      +36.4   0      +8.4    0         0      10,107  Release 2.3 recovery
rel23-12    d8f04a9   final (GDS)      +36.7   0      +9.0    0         0      10,126  Release 2.3 recovery
v2.3        4c992de   final (GDS)      +36.7   0      +9.0    0         0      10,126  Release 2.3
l6-1        31b5544+  detailed place   +65.5   0      -5.8    \-        \-     11,412  Six-lane trial synthesis and floorplan
l6-2        3807d8a   global route     +15.7   0      +10.0   1         \-     \-      Six-lane trial synthesis and floorplan
l6-3        3807d8a+  global route     +19.3   0      \-      4         \-     \-      Six-lane trial synthesis and floorplan
l6-4        aa6e075   final (GDS)      +37.0   0      +8.2    0         0      12,444  Six-lane first layout
l6-5        aa6e075+  final (GDS)      +37.0   0      +8.5    0         0      12,452  Six-lane first layout
l6-6        baf708c   global route     +24.6   0      \-      1         \-     \-      Six-lane first layout
l6-7        98f388c   final (GDS)      +36.4   0      +8.9    0         0      12,442  Six-lane first layout
v3.0        5f795d4   final (GDS)      +36.7   0      +9.0    0         0      10,126  Release 3.0
v3.0-l6     5f795d4   final (GDS)      +36.4   0      +8.9    0         0      12,442  Release 3.0
base-9f7    9f7204c   final (GDS)      +36.7   0      +9.0    0         0      10,126  Host reset and scan shift
hr-1        bd3d0f1   final (GDS)      +36.9   0      +6.4    0         0      10,100  Host reset and scan shift
hr-2        0dc0c2a   final (GDS)      +37.4   0      +8.7    0         0      10,101  Host reset and scan shift
hr-3        3c3f6a4   final (GDS)      +37.4   0      +8.7    0         0      10,101  Host reset and scan shift
hr-4        6c9652a   final (GDS)      +36.7   0      +6.6    0         0      10,140  Host reset and scan shift
l6-8        bd3d0f1   final (GDS)      +36.4   0      +9.1    0         0      12,377  Host reset and scan shift
l6-9        0dc0c2a   final (GDS)      +36.6   0      +7.5    0         0      12,351  Host reset and scan shift
l6-10       3c3f6a4   final (GDS)      +36.6   0      +7.5    0         0      12,351  Host reset and scan shift
l6-11       6c9652a   final (GDS)      +36.6   0      +7.5    0         0      12,351  Host reset and scan shift
v3.1        fa0cb20   final (GDS)      +36.7   0      +6.6    0         0      10,140  Release 3.1
v3.1-l6     fa0cb20   final (GDS)      +36.6   0      +7.5    0         0      12,351  Release 3.1
sp-1        195f914   final (GDS)      +36.5   0      +9.1    0         0      10,144  Spare reach, the tree's buffer distance and the metal-only stage
l6-12       195f914   final (GDS)      +36.5   0      +6.3    0         0      12,358  Spare reach, the tree's buffer distance and the metal-only stage
sp-2        18cfdf8   final (GDS)      +36.3   0      +8.5    0         0      10,107  Spare reach, the tree's buffer distance and the metal-only stage
l6-13       18cfdf8   final (GDS)      +36.7   0      +6.2    0         0      12,545  Spare reach, the tree's buffer distance and the metal-only stage
sp-3        18cfdf8+  final (GDS)      +36.3   0      +8.5    0         0      10,107  Spare reach, the tree's buffer distance and the metal-only stage
sp-4        18cfdf8+  global route     +19.7   0      \-      1         \-     \-      Spare reach, the tree's buffer distance and the metal-only stage
sp-5        fe7c1d0+  final (GDS)      +36.8   0      +6.7    0         0      10,108  Spare reach, the tree's buffer distance and the metal-only stage
l6-14       fe7c1d0+  final (GDS)      +36.9   0      +6.7    0         0      12,442  Spare reach, the tree's buffer distance and the metal-only stage
sp-6        fe7c1d0+  final (GDS)      +36.7   0      +9.2    0         0      10,181  Spare reach, the tree's buffer distance and the metal-only stage
l6-15       fe7c1d0+  final (GDS)      +36.3   0      +9.0    0         0      12,451  Spare reach, the tree's buffer distance and the metal-only stage
sp-7        4cdd48e   final (GDS)      +36.8   0      +6.7    0         0      10,108  Spare reach, the tree's buffer distance and the metal-only stage
l6-16       4cdd48e   final (GDS)      +36.9   0      +6.7    0         0      12,442  Spare reach, the tree's buffer distance and the metal-only stage
sp-8        40845e1   final (GDS)      +36.7   0      +6.1    0         0      10,202  Spare reach, the tree's buffer distance and the metal-only stage
l6-17       40845e1   final (GDS)      +36.5   0      +7.5    0         0      12,338  Spare reach, the tree's buffer distance and the metal-only stage
v3.2        273ff01   final (GDS)      +36.7   0      +6.1    0         0      10,202  Release 3.2
v3.2-l6     273ff01   final (GDS)      +36.5   0      +7.5    0         0      12,338  Release 3.2
ct-1        74a6777   final (GDS)      \-      \-     \-      0         \-     \-      Leaf clusters and wire models
ct-2        74a6777   global route     \-      \-     \-      1         \-     \-      Leaf clusters and wire models
ct-3        74a6777   final (GDS)      +36.9   0      +9.5    0         0      10,106  Leaf clusters and wire models
ct-4        74a6777   final (GDS)      +36.4   0      +9.5    0         0      10,107  Leaf clusters and wire models
ct-5        74a6777   final (GDS)      \-      \-     \-      0         \-     \-      Leaf clusters and wire models
ct-6        74a6777   final (GDS)      +36.2   0      +8.7    0         0      12,392  Leaf clusters and wire models
ct-7        74a6777   final (GDS)      +37.4   0      +8.6    0         0      12,387  Leaf clusters and wire models
ct-8        f93dff4   final (GDS)      +36.2   0      +9.2    0         0      10,116  Leaf clusters and wire models
ct-9        f93dff4   global route     \-      \-     \-      2         \-     \-      Leaf clusters and wire models
ct-10       6f5efc7   final (GDS)      +37.0   0      +8.3    0         0      12,360  Leaf clusters and wire models
v3.3        b3683b6   final (GDS)      +36.2   0      +9.2    0         0      10,116  Release 3.3
v3.3-l6     b3683b6   final (GDS)      +37.0   0      +8.3    0         0      12,360  Release 3.3
==========  ========  ===============  ======  =====  ======  ========  =====  ======  ===========================

Notes on the rows:

* place-1 used a netlist of a draft of the RTL before its first commit, and its hold figure is at SS with ideal clocks, before any hold repair.
* layout-1 started from a placement of ad575f0 (setup +49.4 ps placed, +18.5 ps after the clock tree, +31.2 ps routed). A partial sign-off run on its DEF and GDS passed slack, clocks, electrical, routing, placement, parasitics, DRC, LVS, grid and macros.
* layout-2 is layout-1 with the spine columns one M4 spacing apart (setup +38.8 ps placed, +26.6 ps after the clock tree, +49.1 ps at global route, +50.5 ps routed).
* layout-3 is layout-2 with the wire model fitted to extraction (Layer RC correlation) and the scan-enable repair at global route (setup +45.1 ps placed, +25.3 ps after the clock tree, +41.5 ps routed). Sign-off read +49.2 ps setup and +3.1 ps hold on it.
* layout-4 is layout-3 rebuilt by ``make signoff`` from a clean checkout; its DEF is identical.
* layout-5 is the RTL of 9a9da5e, whose egress pipes write only the staging entries of their own parity (about 960 fewer cells than layout-3), through the unchanged flow (setup +81.4 ps placed, +26.9 ps after the clock tree, +40.0 ps routed), with 8,395 hold buffers. The hand-off views and their checks were built on it. No whole sign-off ran on it.
* layout-6 is layout-5 with the scan chains stitched within clock-gate groups (setup +43.8 ps placed, +21.9 ps after the clock tree, +36.0 ps routed), with 5,934 hold buffers.
* layout-7 is layout-6 with each SRAM's last tree buffer taken out (setup +21.7 ps after the clock tree, +45.6 ps routed), with 5,218 hold buffers. The sign-off command's slack, clocks and electrical checks passed on it, with +55.6 ps setup at SS and +5.4 ps hold (TT).
* layout-8 is layout-5 routed without the router's timing mode, with the clock tree on the fitted clock wire values (the ``+`` marks a working tree, see Layer RC: the path half). The same change on layout-5's clock tree routed at +28.8 ps against +40.0 ps.
* layout-9 adds the scan-enable repair in each stage that loads the tree and synthesis on the fitted wire values (setup +60.6 ps placed, +23.3 ps after the clock tree, +50.0 ps at global route, +49.4 ps routed).
* layout-10 routes layout-9's flow with the wire values refitted on layouts 8 and 9 (setup +50.9 ps placed, +20.4 ps after the clock tree, +20.6 ps at global route, +12.0 ps routed). The sign-off command's slack check read +24.4 ps setup and +4.6 ps hold.
* layout-11 adds the chains by clock-gate group and the SRAM leaf change of layout-7 (setup +73.8 ps placed, +21.6 ps after the clock tree, +16.4 ps at global route, +8.9 ps routed), with 57,432 cells. The sign-off command's slack check read +31.1 ps setup and +5.6 ps hold.
* release is layout-11 rebuilt by ``make signoff`` from a clean checkout of 17d5869; its DEF is identical. The sign-off command gave SIGNOFF PASS with +31.1 ps setup at SS and +5.6 ps hold at FF.
* After the release, fcef327 moved the placement repair's own option into a hook of ``tools/``, and ``make final`` rebuilt the release layout with the same DEF.
* 5e56256 moved the clock cells, the port buffer and the pin layers into the technology set-up, and ``make final`` rebuilt the release layout with the same DEF again.
* layout-12 is the release flow with the don't-use list that allows NAND2x1p5 and NOR2x1p5 (setup +59.0 ps placed, +29.6 ps after the clock tree, +27.0 ps at global route, +24.5 ps routed), with 4,483 hold buffers. Its layer RC check failed on M2 (+10.0%).
* layout-13 adds the hold buffers from the set-up on layout-12's placement (setup +28.9 ps after the clock tree, +37.3 ps at global route, +33.8 ps routed), with 4,496 hold buffers. Its layer RC check failed on M2 (+7.8%). The sign-off command ran on neither.
* layout-14 adds the clock tree built without looking at the data paths and the rule on weak drivers of long nets (at 29 ps, with buffers) on layout-13's synthesis and placement (setup +59.0 ps placed, +41.9 ps after the clock tree, +39.7 ps at global route, +41.7 ps routed). Its routed nets went into the wire model fit with layout-13's. Trials between layout-13 and layout-14 are in Layer RC: the path half.
* layout-15 is layout-14's flow with the wire model refitted on layouts 13 and 14, from synthesis (setup +54.0 ps placed, +34.3 ps after the clock tree, +30.3 ps at global route, +31.8 ps routed). The sign-off command's slack check read +37.6 ps setup and +5.1 ps hold. Its routed nets went into the fit too.
* layout-16 is the flow refitted on layouts 13 to 15, with a via term in the capacitance fit (setup +70.1 ps placed, +32.9 ps after the clock tree, +40.7 ps at global route, +42.1 ps routed). The sign-off command's slack check read +50.8 ps setup and +5.5 ps hold. Layout-15 and layout-16 give the stage margins of release 1.1.
* layout-17 adds the clock gates sized to their unit's ungated registers, on the placement of the release 1.1 netlist (setup +65.4 ps placed, +39.2 ps after the clock tree, +20.2 ps at global route, +28.8 ps routed), with 4,083 hold buffers. The sign-off command's slack check read +41.7 ps setup and +5.4 ps hold. Its layer RC check failed on M6 (-5.7%), and its routed nets went into a refit.
* layout-18 is layout-17's flow refitted on layouts 13 to 15 and 17, from synthesis (setup +89.4 ps placed, +26.6 ps after the clock tree, +22.0 ps at global route, +16.5 ps routed). Its layer RC check failed on M2 (-5.2%). Refitted on five runs with it, the flow overflowed global routing by 2 on its next netlist (62d3af8), and release 1.1 returned to the flow of 1c72302 (Clock-gate branches).
* v1.1 is the release 1.1 flow, that of 1c72302 (the files of d85a386 and 4b5d0cd are the same), built by ``make signoff`` from a clean checkout of 4b5d0cd (setup +65.4 ps placed, +55.7 ps after the clock tree, +47.6 ps at global route, +45.1 ps routed), with 5,544 hold buffers. The sign-off command gave SIGNOFF PASS with +56.4 ps setup at SS and +6.3 ps hold at FF.
* layout-19 is the release 1.1 flow with the delay cells HB1xp67 and HB3xp67 on the hold list, on the release 1.1 placement, with 4,651 hold buffers. The sign-off command's slack check read +50.4 ps setup and +7.2 ps hold.
* layout-20 sizes the whole built tree to the 55 ps slew aim and its gates to their groups, on the release 1.1 placement, from a working tree between 8eb7d17 and 20c6fb1 (setup +65.4 ps placed, +35.8 ps after the clock tree, +24.3 ps at global route, +28.8 ps routed), with 5,591 hold buffers and 2.48 mW in the clock network. The sign-off command's slack check read +30.9 ps setup and +2.9 ps hold, the worst on the host bus into the host clock gate, and its clock check passed. Its flow hold and area figures were not kept.
* layout-21 keeps the host tree at the builder's sizes and adds the clock parasitics at global routing (setup +44.6 ps after the clock tree, +40.0 ps at global route, +36.4 ps routed), with 5,631 hold buffers. The sign-off command's slack check read +45.4 ps setup and +6.9 ps hold, and the layer RC check passed (paths -10.8 to +10.7 ps, M6 -4.9%). Its routed nets went into the fit of release 1.2.
* layout-22 adds the hold list with delay cells to layout-21 (setup +45.0 ps after the clock tree, +39.0 ps at global route, +42.0 ps routed), with 4,059 hold buffers. The sign-off command's slack check read +48.7 ps setup and +7.1 ps hold. Its layer RC check failed on M6 (-5.1%) with paths -9.2 to +10.1 ps. Its routed nets went into the fit of release 1.2.
* layout-23 is layout-22's flow with the wire model refitted on layouts 21 and 22, from synthesis (setup +74.6 ps placed, +21.8 ps after the clock tree, +13.0 ps at global route, +17.4 ps routed), with 4,000 hold buffers. The sign-off command's slack check read +24.4 ps setup and +8.7 ps hold, below release 1.0's +31.1 ps. Its layer RC check passed (paths -8.6 to +9.3 ps, every layer within 3.6%). Its flow hold and area figures were not kept.
* layout-24 is layout-23 with the repair on extracted wires aiming at 30 ps of setup (+30.6 ps routed, no cell added), with 4,000 hold buffers. The sign-off command's slack check read +36.8 ps setup and +9.0 ps hold, and its layer RC check passed. Layouts 23 and 24 give the stage margins of release 1.2.
* v1.2 is layout-24's flow built by ``make signoff`` from a clean checkout of bbbdeb5; its DEF is identical (sha256 776adceaa1e4). The sign-off command gave SIGNOFF PASS with +36.8 ps setup at SS and +9.0 ps hold at FF, and every own check passed.
* eco1-1 is ECO 1 on the release 1.2 final database from a working tree after a472c04, whose patch took the nearest start net of equal value. Its output ports missed setup at the flow's timing (-52.5 ps before the timing ECO step, 421 ends, and -53.0 ps after it). Its TNS and area were not kept. The sign-off command did not run on it.
* eco1-2 takes the shallowest start net of a value first (520 cells added, 432 swept, 16 repair buffers, 1,053 nets routed again). The sign-off command gave SIGNOFF PASS on it with +36.8 ps setup at SS and +9.0 ps hold at FF, and its record renewed the ECO level's rows of ``runs/signoff.csv``. Running its stages again gave the same final DEF (sha256 ad5cc2f6a267).
* v1.3 is ``make signoff`` from a clean checkout of 066c7ff: release 1.2's layout again (sha256 776adceaa1e4), then ECO 1 on it with eco1-2's final DEF (sha256 ad5cc2f6a267). The sign-off command gave SIGNOFF PASS at both levels with +36.8 ps setup at SS and +9.0 ps hold at FF, and every own check passed.
* grade-1 is the RTL with ECO 1's gate through the release 1.2 flow at the 1.1 GHz grade, every stage at 909 ps (setup +45.8 ps placed, +16.0 ps after the clock tree, +31.3 ps routed). The sign-off command at 1.1 GHz read +36.5 ps setup and +7.6 ps hold and failed only its record check, which had no row for that level. Its pins were not release 1.2's.
* grade-2 is grade-1 with the gated leaves of the core tree sized to their group's mean arrival (+23.1 ps after the clock tree, +30.9 ps routed), with 552 cells more than grade-1. It was not taken and not signed off.
* grade-3 aimed the gated leaves at their unit's ungated registers and was stopped inside the clock tree stage.
* grade-4 holds release 1.2's spines and places every signal pin from release 1.2's table (setup +46.3 ps placed, +18.9 ps after the clock tree, +32.2 ps routed), with 3,583 hold buffers. The sign-off command at 1.1 GHz read +40.0 ps setup and +3.9 ps hold, on host bus inputs, and passed with ``--record``, whose rows grade-5's replaced. grade-1, grade-2 and grade-4 give the stage margins of release 2.0.
* grade-5 is grade-4 with the ECO on the routed database lifting every end under 8 ps of hold (590 cells, 1,194 nets routed again), with 4,173 hold buffers.
* grade-6 is grade-5 with the host bus output nets timed on the trial route's parasitics from global routing on. Its final DEF is grade-5's (sha256 14e59c9895f5), and its layer RC path half at 1.0 GHz read -20.9 to +23.1 ps, 19 endpoints beyond 15 ps. It was not taken.
* grade-7 is grade-5 with the weak-driver rule applied to the extracted wires in the routed ECO (154 drivers resized or buffered). The check's figures did not move, and it was not taken or signed off.
* grade-8 judged the host pipe's drivers within 135 ps of failing setup and was stopped after global routing, where it had resized only 2 more drivers than grade-5.
* candidate, the release 2.0 candidate, is ``make signoff`` from a clean checkout of 3d6fe81, grade-5's flow, in 60 minutes. Its final DEF is grade-5's (sha256 14e59c9895f5). The sign-off command gave SIGNOFF PASS at both levels, +87.5 ps setup at 1.0 GHz and +40.1 ps at 1.1 GHz, +10.2 ps hold at FF, with the record compared. The own checks passed 8 of 8 at 1.1 GHz and 7 of 8 at 1.0 GHz, where the layer RC path half failed, so the run ended with an error and release 2.0 is a candidate, not tagged.
* host-1 sized every register that reaches an output port through buffers and inverters at global placement (530 of 560, by R * C_wire <= 35 ps), which detailed placement's setup repair took back before routing; routed, with +92.2 ps setup on clk_host. Its layer RC path half read -27.0 to +22.0 ps at 1.0 GHz (13 of 243 endpoints beyond 15 ps) and -15.4 to +6.5 ps at 1.1 GHz (2 beyond). It was not taken.
* host-2 judges the drivers of the host bus's port paths by R * C_wire <= 18 ps whatever their slack, at the clock tree and global routing (setup +32.7 ps routed), with 707 buffers beside drivers. Its layer RC path half read -13.3 to +5.2 ps at 1.0 GHz and -13.3 to +5.1 ps at 1.1 GHz, none beyond 15 ps. The sign-off command gave SIGNOFF PASS at both levels, with +87.0 ps setup at 1.0 GHz and +38.2 ps at 1.1 GHz, both below the candidate's, and +5.8 ps hold. It was not taken.
* host-3 is host-2 with the repair on extracted wires aiming at 36 ps of setup (+36.5 ps routed, final DEF sha256 53f4db88bf28). Its layer RC check read as host-2's, and the sign-off command's slack check at 1.1 GHz read +41.4 ps. Release 2.0 takes its flow.
* v2.0 is ``make signoff`` from a clean checkout of e4dde0e, host-3's flow, in 67 minutes. Its final DEF is host-3's (sha256 53f4db88bf28). The sign-off command gave SIGNOFF PASS at both levels, +87.0 ps setup at 1.0 GHz and +41.4 ps at 1.1 GHz, +5.8 ps hold at FF, and every own check passed at both levels; ``make views views-check`` passed on its database.
* rel21 is the first layout with spare cells (1,719 in 71 clusters). Its sign-off at 1.1 GHz passed every check but ``record`` (+40.8 ps setup, +8.3 ps hold), since the cell area had grown 2.5%. The floorplan check found the spares' supply pins unconnected at placement, and every core spare flop was in scan chain 7. It was not taken.
* rel21b connects the spares' supplies when they are placed and stitches each spare flop into the scan group of its nearest flop (final DEF sha256 169da712cb75). Its sign-off with ``--record`` passed at both levels, +104.6 ps setup at 1.0 GHz, +41.9 ps at 1.1 GHz and +10.6 ps hold. Release 2.1 takes its flow.
* v2.1 is ``make signoff`` from a clean checkout of d0084c7, rel21b's flow, in 67 minutes. Its final DEF is rel21b's. The sign-off command gave SIGNOFF PASS at both levels with the record compared, every own check passed at both, and ``make views views-check`` passed on its database.
* v2.2 is the release run: ``make signoff`` from a clean checkout of b2deed2 rebuilt the v2.1 layout (the same DEF) and ECO 2 on it (the same DEF as eco2-3); the ECO level at 1.0 GHz gave SIGNOFF FAIL on its count of bench runs, and both ECO levels gave SIGNOFF PASS with every own check in that build at 2caeef2, after two fixes of the rules (run record Release 2.2).
* eco2-1 to eco2-3 take ECO 2 onto the spares of the release 2.1 layout with the stage's rectification points (slack and hold in the flow's timing of the result, area the start's). eco2-1 and eco2-2 ran on the draft of the derivation that 0a5795e committed. eco2-1 failed its equivalence proof, eco2-2 broke the slew limit on one tag bit's net, and eco2-3 is the ECO, with SIGNOFF PASS at both levels.
* v2.3 is ``make signoff`` from a clean checkout of 4c992de, rel23-12's flow, in 76 minutes. Its final DEF is rel23-12's (sha256 72ef8a9b0336). The sign-off command gave SIGNOFF PASS at both levels, +102.0 ps setup at 1.0 GHz and +43.8 ps at 1.1 GHz, +10.2 ps hold at FF, with the record compared and the power goals met; every own check passed at both levels, the development change went through the metal-only stage, and ``make views views-check`` passed with the LEF release 2.1's.
* rel23-1 to rel23-12 are the respin of release 2.3 from the RTL with ECO 2 folded in, the spare flops on their nearest flop's branch from rel23-1, and the tree and hold changes that run record Release 2.3 recovery gives layout by layout (hold buffers by class, clock figures, the taps tried for the ingress data gates). rel23-2 repeated rel23-1 and is not listed. rel23-4 stopped in the clock tree stage on an SRAM clocked 51 ps after the mean, and rel23-10 in the final clock report on port registers 49.7 ps ahead of it. rel23-11's first route stopped on the scan-enable tree, and the row is its second run. rel23-12 is rel23-9's flow as committed and repeats its figures and hold buffers class by class. Its final DEF has sha256 72ef8a9b0336, and release 2.3 takes its flow.
* trial-1 and trial-2 take the trial change onto the spares of the release layout with the metal-only ECO stage (slack at SS at 909 ps in the flow's timing of the result, area the start's). trial-1 derived an incomplete patch on random patterns and failed its equivalence proof. trial-2 derived on scenarios, took 344 spares and stopped at its finishing step's scan-enable check. Neither was signed off.
* The own IR run on layout-3 with the workload's activity is recorded in Own IR drop on the workload.
* The l6 rows are the six-lane derivative ``cyanite_rre_l6``, built at 1000 ps in its own folder, so their slack is at 1000 ps and not at the four-lane flow's 909 ps. l6-1 placed with the spare planner that searched short rows past their length (``+``: the change was not yet committed) and left a register 30.7 um from its cluster. l6-2 kept the planner of 3807d8a and the tree's sizing pass (skew 78.1 ps at SS). l6-3 kept the builder's sizes (skew 22.0 ps at the tree stage). l6-4 added the soft blockages at the pin corners, and its DEF was built again by ``make signoff LANES=6 BUILD=build/l6`` with the same sha256 (e4ec3581a66f). l6-5 had a wire model fitted on l6-4 alone (``+``), l6-6 and l6-7 the model fitted on v2.3 and l6-4, and l6-7 the vertical route reserve of a fifth. v3.0 and v3.0-l6 are the release run's two blocks, whose final DEFs are v2.3's and l6-7's.
* base-9f7 is release 2.3's layout built again from the RTL of 9f7204c on the machine of the hr runs, to the same final DEF (sha256 72ef8a9b0336), so its figures are v3.0's. hr-1 to hr-4 are the four-lane block with the host data gate and the assertions mended: hr-1 with the tree builder free to copy clock network cells, which stopped the final clock report on port registers 55.5 ps from the mean; hr-2 without the copies, which sign-off's electrical check failed on two scan enables over 320 ps; hr-3 with the scan-enable check matching bus registers' pins (final DEF sha256 d2d9ce371851), which CI's spare-distance check failed; hr-4 with spare clusters from 22.5 um (final DEF sha256 f280dfdeabc7). l6-8 to l6-11 are the derivative with the same changes, l6-10's and l6-11's final DEF sha256 312caf05ad05.
* v3.1 and v3.1-l6 are the release run's two blocks, whose final DEFs are hr-4's and l6-11's.
* sp-1 and l6-12 made the spare plan and the scan order after the timed placement, which kept every register within 22.4 um of a cluster but gave the four-lane core tree 1,115 buffers and 342.0 ps of insertion at SS. sp-2 and l6-13 top the first plan up after the timed placement (1,819 and 2,191 spares) with release 3.1's tree stage; l6-13's tree took 1,505 buffers and 361.0 ps of insertion. sp-3 evened the tree over up to six rounds and gave sp-2's final DEF (sha256 aa6359f7a89c). sp-4 sized only the leaf buffers and stopped at global routing on an overflow of 1. sp-5 and l6-14 take the tree of least clock power among the builder's own buffer distance, 100 and 120 um (four-lane final DEF sha256 e3b95d42bc2b), sp-6 and l6-15 the least power among five distances whose lane gate groups lay within 13.8 ps in the trial, which was not taken. sp-7 and l6-16 are the committed flow of sp-5 built again, sp-7 to sp-5's DEF and l6-16 to sha256 80cb42686e4a (l6-14's DEF was not kept); their added spare flops left the core chains 926 to 929 flops long, which CI's floorplan check failed. sp-8 and l6-17 stitch the chains again after the top-up (final DEFs sha256 8abca5e302d4 and ae6634730b5b), and release 3.2 takes their flow.
* v3.2 and v3.2-l6 are the release run's two blocks, whose final DEFs are sp-8's and l6-17's.
* ct-1 to ct-7 build the clock tree with the leaves capped, on release 3.2's placements and with release 3.2's wire models, from working trees of 74a6777 whose tree stage differed only in the settings that run record Leaf clusters and wire models gives for each (ct-1 to ct-4 four-lane, ct-5 to ct-7 the derivative). ct-1, ct-2 and ct-5 were built in folders that later runs reused, so only the figures in the record remain of them. Release 3.2 takes ct-4's and ct-7's settings (2826593), and the wire models are fitted on ct-3, ct-4, ct-6, ct-7 and both blocks of v3.2 built again to their release DEFs (f93dff4). ct-8 to ct-10 are both blocks with the refitted models; ct-10 is ct-9 with the derivative's timed placement routability-driven (6f5efc7).
* v3.3 and v3.3-l6 are the release run's two blocks, whose final DEFs are ct-8's and ct-10's.
