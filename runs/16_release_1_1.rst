Release 1.1
===========

The release run is ``make signoff`` in a clean checkout of commit 4b5d0cd, with an empty build folder and an empty HOME, at the flow's fixed thread count, in a folder beside the locked limits so that the lock was compared. The RTL is that of release 1.0. The run built the layout of the release 1.1 flow (final DEF sha256 1017fab2f44ed577), the same DEF as the two earlier builds of that flow's files (1c72302 and d85a386), and took 22 minutes with the own checks. ``make views views-check`` then built and read back every hand-off view from the same database in 46 seconds.

An earlier run of the same files failed only the sign-off command's record check (setup slack +56.4 ps against the recorded +31.1 ps of release 1.0). ``signoff run --record`` on its build renewed ``runs/signoff.csv`` (4b5d0cd), and this run compared against it.

The sign-off command's verdict:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  mutants      2 of 2 items passed, 706 s
   PASS  clocks       16 of 16 items passed, 1086 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_beat_cycles=3.993 synth_cells=46536 die_area_um2=37646 core_area_um2=35981 cell_area_um2=10025
     wire_length_um=5.9288e+05 power_mw=75.029 period_ns=1 setup_slack_ns=0.056375 hold_slack_ns=0.006256
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks:

::

   SCAN PASS: 18 chains
   VT MIX PASS: SLVT 3.42% of the standard cells, limit 28%
   OUTLINE PASS: die 37645.8 um2, aspect 1.200, utilization 55.56%
   ir drop: VDD at the worst offset (45.0, 10.0) um 14.40 mV (2.057%) from 12 pads, 255 points, limit 3%
   ir drop: VSS at the worst offset (25.0, 40.0) um 13.10 mV (1.871%) from 12 pads, 255 points, limit 3%
   IR DROP PASS: both rails within 3% at every offset of the bump grid
   power: total            75.03        75.03   -0.00 mW (-0.0%)
   rc correlation: worst 200 setup endpoints of each view, 219 in all: estimate minus extracted slack from -18.8 to +16.1 ps, mean -3.3 ps
   RC CORRELATION FAIL: 1 of 7 figures outside their limits
   STAGE MARGINS PASS: every stage falls by less than its margin
   XCHECK PASS
   own checks: 6 passed, failed: own-rc

``make signoff`` therefore ended with exit status 2 on the one open item, the path half of the layer RC result, which ``signoff/pending`` lists with its figure, its causes and the five attempts (run record Layer RC: the path half). The per-layer half passes, every layer within 3.6% on a layout that was not in the fit. The block is not signed off. Every other target is met.

==========================================  ======================  ======================
Figure                                      Release 1.0 (17d5869)   Release 1.1 (4b5d0cd)
==========================================  ======================  ======================
Setup slack at SS, func                     +31.1 ps                +56.4 ps
Hold slack at FF                            +5.6 ps                 +6.3 ps
Setup slack at SS, shift                    +742.1 ps               +729.4 ps
Synthesized cells                           46,461                  46,536
Placed cells                                57,432                  58,252
Hold buffers (count, area)                  5,372, 453.3 um2        5,544, 467.8 um2
Standard-cell area                          9,943.1 um2             10,025.5 um2
Final utilization                           55.33%                  55.56%
SLVT share of cells                         2.72%                   3.42%
Clock insertion at SS (clk_core)            258.3 ps                316.4 ps
Gate-group spread of a lane at SS           8.5 to 12.9 ps          10.2 to 18.2 ps
Power on the workload                       74.78 mW                75.03 mW
Static drop at the bump grid (sign-off)     1.45%                   1.41%
Worst-offset drop, own run                  2.06% VDD, 1.87% VSS    2.06% VDD, 1.87% VSS
Layer RC per layer, worst                   2.1%                    3.6%
Layer RC paths                              -12.2 to +20.4 ps       -18.8 to +16.1 ps
Endpoints beyond 15 ps                      10 of 209               6 of 219
Stage margins (place, tree, route)          80, 30, 20 ps           55, 20, 20 ps
==========================================  ======================  ======================

The flow's changes behind the difference are the clock tree built without skew on purpose, the rule on weak drivers of long near-critical nets, the hold buffers and clock cells taken from the technology set-up, the don't-use list that allows NAND2x1p5 and NOR2x1p5, and the wire model fitted without a via term on layouts 13 to 15. The longer tree and the gate-group spreads are discussed in the run record Clock-gate branches. The gate sizing that balanced the groups is not in this release.

The worst setup path at SS runs from ``gen_lane[2].u_lane.l2_bin2_keep`` to ``gen_lane[2].u_lane.l3_bin2[60]``. The worst hold path at FF, in both modes, runs from the input port ``hbus_in_data[231]`` to ``u_host_pipe.data_q[231]``, whose budget allows no minimum input delay. The worst path of each mode, corner and check is excerpted in ``runs/release_1_1_paths.txt``.

The views check passed on the release database: pins equal in abstract, DEF and GDS (2,159 signal and 2 supply pins), and each corner's timing model within 0.82 ps of the in-context port timing (tolerance 2 ps). Without the derates in the top, the models' outputs differ by up to 19.7 ps late and 15.6 ps early at FF, as the integration notes describe. The README picture is the floorplan of the release layout, drawn by ``make readme-picture``.

Not run: the testbench on the netlists at other lane counts, the contribution limit run in the sign-off bench (which holds twelve runs, so it runs in ``make sim-all`` and CI), and a chip-level timing of the views, which belongs to the chip. The figure table of the integration notes stays that of release 1.0.
