Release 3.3
===========

Release 3.3 is ``make signoff`` in a clean checkout of b3683b6 with an empty build folder and HOME, the flow of ct-8 and ct-10 (run record Leaf clusters and wire models). It is not signed off: the project's own checks leave open rows at the four-lane 1.0 GHz level and the derivative.

The run took 122 minutes and ended as follows:

::

   signoff (LANES = 6): failed: none
   signoff (LANES = 4): failed: cyanite_rre_1g1

The four-lane block
-------------------

The run built the four-lane layout from synthesis to ct-8's final DEF again (sha256 1ef7322cd2cb). The spare check passed with the farthest register 21.8 um from its cluster.

::

   figures: ... cell_area_um2=10116 wire_length_um=6.0207e+05 power_mw=74.756 period_ns=1 setup_slack_ns=0.11245 hold_slack_ns=0.008909
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: the clock network takes 2.6202 mW, over the goal of 2.581 mW
   rc correlation: 1 of 213 endpoints differ by more than 15 ps
   own checks at cyanite_rre: 7 passed, open: own-rc, failed: none

The worst setup path at 1.0 GHz is ``hbus_in_side[0]`` into the host pipe's data clock gate (+112.5 ps) and the worst hold path at FF ``hbus_in_data[157]`` into its data register (+8.9 ps). Every layer of the layer RC check lies within 2.9% (M3 +2.9%, M6 +0.5%), and the path half misses on one endpoint, ``u_host_pipe.side_q[7]``, at -17.2 ps, which run record Leaf clusters and wire models traces to a stub that the repair after detailed routing made. The clock network takes 2.6202 mW at TT, and both rows were open in ``signoff/pending``. The final clock report gives 322.0 ps of core insertion and 34.6 ps of skew at SS, with lane spreads of 4.8 to 9.0 ps, and ``make hold-report HOLD_STAGE=final`` in the release build gives 3,355 hold buffers (port 2,005, SRAM 1,117, register 151, scan 81, logic 1).

At 1.1 GHz the sign-off command gave SIGNOFF PASS with +42.1 ps of setup (``compress_carry[89]`` into ``add_total[136]`` in finalizer pipe 1) and 78.781 mW against the goal of 78.87 mW. The layer RC check passed there (0 of 211 endpoints beyond 15 ps, -9.2 to +11.7 ps), but ``signoff/pending`` still held its row from release 3.2, so the level failed its own checks as it must (``own-rc passed, but signoff/pending lists it: remove the row``). The row was taken out at 607ab10, which changes no flow input, and ``make signoff-level SIGNOFF_LEVEL=cyanite_rre_1g1`` ran again in the release build in 27 minutes, with the same figures:

::

   SIGNOFF PASS cyanite_rre_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre_1g1: 8 passed, open: none, failed: none

``runs/release_3_3_paths.txt`` holds the worst path of each of that level's timing reports. The views check passed with the LEF release 2.1's byte for byte (sha256 ff1e3147cd2c).

The metal-only stage took the flow guide's development change onto the release layout: one rectification point, 6 spares in 5 clusters, one spare clock pin moved, 20 nets spliced from the reroute, the proof EQUIVALENT, 32,901 points equal on 524,288 patterns, every failing case failing and all 18 chains shifting. The touched nets have +8.1 ps of hold at FF (release 3.2 -3.7 ps).

The derivative
--------------

The run then built the derivative from synthesis in ``build/l6`` to ct-10's final DEF again (sha256 0ab3ab03e453), and the spare check passed with the farthest register 21.7 um from its cluster.

::

   figures: ... cell_area_um2=12360 wire_length_um=8.429e+05 power_mw=103.43 period_ns=1 setup_slack_ns=0.045732 hold_slack_ns=0.008106
   SIGNOFF PASS cyanite_rre_l6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rc correlation: worst 200 setup endpoints of each view, 211 in all: estimate minus extracted slack from -16.4 to +5.4 ps, mean -4.6 ps
   own checks at cyanite_rre_l6: 7 passed, open: own-rc, failed: none

The worst setup path is inside lane 2, ``l2_forward`` into ``l3_bin2[40]`` (+45.7 ps), and the worst hold path at FF ``hbus_in_data[242]`` into its data register (+8.1 ps); ``runs/release_3_3_l6_paths.txt`` holds the worst path of each report. The layer half of the layer RC check passed (every layer within 2.1%), and 3 of the worst 211 endpoints lie beyond 15 ps. The views check passed with a new LEF (sha256 6f004d229750). Its pins follow the spines that the derivative's synthesis sets, and with the derivative's own wire model 1,760 of its 2,159 signal pins moved, by 2.3 um at the median. The final clock report gives 346.2 ps of insertion and 39.3 ps of skew, and the hold report 3,816 hold buffers.

Against release 3.2
-------------------

=========================================  ============  ============  ============  ============
Figure                                     Four-lane     Four-lane     Derivative    Derivative
                                           3.2           3.3           3.2           3.3
=========================================  ============  ============  ============  ============
Setup at SS, 1.0 GHz (ps)                  +107.1        +112.5        +43.9         +45.7
Setup at SS, 1.1 GHz (ps)                  +42.8         +42.1         \-            \-
Hold at FF (ps)                            +8.0          +8.9          +8.1          +8.1
Workload power, 1.0 GHz (mW)               74.83         74.76         103.26        103.43
Clock network at TT (mW)                   2.6602        2.6202        \-            3.4205
Core insertion at SS (ps)                  348.2         322.0         289.5         346.2
Hold buffers, register class and all       1,263, 4,332  151, 3,355    196, 3,435    551, 3,816
Layer RC, worst layer                      M6 +5.4%      M3 +2.9%      M2 -5.1%      M7 -2.1%
Worst 200 paths, endpoints beyond 15 ps    0 of 223      1 of 213      2 of 214      3 of 211
=========================================  ============  ============  ============  ============

CI
--

CI passed 17 of 17 on b3683b6 in 1,440 s beside the release run, over its 20-minute aim. The later commits change the pending rows and documents.
