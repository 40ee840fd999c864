Release 2.3
===========

``make signoff`` ran in a clean checkout of 4c992de with an empty build folder and HOME, and passed end to end in 76 minutes (4,562 s). It built the layout from synthesis of the RTL with ECO 2's rule (final DEF sha256 72ef8a9b0336, the same as rel23-12's), signed it off at both levels with the lock and the record compared, wrote the workload power by group and passed the project's own checks at each, took the flow guide's development change through the metal-only stage, and wrote and checked the hand-off views. An earlier run of a3991ec had passed the 1.0 GHz level in the same way and was stopped during the 1.1 GHz level, because the metal-only stage's failing case of its proof had ended undecided in a dev build on the same layout (run record Release 2.3 recovery). 4c992de changes that case only.

=============================================  ========================  ========================
Figure                                         Release 2.2 (ECO 2)       Release 2.3
=============================================  ========================  ========================
Sign-off, 1.0 GHz                              PASS, +104.7 ps           PASS, +102.0 ps
Sign-off, 1.1 GHz                              PASS, +42.9 ps            PASS, +43.8 ps
Hold at FF, sign-off                           +10.6 ps                  +10.2 ps
Workload power, 1.0 and 1.1 GHz                75.25, 79.31 mW           74.83, 78.86 mW
Clock network at TT, 1.0 GHz                   2.835 mW                  2.540 mW
Spare cells' own power at TT, 1.0 GHz          0.182 mW                  0.040 mW (flops 0.038)
Core insertion and skew at SS (flow)           360.0, 46.8 ps            293.6, 47.2 ps
Lane gate-group spreads at SS (flow)           9.9 to 22.0 ps            6.4 to 13.8 ps
Hold buffers: port, SRAM, register, scan,      1,671, 632, 1,663, 451,   1,970, 904, 686, 90,
logic, all                                     4, 4,421                  2, 3,652
Cells placed, cell area                        60,183, 10,203.2 um2      59,024, 10,125.7 um2
Synthesized cells                              47,233 (patched RTL)      47,233
Static drop, sign-off, 1.0 and 1.1 GHz         1.42%, 1.48%              1.41%, 1.48%
Layer RC path half, 1.0 GHz                    -13.0 to +8.2 ps          -9.3 to +10.9 ps
Layer RC path half, 1.1 GHz                    -13.0 to +13.2 ps         -8.3 to +10.9 ps
Stage margins, 1.0 GHz (place, tree, route)    24.8, -19.8, -14.6 ps     0.1, -16.4, -0.2 ps
Stage margins, 1.1 GHz                         9.8, -18.8, -5.3 ps       4.6, -17.3, -6.9 ps
LEF                                            ff1e3147cd2c              ff1e3147cd2c
=============================================  ========================  ========================

Release 2.2's column is its ECO levels' (run record Release 2.2), whose base layers are release 2.1's. The flow's figures are the final stage's own reports. The power by group is in the release notes.

The development change
----------------------

The metal-only stage took the flow guide's development change onto the final DEF after checking its sha256 against the start. It proved the result equal to the change's synthesis, and its failing case found 8 points different in simulation on the patch without its point, where the proof, with the resets named, ran out undecided and so did not pass it. The spare flop ``spare_c36_flop_1`` took the new register and its clock pin moved 10.6 um from a gated leaf to a leaf of the ungated tree (``meco-check-clock`` traced it to the register's branch and failed with the pin put back, and ``meco-check-clock-reach`` saw the stop at 0.1 um). The held clock net nearest a rerouted wire, ``clknet_2_0__f_clk_core_port9258`` (``CTS_NDR_0``), kept every layer's nearest wire as in the start:

======  ===============  ==================  ==================
Layer   Rule spacing     Nearest wire,       Nearest wire,
        (um)             start (um)          result (um)
======  ===============  ==================  ==================
M2      0.036            0.018               0.018
M3      0.036            0.054               0.054
M4      0.048            0.072               0.072
M5      0.048            0.072               0.072
M6      0.064            0.092               0.092
M7      0.064            0.096               0.096
======  ===============  ==================  ==================

On M2 the nearest wire is a pin's, which the router reaches at the layer's own spacing in the start as well.

The touched nets read at worst +262.8 ps of setup at SS and +24.6 ps of hold at FF at 1.1 GHz (+353.8 and +24.6 ps at 1.0 GHz), and every chain of the result flushed in shift (18 chains).

What was not done
-----------------

- The skew, lane 0's spread and the total of hold buffers miss their targets (run record Release 2.3 recovery).
- The hold classes were not read path by path again on this layout.
- The development change needs no sign-off level and has none.
- The release run's ``meco-dev`` did not check the start DEF's sha256. 9923f26 added that check, and ``make meco-dev`` at 9923f26 in the release run's build passed it (72ef8a9b0336) and repeated the stage's checks.
