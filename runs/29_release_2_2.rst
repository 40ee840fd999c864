Release 2.2
===========

Release 2.2 is ECO 2 on the release 2.1 layout, taken in metal and vias alone onto its spare cells (Cyanite-RRE ECO 2 plan, run record ECO 2). The RTL, bench, constraints, pins, LEF, outline and locked limits of release 2.1 stay as they are, and the ECO's RTL and bench changes are patches that make applies to copies.

The release run
---------------

``make signoff`` ran in a clean checkout of b2deed2 with an empty build folder and HOME. It built the release 2.1 layout from synthesis in about nine minutes, with the same final DEF (sha256 169da712cb75), and signed it off at both base levels with the lock and the record compared, the workload power by group and the project's own checks. It then checked that start DEF's sha256 and took ECO 2 onto it through the metal-only stage (final DEF sha256 cc9b6eb443ce, the same as eco2-3's), with the proof against the patched RTL's synthesis and the simulation of 524,288 patterns (no point differs).

The run did not finish as it stood. The ECO level at 1.0 GHz gave SIGNOFF FAIL on the design check (``bench/runs: 13 runs (at most 12)``): the ECO levels' bench had gained ``+test=zero_tag`` as a thirteenth run, which the dev sign-off of eco2-3 had not had. ``make eco2-views``, run beside it in the same build, wrote and checked every view but stopped on the LEF, whose pin blocks stood in another order than release 2.1's (sha256 5bab943eaea2). We stopped the run during the 1.1 GHz ECO level. Two commits fixed the rules: 4f4cf77 puts the ECO abstract's pin blocks into the start abstract's order and stops unless each block equals the start's, and 2caeef2 gives the ECO levels the release's twelve bench runs again. In the same build, at 2caeef2, ``make eco2-signoff eco2-views`` then signed both ECO levels and wrote their views, in 66 minutes. Nothing that those commits touch feeds the layout, which make found up to date.

.. code-block:: text

   cyanite_rre (1.0 GHz, release 2.1 layout)
   figures: ... power_mw=75.228 period_ns=1 setup_slack_ns=0.10461 hold_slack_ns=0.01063
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre: 8 passed, failed: none

   cyanite_rre_1g1 (1.1 GHz, release 2.1 layout)
   figures: ... power_mw=79.291 period_ns=0.909 setup_slack_ns=0.041941 hold_slack_ns=0.01063
   SIGNOFF PASS cyanite_rre_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre_1g1: 8 passed, failed: none

.. code-block:: text

   cyanite_rre_eco2 (1.0 GHz, ECO 2 layout, make eco2-signoff at 2caeef2)
   PASS  frozen       5 of 5 items passed, 253 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=47233 ... power_mw=75.246 period_ns=1 setup_slack_ns=0.10472 hold_slack_ns=0.01063
   SIGNOFF PASS cyanite_rre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks at cyanite_rre_eco2: 8 passed, failed: none

   cyanite_rre_eco2_1g1 (1.1 GHz)
   figures: ... synth_cells=47233 ... power_mw=79.311 period_ns=0.909 setup_slack_ns=0.042864 hold_slack_ns=0.01063
   SIGNOFF PASS cyanite_rre_eco2_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks at cyanite_rre_eco2_1g1: 8 passed, failed: none

   eco2-signoff: levels failed: none
   eco2-views: the LEF is release 2.1's (sha256 ff1e3147cd2c97c2600682c7edf7fef5d4a1aa50b0a064e954efba9f5dd4afb6)

The base levels repeat release 2.1's figures exactly. Both ECO 2 levels give SIGNOFF PASS with 30 checks, the frozen check and the record compared among them, and every own check passes at both. The pending list is empty.

=====================================  ==============  ==============  ==============  ==============
Figure                                 2.1, 1.0 GHz    2.2, 1.0 GHz    2.1, 1.1 GHz    2.2, 1.1 GHz
=====================================  ==============  ==============  ==============  ==============
Setup slack at SS                      +104.6 ps       +104.7 ps       +41.9 ps        +42.9 ps  
Hold slack at FF                       +10.6 ps        +10.6 ps        +10.6 ps        +10.6 ps 
Workload power (sign-off)              75.23 mW        75.25 mW        79.29 mW        79.31 mW  
Static IR drop at the bump grid        1.42%           1.42%           1.48%           1.48%  
Worst VDD drop at an offset (own)      2.06%           2.06%           2.16%           2.16%   
Frozen items changed                   \-              0               \-              0          
=====================================  ==============  ==============  ==============  ==============

The worst paths of the ECO 2 level at 1.1 GHz are in ``runs/release_2_2_paths.txt``.

The stage and its checks
------------------------

The stage's checks ran in the same build: ``meco-check-proof`` failed the proof on the patch without its points (NOT-EQUIVALENT), as it must, ``meco-check-reach`` stopped on a 1 um reach (``the patch needs 1 AND2x2_ASAP7_75t_L within 1 um``), and ``meco-check-start`` failed the DEF check on a moved wire. The touched nets' slack table (``make eco2-slack``) and the inventory equal those of eco2-3 and stand in Cyanite-RRE ECO 2 plan. The ECO's picture, ``doc/eco2_layout.png``, is drawn from this run's ECO DEF by ``make meco-picture``.

The views check passed on the ECO layout: every arc of the timing models within the 2 ps tolerance of the block's own timing, the latest clock-to-output at SS 620.9 ps and the minimum period of ``clk_core`` at SS 873.0 ps, under the 909 ps of the faster grade. The LEF, in the start's pin order, is release 2.1's file (sha256 ff1e3147cd2c).

Spares after ECO 2
------------------

==========  ====  ====  ===================================================
Type        Used  Free  Used for
==========  ====  ====  ===================================================
OR2x2       21    46    The compare tree, and point 1
AO22x1      6     132   As OR2, with one input of each pair tied high
NOR3x1      2     65    The compare tree
NAND2x1     1     137   The compare tree
AND2x2      1     66    Point 0
INVx1       1     141   Point 1's zero tag
SDFHx1      1     141   ``h1_zero_tag``
Others      0     894   AOI21, AOI22, BUFx2, INVx2, NAND3, NOR2, OAI21, OAI22,
                        XNOR2 and XOR2, none used
==========  ====  ====  ===================================================

33 of the 1,577 spares are used, in 24 of the 71 clusters, and no cluster gave more than three. ``build/eco2/inventory.txt`` lists them by cluster.

The frozen check's figure ``cells_added`` reads 4 at both ECO levels, with 0 changes to the base layers and 0 cells moved, removed or resized (run record ECO 2 says what we found of it). CI (``.ci/run`` in a clean clone with an empty HOME) passed 11 of 11 on ab53512 in 560 s. The later commits change the ECO rules that the fixes above name and documents, none of which CI runs.
