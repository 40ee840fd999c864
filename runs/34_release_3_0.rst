Release 3.0
===========

``make signoff`` ran in a clean checkout of 5f795d4 with an empty build folder and HOME, and passed end to end in 108 minutes. It rebuilt the four-lane layout from synthesis to release 2.3's final DEF (sha256 72ef8a9b0336), signed it off at both grades with the lock and the record compared, passed the project's own checks at each, took the flow guide's development change through the metal-only stage, and wrote and checked the hand-off views with the LEF byte for byte release 2.1's. It then built the six-lane derivative from synthesis in ``build/l6`` to the final DEF of l6-7 (sha256 899c3d49a8fd), signed it off at ``cyanite_rre_l6`` with the lock and the record compared, passed the own checks there, and wrote and checked its views. An earlier start of the same run at 1684eed was stopped by us after four minutes, because the derivative's four-state reset check had run the four-lane RTL. 5f795d4 builds that check at the level's lane count.

=============================================  ========================  ==========================
Figure                                         Four-lane block            Six-lane derivative
=============================================  ========================  ==========================
Sign-off                                       PASS at 1.0 and 1.1 GHz    PASS at 1.0 GHz
                                               (29 checks each)           (29 checks)
Setup at SS, sign-off                          +102.0 and +43.8 ps                   +40.7 ps (lane 4)
Hold at FF, sign-off                           +10.2 ps                    +8.1 ps
Workload power, sign-off, 1.0 GHz              74.83 mW                   103.95 mW
Static drop at the bump grid, sign-off         1.41% and 1.48%                      1.81%
Static drop at the worst offset, own run       2.06% VDD, 1.90% VSS                   1.93% VDD, 1.99% VSS
Own checks                                     8 of 8 at each level       8 of 8
Final DEF sha256                               72ef8a9b0336               899c3d49a8fd
LEF                                            ff1e3147cd2c (release      b599125a3c83 (new)
                                               2.1's)
=============================================  ========================  ==========================

The derivative's flow figures are l6-7's (run record Six-lane first layout), since the DEF is the same: skew 26.4 ps and insertion 335.3 ps at SS, lane spreads 9.8, 8.2, 11.0, 4.0, 7.3 and 15.7 ps, hold buffers 4,289 (port 1,920, SRAM 1,154, register 1,098, scan 117), layer RC within 4.7% per layer and the worst 200 paths within 11.1 ps, stage falls 3.0, -4.2 and -4.0 ps. The worst paths of the derivative's sign-off are in ``runs/release_3_0_l6_paths.txt``.

The power by group at TT on the 1.0 GHz workload (``make power-groups``):

=============  ====================  ====================
Group          Four-lane block (mW)  Derivative (mW)
=============  ====================  ====================
Sequential     6.507                 8.255
Combinational  7.294                 9.857
Clock network  2.540                 3.919
Macros         28.472                39.865
Total          44.813                61.896
=============  ====================  ====================

The derivative's clock network is larger than the four-lane block's sizing would give, since it keeps the tree builder's buffer sizes, and it has no goal.

What was not done
-----------------

- Lane 5's gate-group spread on the derivative misses release 2.3's 13.8 ps (15.7 ps).
- The hold classes of the derivative were not read path by path.
- The stage margins were not derived again: every stage of both blocks falls within the written margins, which come from the four-lane block's runs.
- CI ran on 5f795d4 beside the release run, on a shared machine, in 1,211 s, and passed 15 of 15 steps.
