Hold list with delay cells
==========================

Release 1.1 carries 5,544 hold buffers among 58,252 placed cells (467.8 um2). Hold repair could use only BUFx2 and BUFx4 in RVT. The kit's delay cells HB1xp67 to HB4xp67 are made for hold repair, but the weak-drive rule of the don't-use list bars them, because that rule is meant for logic on long wires. This record gives the cause of each class of hold buffer in the release layout, the delay cells freed for hold repair alone, and a full run with them (layout-19).

Causes by class
---------------

The figures come from the release 1.1 final database (build of 4b5d0cd) timed at FF on its own FF SPEF in func mode. For every hold buffer we took the worst hold path through it. The unbuffered slack is that path's slack minus the delay that its hold buffers add. The hold report's classes are those of ``make hold-report``.

==========  =====  ================================================  ===============  ===================
Class       Cells  Worst path through the buffer                     Slack at FF      Unbuffered slack
==========  =====  ================================================  ===============  ===================
Port        2,888  input port to register (2,831), to SI (57)        +34.4 (median)   -29.0 (-33.3 worst)
SRAM        1,364  register to SRAM input                            +37.9            +0.1 (-26.8 worst)
Register    1,176  input port through logic to register (984),       +34.8, +30.6     -15.0, +13.9
                   register to register (192)
Scan        73     register QN to SI                                 +26.6            +8.0 (+1.4 worst)
Logic       43     register to SRAM input through logic (42)         +34.2            -4.0
==========  =====  ================================================  ===============  ===================

Ports. A port's minimum input delay of 0 counts from the early clock arrival at the register nearest the mean, and the capturing register's late arrival is compared with it. At FF the clk_core insertion is 196 ps, so the 5% derates alone open about 20 ps between the two, and the reference pin shares no clock path with the capturing register from which pessimism could be given back. With the 8 ps uncertainty and the register's hold time, an ``in_data`` path needs 28 ps of skew plus 16 ps beyond the capture edge, against 15 ps of its own delay. For ``hbus_in_data[231]`` the reference arrives at 135.5 ps and the capturing register at 156.4 ps, and it needs 36.2 ps in all. Because the derate scales with insertion, a shorter tree lowers this class directly, and a minimum input delay from integration would take the same amount off every port. The port paths also end with about 34 ps of slack at FF against the 8 ps margin. They were padded at the clock tree (slack 14.2 ps at FF there) and again at global routing, where 1,050 port buffers were added, and the routed clock no longer needs that much.

SRAM inputs. The macro's library hold time is 50 ps, and its clock arrives within 8.4 ps of the registers' mean at FF (``sram_offset_ps``). The required time sits 45.4 ps after the SRAM clock at the median, and a write path gives 24 ps after its register's output, so half of these paths need padding for the margin alone. The clock tree stage took out no SRAM leaf buffer in release 1.1 (``sram_leaf_buffers_removed 0``), so the SRAMs are no longer clocked ahead of the registers as in layout-7. Clocking them 20 ps ahead would lower this class.

Between registers. Most buffers of this class lie on port paths through logic (984, mainly ingress), which need about 15 ps for the cause given above. Only 192 lie on register-to-register paths. On the final parasitics those paths would meet hold without them (+13.9 ps at the median, +1.0 ps worst), so they were placed for the skew between clock-gate groups that the estimates at the clock tree gave (10.2 to 18.2 ps at SS in the release). Balancing the gate groups (layout-17) lowers this class.

Scan. These are QN-to-SI links where a chain passes from one gate group to the next, with no logic between (0.1 ps of wire). They would meet hold without the buffer at FF in the final layout, and were placed for the same gate-group skew.

Delay cells for hold repair
---------------------------

The set-up now lists HB1xp67 and HB3xp67 in RVT on the hold list, with a reason of their own. They stay on the don't-use list, so synthesis, logic and setup repair do not use them, and the set-up fails when a barred cell is on the hold list without that reason or when the reason names a cell that is not on the list (both seen on altered inputs). The stages free them only for a repair call that repairs hold alone. Freed for the clock tree stage's combined setup and hold call, they changed setup repair's choices, and core setup after the tree fell from +55.7 to +39.3 ps. Setup repair first with the cells barred and hold repair after it with them freed kept +55.7 ps, so the clock tree and global-route stages now make two calls. The repair after detailed routing mixes setup and hold, so it keeps them barred.

The sizes and threshold voltage were chosen by repeating the clock tree stage on the release placement (setup then hold, 8 ps margin):

================================  ============  ==========  ==========  =======
Hold list                         Hold buffers  Area (um2)  Setup (ps)  Hold FF
================================  ============  ==========  ==========  =======
BUFx2, BUFx4 (RVT)                3,911         325.2       +55.7       +7.3
with HB1 to HB4 (RVT)             2,173         159.2       +55.7       +8.5
with HB1 and HB3 (RVT)            2,451         177.2       +55.7       +8.5
with HB1 (RVT)                    3,791         235.2       +55.7       +8.5
with HB1 to HB4 (LVT or SLVT)     3,911         325.2       +55.7       +7.3
================================  ============  ==========  ==========  =======

Given LVT or SLVT delay cells, hold repair never took them. HB1 to HB4 gave the fewest buffers, but global routing then overflowed by 2 at one M3 cell, both with the split calls and with the release's single call (+31.0 and +30.9 ps on the global routes). With HB1 and HB3 it passed with +41.4 ps, so the list holds those two.

Results
-------

Layout-19 is ``make final`` with the list of HB1 and HB3 (f31e719), from the technology set-up on. The placement is the release's (placed DEF sha256 a56e325d7b7d74ba), so differences start at the clock tree. Counts are those of the hold report at each stage, setup is clk_core at SS and hold the worst of both clocks at FF, on the flow's own parasitics (ps).

============  ===================  ===================
Figure        Release 1.1          Layout-19
============  ===================  ===================
Clock tree    3,908 / 325.3        2,451 / 177.2
Global route  5,389                4,531
Final port    2,888 / 250.7        2,581 / 172.8
Final SRAM    1,364 / 107.1        926 / 58.1
Final reg.    1,176 / 100.8        1,061 / 76.3
Final scan    73 / 5.5             78 / 4.6
Final logic   43 / 3.7             5 / 0.4
Final total   5,544 / 467.8        4,651 / 312.3
Setup, tree   +55.7                +55.7
Setup, GR     +47.6                +41.4
Setup, final  +44.9 (host +63.8)   +40.3 (host +63.2)
Hold, final   +5.7                 +7.2
Cells         58,252               57,364
Cell area     10,025.5             9,874.8
============  ===================  ===================

The delay cells cut hold buffers by 893 and their area by a third, and hold at FF rose to +7.2 ps. The aim of fewer than 4,000 buffers was not reached, because global routing still adds about 2,000 buffers, most at the ports. Core setup at SS ended 4.6 ps below the release's flow figure, so that aim was missed as well. The worst setup paths on the global routes do not pass through a hold buffer, and the loss comes from the different repair after the tree.

``make hold-report`` fails on layout-19. The global-route hold call resized one existing setup buffer (``load_slew4049``, BUFx2) to HB1xp67, and the report stops on a delay cell outside a hold cell. Hold repair resizes cells as well as inserting them, so the check cannot tell that resize from a setup repair's use. It stays as written until the hold call is kept from resizing other cells or the check is given a rule for it. The off-list check also failed as it should on a copy of the final database with one hold buffer set to HB1xp67 in LVT.

The sign-off slack check (``signoff run --only slack``) passed on layout-19, all 36 items, with setup +50.4 ps and hold +7.2 ps, against +56.4 and +6.3 ps for release 1.1.

Not run: the sign-off command apart from its slack check, the own checks, equivalence, the scan shift and the views. The register and scan classes were not traced back to the stage estimates that placed them, so their cause rests on the final timing and the release's gate-group spread.
