Own IR drop on the workload
===========================

The project's IR run searches the bump grid's offsets for the worst static drop. Until now it priced the standard cells at a flat activity of 0.1 on every net and with pin loads alone, so its 92.9 mW was far from the 75.1 mW that sign-off run 2 found on the same layout. Its drop was therefore an estimate of an estimate.

**Fix.** ``make own-ir`` now runs the testbench's ``+test=workload`` on the final netlist in the simulator, with the cell models built from the typical Liberty (the same models as the scan check) and our SRAM and clock-gate models, and writes SAIF of ``rre_tb.dut``. The IR script reads that file and the typical SPEF of the final stage before it computes power. The SRAMs keep their Liberty power plus 3 mW each, and the search over offsets (5 um steps over one 50 um pitch) is unchanged. The activity is rebuilt whenever the netlist, the testbench or a model changes, and the run stops unless the bench ends in BENCH PASS.

A net counts as annotated when its driver takes its activity from the file. The run fails when the file is missing or empty, or when fewer than 99% of the driven nets are annotated. Every net of the simulated netlist has a record, and only the free-running clock trees (114 nets, 0.18%) take their clock's rate from the constraints instead, so a share under 99% can only mean a file of another netlist or scope.

Runs
----

All runs are on layout-3 (commit 309ff53, DEF sha256 9a2158390468d465), the layout that sign-off run 2 judged, in a separate build folder with a copy of its final stage. The first column below is the IR script of commit 9a9da5e, and the others are the scripts of commit 69388a2. The testbench files are unchanged since 309ff53. The gate-level workload run gave ``beat_cycles`` 3.993 and lasted 4,859.5 ns, both as in sign-off.

::

   ir drop: build/final/cyanite_rre.odb, typical corner, 75.08 mW in all
   ir drop: 10 SRAMs 28.45 mW from Liberty and 30.00 mW allowance (3.0 mW each), standard cells 16.63 mW
   ir drop: activity of 64975 of 65089 driven nets (99.82%) from build/own/activity/workload.saif, 114 on free-running clock trees at their clock's rate
   ir drop: VDD at the worst offset (45.0, 10.0) um 14.50 mV (2.071%) from 12 pads, 255 points, limit 3%
   ir drop: VSS at the worst offset (25.0, 40.0) um 13.10 mV (1.871%) from 12 pads, 255 points, limit 3%
   IR DROP PASS: both rails within 3% at every offset of the bump grid

==================================  ===========  ===========  ===========  ===========
Figure                              Activity     Workload,    Workload,    Sign-off
                                    0.1, pin     pin loads    extracted    run 2
                                    loads                     wires
==================================  ===========  ===========  ===========  ===========
SRAMs, Liberty (mW)                 28.2         28.31        28.45        28.59
SRAMs, allowance (mW)               30.0         30.00        30.00        30.00
Standard cells (mW)                 34.7         13.20        16.63        16.47
Total (mW)                          92.9         71.50        75.08        75.07
VDD at the worst offset (45, 10)    2.357%       2.057%       2.071%       \-
VSS at the worst offset (25, 40)    2.071%       1.871%       1.871%       \-
VDD at the nominal grid             1.614%       1.514%       1.514%       1.423%
VSS at the nominal grid             0.936%       0.890%       0.890%       1.269%
==================================  ===========  ===========  ===========  ===========

Sign-off's report gives the total (``power_mw``) and the SRAMs with their allowance (``macro_power_mw``, 58.59 mW). Its Liberty share of the SRAMs is that figure less 10 x 3 mW. The wire load accounts for 3.4 mW of the standard cells. Most of the fall from 34.7 mW is in the flops and the clock tree. The flat setting ran every gated clock at the full rate, while in the workload the flops' clock pins toggle at 20% of it on average, because the clock gates are mostly shut. The cell outputs toggle about as often as the flat setting assumed (0.11 transitions a cycle on average). The worst offsets stay where they were, and the drop there moves little because the SRAM spines set it. The IR analysis reports the drop to three digits, so figures above 10 mV step by 0.1 mV.

Times on four threads: the gate-level workload run 56 to 66 s, the IR search (200 analyses) 62 to 75 s, and ``make own-ir`` from a missing activity file 2 min 19 s.

Checks seen failing
-------------------

=====================================================  ==============================================================
Bad input                                              Result
=====================================================  ==============================================================
Activity of the placed netlist against the final one   ``IR DROP FAIL: the activity file annotates 51911 of 65089
                                                       driven nets (79.75%), under 99%``
Empty activity file                                    ``IR DROP FAIL: the activity file ... is empty``
No activity file (IR script run by hand)               ``IR DROP FAIL: cannot read ...``
Scope that is not in the file                          The reader stops with ``the file has no instance rre_tb/nodut``
Workload run with an unknown test name                 ``activity: the workload run did not pass``, and the SAIF is
                                                       deleted
Power file with a figure that cannot be read           ``power: cannot compare: ... cannot read the power of total``
=====================================================  ==============================================================

Not covered
-----------

The simulation is four-state and without delays. Glitches are not counted, and a pin counts no toggle while it is X, which is 2.7% of all pin time. Most of that is in data registers without reset (the finalizer's skid entries, and the lanes' read bins, which take SRAM read data) until the workload first writes them, and in the logic that they feed. Outputs of SRAMs that the workload never reads stay X throughout (1,177 records). The power comparison with sign-off is printed only when sign-off's report was made from the same DEF, and it has no limit of its own. The drop at the nominal grid differs from sign-off's (1.51% against 1.42% on VDD), because the two runs feed the straps at different point spacings and take their resistances from different sources. We left that as it is. The SRAM figures remain typical-only, so the drop is still an estimate.
