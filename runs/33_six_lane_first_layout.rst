Six-lane first layout
=====================

The derivative's first full layout (l6-4, aa6e075) routed with no overflow and no marker. Built again in ``build/l6`` by ``make signoff LANES=6 BUILD=build/l6`` it gave the same final DEF (sha256 e4ec3581a66f), and the sign-off command passed 28 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for the new level yet. The project's own checks passed 7 of 8. ``own-rc`` failed, and the wire model was fitted again. Two more layouts followed before l6-7 passed both flow results.

Sign-off of l6-4
----------------

::

   PASS  slack        36 of 36 items passed, 282 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_beat_cycles=3.079 synth_cells=57287 die_area_um2=49470 ... power_mw=103.87 period_ns=1
            setup_slack_ns=0.038742 hold_slack_ns=0.008038
   SIGNOFF FAIL cyanite_rre_l6 (not signed off): 28 passed; failed: record

Static drop was 1.78% at the bump grid. The own drop run passed at every offset of the grid, the scan flush passed on all 18 chains (core chains of 1,124 and 1,125 flops, host chains of 278), and ``make views views-check`` passed on the layout, with the models' minimum period of ``clk_core`` at SS 963.3 ps.

Layer RC
--------

``own-rc`` on l6-4 read the four-lane block's wire model against the derivative's extraction:

::

   rc correlation: M2      29.70   29.70 +- 0.00   +0.0%   0.1740  0.1913 +-0.0014   -9.0%      84405  FAIL
   rc correlation: M4      18.00   18.03 +- 0.00   -0.2%   0.1710  0.1855 +-0.0007   -7.8%     129164  FAIL
   rc correlation: worst slack 34.1 ps estimated, 37.0 ps extracted; largest difference +18.1 ps at
                   u_ingress.head_data[131]$_DFF_P_/D, limit 15 ps FAIL

The derivative's M2 and M4 wires carry 14% and 11% more capacitance per micron than the four-lane block's (0.1913 and 0.1855 fF/um against 0.1676 and 0.1676 on release 2.3). A model fitted on both blocks' routed layouts together (v2.3 and l6-4) takes M2 to 0.1838 and M4 to 0.1800 fF/um, which would put the four-lane block's M2 9.7% and M4 7.4% over its extraction, so no one model serves both. The four-lane block keeps its model, and the derivative takes a model of its own (``flow/layer_rc_l6.tcl``, ``WIRE_MODEL`` in the ``Makefile``). Two fits were tried on new layouts:

======  ==========================  =========  =================================  ======================
Run     Wire model                  Overflow   Layer RC                           Worst 200 paths
======  ==========================  =========  =================================  ======================
l6-4    four-lane (layout-21, 22)   0          M2 -9.0%, M4 -7.8%                 -15.3 to +18.1 ps
l6-5    fitted on l6-4              0          every layer within 2.5%            -16.1 to +9.9 ps
l6-6    fitted on v2.3 and l6-4     1          not routed                         not routed
l6-7    fitted on v2.3 and l6-4     0          every layer within 4.7% (M7)       -11.1 to +10.9 ps
======  ==========================  =========  =================================  ======================

The fit on l6-4 alone made the estimate pessimistic by 5.5 ps on average, and 9 of 213 endpoints lay beyond 15 ps. Timing l6-5 with the fit of both blocks moved that only to -15.4 ps, but a layout built with it (l6-6, then l6-7) came within 11.1 ps, and the derivative keeps that model.

Global routing at the pin corners
---------------------------------

l6-6 overflowed by one vertical track at the south corner of lane 1's pin face, inside the soft blockage that keeps cells off it. The initial route of l6-6's tree timed alone read no overflow, so the corner sat at the edge of the reserve. A region adjustment over the blockages, which cuts capacity rather than giving it, took the overflow to 750 and was dropped at once. From 98f388c the derivative holds back a fifth of the vertical tracks (M3, M5, M7) instead of a quarter, and l6-7 routed globally with no overflow and in detail with no marker.

Figures of l6-7
---------------

=====================================  =========================================
Figure (flow's final stage)            l6-7 (98f388c)
=====================================  =========================================
Setup at SS, clk_core and clk_host     +36.4 ps, +41.6 ps
Hold at FF, clk_core and clk_host      +8.9 ps, +8.0 ps
Cells placed, cell area                71,643, 12,441.7 um2, utilization 56.06%
SLVT                                   3.35% of cells
Core insertion and skew at SS          335.3 ps, 26.4 ps
Lane gate-group spreads at SS          9.8, 8.2, 11.0, 4.0, 7.3, 15.7 ps
Hold buffers                           port 1,920, SRAM 1,154, register 1,098,
                                       scan 117, logic 0, all 4,289
=====================================  =========================================

Lane 5's spread stays over the 13.8 ps target: its l3 gate sits at ICGx1 and leads the lane's ungated registers. On l6-4 lanes 0 and 5 were over (14.0 and 14.6 ps). A BUFx4 ahead of lane 0's l2 gate was tried in the tree stage on l6-4's placement and added 25.6 ps against the 13.3 ps needed, so no gate was delayed and the step was not kept.

Not done here
-------------

The sign-off record of the derivative and its full sign-off on l6-7 are in run record Release 3.0. The hold classes were not read path by path.
