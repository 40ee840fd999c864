Sign-off run 1
==============

The first full sign-off ran on the layout of commit f205321 (RTL of ad575f0), built by ``make final`` and judged by ``make signoff-run`` with eight threads in 22 minutes. Every check passed or had nothing to judge, except ``record``, which had no ``runs/signoff.csv`` to compare with yet, so the verdict was SIGNOFF FAIL on that item alone.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 58315 markers lie in 14 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cyanite_rre: run once with --record, and commit it
   SIGNOFF FAIL cyanite_rre (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Setup slack, func, SS / TT / FF          +69.4 / +184.6 / +227.1 ps
Hold slack, func, FF / TT / SS           +6.8 / +9.8 / +13.2 ps
Clock latency (SS), skew, port skew      268 ps, 43 ps, 15 ps
Clock-pin slew at TT                     39.4 ps (limit 60)
Power on the workload                    75.5 mW, of which SRAMs 58.6
IR drop at the bump grid                 1.42% (9.9 mV), an estimate
Cells placed, cell area                  65,312, 10,642 um2
Utilization                              57.3%
Coverage, lines / branches               99.0% / 97.7%
Mutants, all / control                   96.7% / 100%
``beat_cycles``                          3.993 (limit 4.04)
=======================================  ==============================

The flow's own extracted setup slack at the final stage was +50.1 ps, so sign-off's timer read 19 ps better than the flow. The layer RC correlation explains part of this and is recorded separately.

Not judged: antenna rules (the kit has none), faults (no planted fault is listed), frozen and rebuilt (nothing is frozen or committed as a view yet), levels (one flat level). The DRC deck ran on 80 of the die's 396 windows. Power and IR drop rest on the SRAMs' typical-only Liberty plus 3 mW each, so they are estimates.
