Release 1.0
===========

The release run is ``make signoff`` in a clean checkout of commit 17d5869, with an empty build folder and an empty HOME, at the flow's fixed thread count. It rebuilt layout-11 of the runs table exactly (final DEF sha256 b5d3519551939232, as in the sign-off run that recorded ``runs/signoff.csv``) and took 31 minutes. ``make views views-check`` then built and read back every hand-off view from the same database.

The sign-off command's verdict:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 965 s
   PASS  clocks       16 of 16 items passed, 1512 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_beat_cycles=3.993 synth_cells=46461 die_area_um2=37646 core_area_um2=35981 cell_area_um2=9943.1
     wire_length_um=6.0316e+05 power_mw=74.78 period_ns=1 setup_slack_ns=0.031125 hold_slack_ns=0.005641
     timed_endpoints=65348 exceptions=4 excepted_endpoints=8 max_delays_ns=0.8
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks:

::

   SCAN PASS: 18 chains
   VT MIX PASS: SLVT 2.72% of the standard cells, limit 28%
   OUTLINE PASS: die 37645.8 um2, aspect 1.200, utilization 55.33%
   ir drop: VDD at the worst offset (45.0, 10.0) um 14.40 mV (2.057%) from 12 pads, 255 points, limit 3%
   ir drop: VSS at the worst offset (25.0, 40.0) um 13.10 mV (1.871%) from 12 pads, 255 points, limit 3%
   IR DROP PASS: both rails within 3% at every offset of the bump grid
   power: total            74.80        74.78   +0.02 mW (+0.0%)
   rc correlation: worst 200 setup endpoints of each view, 209 in all: estimate minus extracted slack from -12.2 to +20.4 ps, mean +1.8 ps
   RC CORRELATION FAIL: 1 of 7 figures outside their limits
   STAGE MARGINS PASS: every stage falls by less than its margin
   XCHECK PASS
   own checks: 6 passed, failed: own-rc

So ``make signoff`` ended with exit status 2 on the one open item, the path half of the layer RC result, which ``signoff/pending`` lists with its figure, its cause and the three attempts (run record Layer RC: the path half). The block is not signed off. Every other target is met.

==========================================  ======================  ======================
Figure                                      Layout-3 (309ff53)      Release (17d5869)
==========================================  ======================  ======================
Setup slack at SS, func                     +49.2 ps                +31.1 ps
Hold slack at FF                            +3.1 ps                 +5.6 ps
Setup slack at SS, shift                    +742.6 ps               +742.1 ps
Synthesized cells                           47,376                  46,461
Placed cells                                62,213                  57,432
Hold buffers (count, area)                  9,181, 731.8 um2        5,372, 453.3 um2
Standard-cell area                          10,416.7 um2            9,943.1 um2
Final utilization                           56.65%                  55.33%
Power on the workload                       75.07 mW                74.78 mW
Static drop at the bump grid (sign-off)     1.42%                   1.45%
Worst-offset drop, own run                  2.36% (activity 0.1)    2.06% (workload)
Layer RC per layer, worst                   2.7% (in the fit)       2.1% (not in the fit)
Layer RC paths                              -31.4 to +8.5 ps        -12.2 to +20.4 ps
Endpoints beyond 15 ps                      69 of 233               10 of 209
==========================================  ======================  ======================

The worst setup path at SS runs from ``gen_lane[3].u_lane.l2_read_bin2[35]`` to ``gen_lane[3].u_lane.l3_bin2[51]``, through the lane's shift and add. The worst hold path at FF, in both modes, runs from the input port ``hbus_in_data[361]`` to ``u_host_pipe.data_q[361]``, whose budget allows no minimum input delay. The worst path of each mode, corner and check is excerpted in ``runs/release_1_0_paths.txt``.

The views check passed on the release database: pins equal in abstract, DEF and GDS (2,159 signal and 2 supply pins), and each corner's timing model within 0.7 ps of the in-context port timing (tolerance 2 ps). The layout picture of the README is that of the release layout.

Not run: the testbench on the netlists at other lane counts, and a chip-level timing of the views, which belongs to the chip.
