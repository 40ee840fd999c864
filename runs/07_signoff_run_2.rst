Sign-off run 2
==============

The second full sign-off ran on the layout of commit 309ff53 (RTL frozen at ad575f0), which has the wire model fitted to extraction and the scan-enable repair at global route. It was run with ``--record``, which wrote ``runs/signoff.csv``, and gave SIGNOFF PASS in 22 minutes with eight threads.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cyanite_rre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Setup slack, func, SS / TT / FF          +49.2 / +187.5 / +231.3 ps
Hold slack, func, FF / TT / SS           +3.1 / +5.2 / +6.1 ps
Shift mode, setup SS / hold FF           +742.6 / +3.1 ps
Clock latency (SS), skew, port skew      267 ps, 35 ps, 10 ps
Clock-pin slew at TT                     41.9 ps (limit 60)
Power on the workload                    75.1 mW, of which SRAMs 58.6
IR drop at the bump grid                 1.42% (10.0 mV), an estimate
Cells placed, cell area                  62,213, 10,417 um2
Utilization                              56.65%
Coverage, lines / branches               99.0% / 97.7%
Mutants, all / control                   96.7% / 100%
``beat_cycles``                          3.993 (limit 4.04)
=======================================  ==============================

Against sign-off run 1, setup at SS fell from +69.4 to +49.2 ps and hold at FF from +6.8 to +3.1 ps. The fitted wire model removed the platform's high resistance, which had made every stage before routing pessimistic, so repair stopped earlier and left 3,100 fewer cells. The flow's own extracted slack at the final stage was +41.1 ps. Hold at FF has only 3.1 ps left and is the thinnest margin of the block.

The project's own checks on the same layout (``make own-checks``): scan shift through all 18 chains passes, SLVT is 2.05% of cells, the outline is 1.200:1 at 56.65%, the IR drop at the bump grid's worst offset is 2.36% on VDD at (45, 10) um and 2.07% on VSS at (25, 40) um (default activity 0.1, an estimate), the stage margins hold (falls of -4.1, -23.9 and -7.7 ps against 50, 15 and 20 ps), and the four-state reset check passes. The layer RC correlation fails on the path slack (-31.4 to +8.5 ps, 69 of 233 endpoints beyond 15 ps) and passes per layer (within 2.7%). That item is listed in ``signoff/pending``.

The first own IR run on this layout stopped with an error because the fitted wire model gives the M1 rails and the cuts above M7 no resistance. The IR script now gives them the platform's values, and the layout was rebuilt to the same DEF (sha256 9a2158390468d465) before the own checks ran.

Not judged: antenna rules (the kit has none), faults, frozen and rebuilt, levels (one flat level). The DRC deck ran on 80 of the die's 396 windows.
