Release 3.1
===========

``make signoff`` ran in a clean checkout of fa0cb20 with an empty build folder and HOME, and passed end to end in 108 minutes. It built the four-lane layout from synthesis to hr-4's final DEF (sha256 f280dfdeabc7), signed it off at both grades with the lock and the record compared, passed the project's own checks 8 of 8 at each, and wrote and checked the hand-off views with the LEF byte for byte release 2.1's. The power by group at 1.0 GHz failed its clock network goal and is open in ``signoff/pending``. It then built the derivative from synthesis in ``build/l6`` to l6-11's final DEF (sha256 312caf05ad05), signed it off at ``cyanite_rre_l6`` with the lock and the record compared, passed 7 own checks with the layer RC check open in ``signoff/pending``, and wrote and checked its views. CI passed 17 of 17 steps on fa0cb20 in 1,492 s beside the release run.

=============================================  ========================  ==========================
Figure                                         Four-lane block            Six-lane derivative
=============================================  ========================  ==========================
Sign-off                                       PASS at 1.0 and 1.1 GHz    PASS at 1.0 GHz
                                               (29 checks each)           (29 checks)
Setup at SS, sign-off                          +114.6 and +46.5 ps        +43.1 ps (finalizer)
Hold at FF, sign-off                           +8.3 ps                    +8.2 ps (host bus input)
Workload power, sign-off, 1.0 GHz              74.76 mW                   103.76 mW
Static drop at the bump grid, sign-off         1.41% and 1.47%            1.82%
Static drop at the worst offset, own run       2.04% VDD, 1.89% VSS       1.94% VDD, 2.00% VSS
Layer RC, worst 200 paths                      -11.8 to +10.2 ps          -27.1 to +14.3 ps (open)
Own checks                                     8 of 8 at each level       7 of 8, ``own-rc`` open
Final DEF sha256                               f280dfdeabc7               312caf05ad05
LEF                                            ff1e3147cd2c (release      8b9b9a22de4a (new)
                                               2.1's)
=============================================  ========================  ==========================

The worst setup path at 1.0 GHz is ``hbus_in_side[0]`` into the host pipe's data clock gate, and at 1.1 GHz lane 3's ``l2_forward`` into ``l3_bin1[50]``. The worst hold path at FF is ``hbus_in_data[172]`` into its data register. The worst paths of each level's sign-off are in ``runs/release_3_1_paths.txt``.

The power by group at TT on the 1.0 GHz workload (``make power-groups``):

=============  ====================  ====================
Group          Four-lane block (mW)  Derivative (mW)
=============  ====================  ====================
Sequential     6.490                 8.239
Combinational  7.215                 9.850
Clock network  2.604                 3.700
Macros         28.446                39.894
Total          44.755                61.682
=============  ====================  ====================

The four-lane clock network is 0.064 mW above release 2.3's 2.540 mW and over release 2.0's 2.581 mW, the goal of ``make power-groups`` (run record Host reset and scan shift).

What was not done
-----------------

- The four-lane clock network's goal and the derivative's layer RC path half are open (above).
- The derivative's spare reach was checked by hand on l6-11, the same DEF, after the release run had started: 94 egress registers lie beyond 30 um of a core cluster, the farthest 40.6 um. ``make signoff`` and CI do not run that check on the derivative.
- The flow guide's development change was not taken through the metal-only stage on this layout.
- The four-lane tree and hold figures were not tuned back to release 2.3's.
