Release 3.2
===========

Release 3.2 is ``make signoff`` in a clean checkout of 273ff01 with an empty build folder and HOME, the flow of sp-8 and l6-17 (run record Spare reach, the tree's buffer distance and the metal-only stage). It is not signed off: the project's own checks leave open rows at both four-lane levels.

The run took 136 minutes and ended as follows:

::

   signoff (LANES = 6): failed: cyanite_rre_l6
   signoff (LANES = 4): failed: cyanite_rre cyanite_rre_1g1 meco-dev derivative

The four-lane block
-------------------

The run built the four-lane layout from synthesis to sp-8's final DEF again (sha256 8abca5e302d4). The spare check passed with the farthest register 23.0 um from its cluster.

::

   figures: ... cell_area_um2=10202 wire_length_um=6.0469e+05 power_mw=74.831 period_ns=1 setup_slack_ns=0.10711 hold_slack_ns=0.008018
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power-groups: the clock network takes 2.6602 mW, over the goal of 2.581 mW
   RC CORRELATION FAIL: 1 of 7 figures outside their limits                     (M6 capacitance +5.4%)
   own checks at cyanite_rre: 7 passed, open: none, failed: own-rc

The worst setup path at 1.0 GHz is ``hbus_in_side[0]`` into the host pipe's data clock gate (+107.1 ps) and the worst hold path at FF ``hbus_in_data[127]`` into its data register (+8.0 ps). The layer RC check failed on M6, whose capacitance in the four-lane wire model lies 5.4% over the fit on extraction, while its worst 200 paths stayed within 15 ps (-12.3 to +6.8 ps). No dev layout of this change set had run that check on sp-8, so its rows in ``signoff/pending`` were written after the run.

The 1.1 GHz level did not run in the release run. An earlier release run of ad0f6ce, whose stop had not taken effect, was still running when this one started, in the same build folder, and its sign-off of ``cyanite_rre_1g1`` wrote into ``build/signoff/cyanite_rre_1g1``, so the sign-off command refused that folder (``holds files that signoff did not write``). The earlier run then ended on its deleted checkout. After both had ended, the folder was emptied and ``make signoff-level SIGNOFF_LEVEL=cyanite_rre_1g1`` ran in the release build at 273ff01:

::

   figures: ... power_mw=78.868 period_ns=0.909 setup_slack_ns=0.042804 hold_slack_ns=0.008018
   SIGNOFF PASS cyanite_rre_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre_1g1: 7 passed, open: none, failed: own-rc

The worst setup path at 1.1 GHz is inside lane 3, ``l2_forward`` into ``l3_bin1[40]``, and ``runs/release_3_2_paths.txt`` holds the worst path of each of that level's timing reports. The workload power of 78.868 mW meets the goal of 78.87 mW by 0.002 mW. The views check passed with the LEF release 2.1's byte for byte (sha256 ff1e3147cd2c).

The release run's metal-only step stopped on the clock-reach check's failing case, which passed at 0.1 um because a spare flop already on the ungated tree met any reach (run record Spare reach, the tree's buffer distance and the metal-only stage). With the fix of 743f7da in the two files of the stage that it changes, ``make meco-dev`` then passed in the release build in 16 minutes: one rectification point, 6 spares, one spare clock pin moved 17.7 um, 21 nets rerouted, the proof EQUIVALENT, 32,901 points equal on 524,288 patterns, every failing case failing and all 18 chains shifting. The result's final DEF (sha256 1a039247a871) is the dev build's. Its touched nets read -3.7 ps of hold at FF, which the stage does not judge.

The derivative
--------------

The run then built the derivative from synthesis in ``build/l6`` to l6-17's final DEF again (sha256 ae6634730b5b), and the spare check passed with the farthest register 22.3 um from its cluster.

::

   figures: ... cell_area_um2=12338 wire_length_um=8.523e+05 power_mw=103.26 period_ns=1 setup_slack_ns=0.043855 hold_slack_ns=0.008057
   SIGNOFF PASS cyanite_rre_l6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rc correlation: worst 200 setup endpoints of each view, 214 in all: estimate minus extracted slack from -16.8 to +7.0 ps
   RC CORRELATION FAIL: 2 of 7 figures outside their limits                     (M2 capacitance -5.1%, two paths)
   own checks at cyanite_rre_l6: 7 passed, open: none, failed: own-rc

The worst setup path is inside lane 2, ``l2_bin2_keep`` into ``l3_bin2[31]`` (+43.9 ps), and the worst hold path at FF the scan link from ``spare_c62_flop_1`` into lane 1's ``stored_op[56]`` (+8.1 ps); ``runs/release_3_2_l6_paths.txt`` holds the worst path of each report. The layer RC check, which had passed on l6-16 before the chains were stitched again, failed on l6-17 with M2's capacitance 5.1% under extraction and two endpoints beyond 15 ps (-16.8 ps at ``gen_lane[4].u_lane.l3_bin0[41]``). Its row went into ``signoff/pending`` after the run. The views check passed, and the derivative's LEF is release 3.1's again (sha256 8b9b9a22de4a), since its floorplan and pins did not change.

CI
--

CI passed 17 of 17 on 273ff01 in 2,034 s beside the release run, over its 20-minute aim. It had failed on ad0f6ce (16 of 17) on the floorplan check's chain balance, which sp-8's flow mends. The later commits change the metal-only stage, which CI does not run, and documents.
