Spare reach, the tree's buffer distance and the metal-only stage
================================================================

Release 3.1 left three faults in its layouts and flow. The derivative's spare plan lost registers that the timed placement moved after it, the four-lane clock network came out over its power goal with worse insertion, lane spreads and hold buffers than release 2.3's, and the metal-only stage chose a wrong rectification point on the new base layout, so ``make signoff`` had stopped running the development change. Both blocks were laid out again with the mends below.

Spare reach
-----------

``make spare-distances LANES=6 BUILD=build/l6`` failed on release 3.1's derivative with a register 40.6 um from its nearest cluster, against the 30 um reach. The plan is made on the first placement with a margin of 7.5 um, and the timed placement moved the north-east egress registers up to 29 um after it. Nothing ran the check on the derivative, so ``make signoff`` now checks each block's placement (``signoff-spares``).

sp-1 and l6-12 made the plan and the scan order after the timed placement instead. Both blocks kept every register within 22.4 um, but without the scan wires in the timed placement the registers spread, and the four-lane core tree took 1,115 buffers against 843 on hr-4, with 342.0 ps of insertion at SS. That order was dropped. The first plan and stitch stand as before, and after the timed placement the planner adds a cluster at any core register beyond 22.5 um of the clusters already placed.

In sp-2 to sp-7 each added spare flop followed its nearest chained flop in that flop's chain. CI on ad0f6ce then failed the floorplan check's chain balance (core chains of 926 to 929 flops against the specification's one flop of difference), and at six lanes the scan-enable port drove the 24 added flops directly (29 pins against the check's 16). The release run of ad0f6ce was stopped on that, during the four-lane block's sign-off. The chains are now stitched again on the timed placement after the top-up, which drops the old links' buffers (63 at four lanes, 81 at six) and leaves the core chains 927 or 928 flops long at four lanes and 1,126 or 1,127 at six, and each added flop takes the scan-enable net of its nearest scan flop. sp-8 and l6-17 are that flow.

::

   spare plan: 3 core clusters added for reach to the 68 placed, cells at most 16.0 um from their cluster's centre
   spare top-up: 6 spare flops added to the chains
   spare check: 1819 spares, 0 used, 0 removed, 0 resized, 0 moved, 0 added           (four lanes)
   spare plan: 12 core clusters added for reach to the 73 placed, cells at most 19.5 um from their cluster's centre
   spare check: 2191 spares, 0 used, 0 removed, 0 resized, 0 moved, 0 added           (six lanes)

On the placement stage the farthest register lies 23.0 um from its cluster at four lanes and 22.4 um at six.

The tree's buffer distance
--------------------------

The twelve added clusters moved the derivative's tree far from l6-11's. The builder made 1,505 buffers with a path depth of 8 to 9 (1,027 and 7 to 8 on l6-11), and l6-13's insertion at SS came to 361.0 ps against 306.2 ps. The same builder with its buffers at most 100 um apart made 1,223 cells on that placement. The builder's topology swings with small changes of placement, which also explains the deeper four-lane tree of release 3.1 (a one-gate netlist change, 843 buffers and a path depth of 7 to 9 against 809 and 6 to 7 on release 2.3's).

The four-lane block's clock figures were taken against release 2.3's bounds on four attempts beside the plain top-up (sp-2). Each is a full layout from the same placement.

- sp-3 evens the sized tree over up to six rounds, since the evening stopped after its default two while it still gained about 10 ps a round in a trial. In the stage the third round won nothing, and the final DEF is sp-2's.
- sp-4 sizes only the leaf buffers and keeps the builder's sizes above them, since the sizing pass took the tree's skew from 19.6 to 121.2 ps before evening. Evening left 41.4 ps, but global routing stopped on an overflow of 1.
- sp-5 builds the tree on trials with the builder's own buffer distance and with 100 and 120 um, sizes and evens each, and keeps the one with the least clock power at SS. It took 120 um at four lanes and 100 um at six.
- sp-6 took five distances and kept the least power among the trees whose lane gate groups lay within 13.8 ps in the trial. It took 110 um at four lanes, where the insertion came to 380.8 ps and the hold buffers to 4,546, and the derivative's lane spreads in the final report did not follow the trial's (18.5 ps against 12.0). It was not taken.

The flow takes sp-5's choice. sp-8 is that flow with the chains stitched again after the top-up, which moves no cell but changes the scan links, and the tree came out otherwise once more: the trials read 6.2011, 6.1424 and 6.1392 mW, the stage took 120 um again, and the builder made 1,096 buffers with a path depth of 7 to 9.

Four-lane figures from the flow's final reports and ``make power-groups`` (clock network at TT on the 1.0 GHz workload), against release 2.3's and release 3.1's layouts:

==========================  =======  =======  =======  =======  =======  =======  ===================
Figure                      v2.3     hr-4     sp-2     sp-5     sp-6     sp-8     Bound
==========================  =======  =======  =======  =======  =======  =======  ===================
Clock network at TT (mW)    2.540    2.6044   2.6808   2.6666   2.6909   2.6602   2.581
Core insertion at SS (ps)   293.6    312.1    279.8    266.3    380.8    348.2    306.4
Core skew at SS (ps)        47.2     44.9     58.6     64.1     46.4     39.6     47.2 (release 2.3)
Worst lane spread (ps)      13.8     17.7     22.0     18.8     10.7     10.0     13.8 (release 2.3)
Hold buffers, register      686      1,032    842      801      1,600    1,263    783
Hold buffers, scan          90       107      107      102      134      80       91
Hold buffers, all           3,652    3,982    3,519    3,450    4,546    4,332    3,652 (release 2.3)
==========================  =======  =======  =======  =======  =======  =======  ===================

No layout meets every bound. Over sp-2 to sp-8 the same placement, give or take a scan link or a choice of buffer distance, gives insertions from 266.3 to 380.8 ps and register hold buffers from 801 to 1,600, so these figures follow the builder's topology more than any setting tried. On sp-5 the ungated registers of every unit arrive after its gate groups, whose gates the balancing pass leaves at the largest size (128 of 177 at ICGx5, against 42 on release 2.3's layout), and the clock power sits in the 4x to 8x buffers of the sized tree (BUFx4 1.14 uW a cell against 0.74 uW on release 2.3's layout). sp-8's lane spreads (10.0, 4.2, 10.0 and 9.9 ps), skew and scan class are within release 2.3's figures again, while its clock power (2.6602 mW), insertion and register and total hold buffers stand in ``signoff/pending`` with their figures. Its setup is +36.7 ps at SS and 909 ps and its hold +6.1 ps at FF in the flow's timing.

The derivative took 100 um in l6-14 and l6-16 (trials 8.4741, 7.2341 and 8.5089 mW), with lane spreads up to 17.9 ps. l6-17, with the chains stitched again, takes 120 um (trials 7.6605, 8.3359 and 7.1125 mW). Its insertion is 289.5 ps and its skew 29.1 ps at SS (l6-11 306.2 and 29.7 ps), its lane spreads 5.5, 8.9, 7.6, 3.7, 4.3 and 8.0 ps (l6-11 10.1 ps at most), and it has 3,435 hold buffers (port 1,894, SRAM 1,266, register 196, scan 78, logic 1) against l6-11's 4,190. The derivative's layer RC check passes on its new layouts (on l6-16 0 of 213 endpoints beyond 15 ps, largest -13.1 ps), so its row of release 3.1 went.

The metal-only stage
--------------------

On release 3.1's layout (f280dfdeabc7) the derivation chose ``_015035_`` (the QN of ``u_tracker.h1_last``, one load moved) gated by the new register, "mended 8 of 8" on its 16,384 patterns. The proof found the result not equivalent, and the stage's simulation of it, run by hand, found 15 of 32,901 points different, all the D pins of the tracker entries' ``short_seen`` bit.

The derivation accepted a gate when no point that its patterns reached went wrong. The gate changed its load in 5,915 patterns, but only the 8 ``late_q`` points saw the change: the other 367 of the 375 points behind that load take the change only with ``h1_valid``, a DATA opcode, a matching chunk, an active entry and ``h1_last`` set together, about one pattern in 2^17 per entry. The fanout walk also followed only the first output of a cell, so a full adder's SN was never judged (3 pins of this cone).

The derivation now proves each chosen point with an SMT solver (z3) on every point that its moved loads reach: a mended point must equal the new netlist's and every other reached point must keep its function. A difference, an undecided goal, a missing solver or an unreadable answer refuses the point, and the next candidate is tried. The same goals with the gate taken out must fail, or the derivation stops. The fanout walk follows every output of a cell. The point that the solver proved moved the new register's spare 34.0 um from a leaf of its branch, beyond the 20 um clock reach, so a spare flop now serves a new register only where its clock pin reaches such a leaf.

::

   rectify: point 0: candidate _015035_ (1 loads) or_not ..._QN, mended 8 of 8 on the patterns, refused: 375 points
            can differ, first pin:u_egress.gen_order[0].entry[164]$_DFF_P_/D
   rectify: net1805 without its gate is refused, as it must be: 8 points can differ

On release 3.1's layout the stage then passed end to end: one rectification point (``net1805``, 7 loads, gated by the new register's QN), 6 spares in 6 clusters, one spare clock pin moved 19.5 um, 21 nets rerouted, the proof EQUIVALENT in 14.9 s and 32,901 points equal on 524,288 patterns. The touched nets' setup rose from +224.7 to +234.3 ps at 1.0 GHz, and their hold at FF fell from +12.0 to +0.9 ps, on the used spare's scan-in link. The stage reports hold and does not judge it.

On sp-7 (final DEF e3b95d42bc2b) ``make meco-dev`` passed end to end. The derivation refused ``_015035_`` again (375 points can differ) and took ``net1805`` (7 loads) gated by the new register's QN, proved on its 8 goals, with 8 patch cells on 6 spares (3 AND2, 1 NOR3, 1 OR2 and the flop ``spare_c34_flop_1``). The flop's clock pin moved 19.8 um to a leaf of the ungated tree, 21 nets were rerouted with 486.9 um of wire added, the proof found the result equivalent, and the simulation found all 32,901 points equal on 524,288 patterns. The touched nets' setup at SS rose from +228.5 to +236.0 ps at 1.0 GHz and from +137.5 to +145.0 ps at 1.1 GHz, and their hold at FF fell from +10.0 to +0.7 ps. The clock branch, clock reach, rule spacing and proof checks failed on their failing cases as they must, 1,663 of 1,669 spares are left, and all 18 chains of the result shift. The stage took 345 s beside the proof's failing case. ``make signoff`` runs it again on the release layout.

On sp-8, the release layout (final DEF 8abca5e302d4), the derivation made the same choice, with 6 spares in 6 clusters, ``spare_c34_flop_0`` for the new register (its clock pin moved 17.7 um), 21 nets rerouted, the proof EQUIVALENT and the simulation clean. The touched nets' setup at SS went from +207.2 to +208.0 ps at 1.0 GHz and from +116.2 to +117.0 ps at 1.1 GHz, and their hold at FF from +10.1 to -3.7 ps. The clock-reach check's failing case then passed at 0.1 um, since a spare flop already on the ungated tree lay within 60 um of the pins and the clock-reach-aware assignment took it. The failing case now leaves out the flops already on the register's branch and stops as it must (``the nearest leaf net of the branch clk_core (ungated) is 3.2 um from spare_c35_flop_0, beyond the clock reach of 0.1 um``), and ``make meco-dev`` passed end to end on sp-8 with that change (743f7da).

What was not done
-----------------

- The four-lane clock network at TT (2.6602 mW against 2.581 mW), its core insertion (348.2 ps against 306.4 ps) and its register and total hold buffers (1,263 and 4,332 against 783 and 3,652) stay missed on the release layout after the attempts above. No layout of this change set met every bound, and no step was written for the late ungated registers found on sp-5.
- The layer RC check was not run on sp-8 and l6-17 before the release run, which found M6 at +5.4% on the four-lane block and M2 at -5.1% with two paths beyond 15 ps on the derivative (run record Release 3.2).
- The tree stage's choice rests on the clock power estimated at SS with the default activity, before routing. At four lanes the final power at TT ranks the builder's distance and 120 um as the estimate does (2.6808 and 2.6666 mW). The 100 um tree was not finished at four lanes, and the derivative's final power was measured on the chosen tree alone.
- The trial of the lane spread as a second figure (sp-6) was judged on one placement of each block.
- sp-4's leaf-only sizing was not routed with a wider reserve, so its tree was judged at the clock tree stage alone.
- The development change's result on sp-8 has -3.7 ps of hold at FF on a touched net, and on sp-7 it carried three slew violations over 320 ps (up to 339.8 ps at ``spare_c40_and2_0/B``). The stage reports both and judges neither, since the change has no sign-off level.
- The metal-only stage was not run on release 2.3's layout with the solver.
