Release 2.0
===========

Release 2.0 is the block implemented again from the RTL at the 1.1 GHz grade, with ECO 1's gate in the RTL, and the one layout signed off at both grades. The flow is that of grade-5 (run record The 1.1 GHz grade): every stage at 909 ps, release 1.2's pins and spines, and the routed ECO with an 8 ps hold margin.

The release run
---------------

``make signoff`` ran in a clean checkout of 3d6fe81 with an empty build folder and HOME, in 60 minutes. It built the layout from synthesis (final DEF sha256 14e59c9895f5, the same as grade-5's), then ran at each level the sign-off command with the lock and the record compared, the workload power by group and the project's own checks.

.. code-block:: text

   cyanite_rre (1.0 GHz)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=47074 cell_area_um2=9872.8 power_mw=74.496 period_ns=1 setup_slack_ns=0.08755 hold_slack_ns=0.010212
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre: 7 passed, failed: own-rc

   cyanite_rre_1g1 (1.1 GHz)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=47074 cell_area_um2=9872.8 power_mw=78.525 period_ns=0.909 setup_slack_ns=0.040079 hold_slack_ns=0.010212
   SIGNOFF PASS cyanite_rre_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre_1g1: 8 passed, failed: none

   signoff: levels failed: cyanite_rre

Both levels give SIGNOFF PASS. At 1.1 GHz every own check passes. At 1.0 GHz the layer RC check fails on its path half, so ``make signoff`` exits with an error: at that grade every core path has 91 ps more, the 200 worst endpoints are the host bus outputs, and on 9 of 257 endpoints the estimate before routing is more than 15 ps from extraction, up to +32.3 ps (Cyanite-RRE flow guide, Flow results). Those paths keep +83 ps or more at sign-off.

Figures against release 1.2
---------------------------

Figures of release 1.2 from its release run, and of release 2.0 from this one. Spreads, insertion and skew come from the clock reports of the final stage, power by group from ``make power-groups`` on the workload at TT, hold buffers from ``make hold-report``. Power at 1.0 GHz compares with release 1.2, which ran only at that grade.

=========================================  ===============  =============================
Figure                                     Release 1.2      Release 2.0
=========================================  ===============  =============================
Core period the flow builds at             1000 ps          909 ps
Setup at SS, sign-off, 1.0 GHz             +36.8 ps         +87.5 ps (host bus worst)
Setup at SS, sign-off, 1.1 GHz             \-               +40.1 ps
Hold at FF, sign-off                       +9.0 ps          +10.2 ps
Lane gate-group spreads at SS (ps)         5.8 to 10.2      4.4 to 9.6
Core insertion at SS, TT (ps)              282.9, 211.6     307.5, 229.0
Core skew at SS, TT (ps)                   33.8, 25.4       33.3, 24.2
Clock network power at TT (mW)             2.546            2.582 at 1.0 GHz, 2.812 at 1.1
Block power at TT, own groups (mW)         44.15            44.49 at 1.0 GHz, 48.55 at 1.1
Block power, sign-off (mW)                 74.16            74.50 at 1.0 GHz, 78.53 at 1.1
Hold buffers, port                         2,032            2,068
Hold buffers, SRAM                         967              756
Hold buffers, register                     929              1,172
Hold buffers, scan and logic               72               177
Hold buffers in all (um2)                  4,000 (285.0)    4,173 (278.3)
Synthesized cells                          46,378           47,074
Placed cells                               57,047           57,764
Cell area (um2)                            9,819.6          9,872.8
Utilization                                54.99%           55.14%
SLVT share of cells                        2.42%            3.90%
Wire length (um)                           589,391          603,606
Layer RC, worst layer                      M6 +3.6%         M6 +2.0%
Layer RC, worst 200 paths (ps)             -8.7 to +9.3     -11.4 to +6.2 at 1.1 GHz,
                                                            -16.7 to +32.3 at 1.0 GHz
=========================================  ===============  =============================

The clock network costs 1.4% more at 1.0 GHz than release 1.2's, with 25 ps more insertion, and every lane's gate groups now lie within 10 ps. The routed ECO's 8 ps hold margin added 590 hold buffers (3,583 before it), 385 of them in the register class, which stood at 787 before the ECO against release 1.2's 929. The SRAM class fell with the new placement. Every power and drop figure rests on the SRAMs' typical-only Liberty and is an estimate.

Paths at placement and after the clock tree
-------------------------------------------

No endpoint fails at placement (+46.3 ps) or after the clock tree (+18.9 ps) at 909 ps. ``make path-classes`` found 174 endpoints within 90 ps at placement, all by logic depth or drive, and 304 after the tree. There the worst is the tracker's order limit into the clock-gate enables of its entries (``u_tracker.h1_limit[0]`` to ``gen_entry[8].u_config_gate``, +18.9 ps, 16 cells), and the lanes' and finalizer's paths follow at +31.3 ps and more with 20 to 40 ps of clock skew between their gate groups.

Worst paths
-----------

``signoff/scripts/path_excerpts.py`` wrote the worst setup and hold path of each mode at SS and FF from both levels' timing reports to ``runs/release_2_0_paths.txt``.

At 1.1 GHz the worst setup path at SS (+40.1 ps) runs from the tracker's ``h1_limit[1]`` to the enable of the clock gate of ``gen_entry[8]``'s configuration, a gate clocked near the tree's root, so its enable has less of the period than a register would. At 1.0 GHz the worst (+87.5 ps) is the host bus input ``hbus_in_side[0]`` into the host pipe's clock gate, as in release 1.2's layout-20, and the core's worst path keeps about +131 ps. The worst hold path at FF (+10.2 ps) runs between two registers of the tracker's limit.

Views
-----

``make views views-check`` ran on the release database after the sign-off run. Every view reads back, the LEF is release 1.2's file (sha256 ff1e3147cd2c), each mode's constraints give ``clk_core`` its grade's period, and every arc agrees with the block's in-context timing within 0.73 ps at SS, TT and FF. The figures are in Cyanite-RRE integration notes, Figures of the release layout.

Not run
-------

The arrival of ``scan_en`` at the scan enables was not measured again. The sign-off command's DRC deck ran on 80 of the die's 396 windows, as it draws them. Neither release 1.0 nor 1.1 was built again in this release. ``make place`` at 684a9be (release 1.3) in a clean clone gave release 1.2's placed DEF again (sha256 767f578c5b15).
