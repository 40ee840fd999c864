Release 2.0
===========

Release 2.0 is the block implemented again from the RTL at the 1.1 GHz grade, with ECO 1's gate in the RTL, and the one layout signed off at both grades. The flow is that of host-3 (run record Host bus drivers): every stage at 909 ps, release 1.2's pins and spines, the drivers of the host bus's port paths held to R * C_wire <= 18 ps, the repair on extracted wires aiming at 36 ps of setup, and the routed ECO with an 8 ps hold margin. It replaces the release 2.0 candidate, the flow of grade-5 (run record The 1.1 GHz grade), whose layer RC path half failed at 1.0 GHz.

The release run
---------------

``make signoff`` ran in a clean checkout of e4dde0e with an empty build folder and HOME, in 67 minutes. It built the layout from synthesis (final DEF sha256 53f4db88bf28, the same as host-3's), then ran at each level the sign-off command with the lock and the record compared, the workload power by group and the project's own checks.

.. code-block:: text

   cyanite_rre (1.0 GHz)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 316 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=47074 cell_area_um2=9926.9 power_mw=74.841 period_ns=1 setup_slack_ns=0.086953 hold_slack_ns=0.005773
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre: 8 passed, failed: none

   cyanite_rre_1g1 (1.1 GHz)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 229 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=47074 cell_area_um2=9926.9 power_mw=78.868 period_ns=0.909 setup_slack_ns=0.041364 hold_slack_ns=0.005773
   SIGNOFF PASS cyanite_rre_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre_1g1: 8 passed, failed: none

   signoff: levels failed: none

Both levels give SIGNOFF PASS and every own check passes at both, so ``make signoff`` exits with success. The pending list is empty.

Against the candidate and release 1.2
-------------------------------------

Figures of release 1.2 from its release run, of the candidate from the release run of 3d6fe81, and of release 2.0 from this one. Spreads, insertion and skew come from the clock reports of the final stage, power by group from ``make power-groups`` on the workload at TT, hold buffers from ``make hold-report``. Power at 1.0 GHz compares with release 1.2, which ran only at that grade.

=========================================  ===============  =====================  =============================
Figure                                     Release 1.2      Candidate              Release 2.0
=========================================  ===============  =====================  =============================
Core period the flow builds at             1000 ps          909 ps                 909 ps
Setup at SS, sign-off, 1.0 GHz             +36.8 ps         +87.5 ps               +87.0 ps (host bus worst)
Setup at SS, sign-off, 1.1 GHz             \-               +40.1 ps               +41.4 ps
Hold at FF, sign-off                       +9.0 ps          +10.2 ps               +5.8 ps
Lane gate-group spreads at SS (ps)         5.8 to 10.2      4.4 to 9.6             5.7 to 9.0
Core insertion at SS, TT (ps)              282.9, 211.6     307.5, 229.0           306.4, 228.1
Core skew at SS, TT (ps)                   33.8, 25.4       33.3, 24.2             33.5, 24.1
Clock network power at TT (mW)             2.546            2.582 at 1.0 GHz,      2.581 at 1.0 GHz,
                                                            2.812 at 1.1           2.811 at 1.1
Block power at TT, own groups (mW)         44.15            44.49 at 1.0 GHz,      44.84 at 1.0 GHz,
                                                            48.55 at 1.1           48.90 at 1.1
Block power, sign-off (mW)                 74.16            74.50 at 1.0 GHz,      74.84 at 1.0 GHz,
                                                            78.53 at 1.1           78.87 at 1.1
Hold buffers, port                         2,032            2,068                  1,967
Hold buffers, SRAM                         967              756                    736
Hold buffers, register                     929              1,172                  783
Hold buffers, scan and logic               72               177                    100
Hold buffers in all (um2)                  4,000 (285.0)    4,173 (278.3)          3,586 (243.7)
Buffers beside weak drivers                \-               263                    707
Synthesized cells                          46,378           47,074                 47,074
Placed cells                               57,047           57,764                 57,620
Cell area (um2)                            9,819.6          9,872.8                9,926.9
Utilization                                54.99%           55.14%                 55.29%
SLVT share of cells                        2.42%            3.90%                  3.92%
Wire length (um)                           589,391          603,606                603,575
Layer RC, worst layer                      M6 +3.6%         M6 +2.0%               M2 -4.2%
Layer RC, worst 200 paths, 1.1 GHz (ps)    \-               -11.4 to +6.2          -13.3 to +5.1
Layer RC, worst 200 paths, 1.0 GHz (ps)    -8.7 to +9.3     -16.7 to +32.3         -13.3 to +5.2
=========================================  ===============  =====================  =============================

The host bus's drivers take 444 more buffers than the candidate's and 54 um2 more cell area, and block power rises by 0.34 mW at 1.0 GHz. The routed ECO found no end under its 8 ps hold margin in the flow's timing and added nothing (590 hold buffers on the candidate), which is why the hold buffers fall to 3,586. Sign-off reads the worst hold end, the host bus input ``hbus_in_data[155]`` into its host pipe flop, 3.7 ps below the flow's timing (+5.8 against +9.5 ps), from the reference register of the port's budget and the capture clock (run record Host bus drivers, What was traded). Every power and drop figure rests on the SRAMs' typical-only Liberty and is an estimate.

Paths at placement and after the clock tree
-------------------------------------------

The placed DEF is the candidate's (sha256 9fa3d2b99b33), since the rule acts from the clock tree on. No endpoint fails at placement (+46.3 ps) or after the clock tree (+18.9 ps, the candidate's figure) at 909 ps. At global routing clk_core reads +22.5 ps and clk_host +81.1 ps, routed +36.5 and +87.3 ps, and the final stage +36.3 and +87.6 ps.

Worst paths
-----------

``signoff/scripts/path_excerpts.py`` wrote the worst setup and hold path of each mode at SS and FF from both levels' timing reports to ``runs/release_2_0_paths.txt``.

At 1.1 GHz the worst setup path at SS (+41.4 ps) runs in the finalizer's first pipe, from ``compress_sum[41]`` to an ``add_total`` bit. At 1.0 GHz the worst (+87.0 ps) is the host bus input ``hbus_in_side[0]`` into the host pipe's clock gate, as on the candidate. The worst hold path at FF (+5.8 ps) is the host bus input ``hbus_in_data[155]`` into its flop, and in shift mode the same end.

Layer RC
--------

At both levels the per-layer half passes, the worst layer M2 at -4.2%, and the path half passes: -13.3 to +5.2 ps over 217 endpoints at 1.0 GHz and -13.3 to +5.1 ps over 206 at 1.1 GHz, none beyond 15 ps. The worst difference at both is ``gen_lane[0].u_lane.l3_bin2[55]`` at -13.3 ps, 1.7 ps inside the limit (run record Host bus drivers).

Stage margins
-------------

The margins of ``signoff/stage_margins.csv`` (45, 15 and 20 ps) were not derived again, since every stage's fall lies within them at both levels: at 1.0 GHz placement fell 43.1 ps, the clock tree -5.4 ps and routing 0.3 ps; at 1.1 GHz placement fell 4.9 ps, the clock tree -22.5 ps and routing -4.9 ps.

Scan enable
-----------

The stages' figures give the arrival of ``scan_en`` at its 15,412 scan enables after the pin: 30.9 ps at the earliest (FF) to 1,072.3 ps at the latest (SS) on the routed and ECO databases, with the tree's worst slew 306.7 ps and no limit broken in either mode. The global routing stage had no pin of the tree to repair again.

Views
-----

``make views views-check`` ran on the release database after the sign-off run and passed. Every view reads back, the LEF is release 1.2's file (sha256 ff1e3147cd2c), each mode's constraints give ``clk_core`` its grade's period, and every arc agrees with the block's in-context timing within 0.651 ps at SS, 0.512 ps at TT and 0.475 ps at FF. The figures are in Cyanite-RRE integration notes, Figures of the release layout.

The candidate
-------------

The release 2.0 candidate was ``make signoff`` from a clean checkout of 3d6fe81, in 60 minutes, with final DEF sha256 14e59c9895f5 (grade-5's). It gave SIGNOFF PASS at both levels (+87.5 ps at 1.0 GHz, +40.1 ps at 1.1 GHz, hold +10.2 ps) and 8 of 8 own checks at 1.1 GHz, but 7 of 8 at 1.0 GHz: on the layer RC check's path half 9 of 257 endpoints differed by more than 15 ps, up to +32.3 ps, all ``hbus_out_data``, so ``make signoff`` exited with an error and the candidate was not tagged. Its worst paths were the tracker's ``h1_limit[1]`` into the clock gate of ``gen_entry[8]``'s configuration at 1.1 GHz and ``hbus_in_side[0]`` at 1.0 GHz. ``runs/release_2_0_paths.txt`` held its excerpts until this release run.

Not run
-------

The sign-off command's DRC deck ran on 80 of the die's 396 windows, as it draws them. Neither release 1.0 nor 1.1 was built again in this release.
