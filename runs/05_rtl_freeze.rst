RTL freeze
==========

The RTL is frozen at commit ad575f0. Sign-off run 1 judged a layout of that RTL and every check passed except ``record``, which needs a recorded run, so no sign-off result called for an RTL change. After the freeze an RTL change needs a reason from a report, a review or a failing test, given in its commit.

The frozen outline, from the floorplan of the same RTL:

==========================  ===============================
Figure                      Value
==========================  ===============================
Die                         212.544 x 177.120 um (1.200:1)
Die area                    37,645.8 um2
Core                        208.224 x 172.800 um, 35,981.1 um2
Starting utilization        52.38% (cells after scan 9,014.7 um2, macros 9,831.4 um2)
Final utilization           57.28%
==========================  ===============================

Egress's paths from each finalizer pipe to the window entries and the staging bank of the other parity are unreachable at any lane count, because the finalizer's pipe p carries only results whose staging entry has parity p. The mutant analysis found them (survivors in ``u_egress``'s window and staging write selects), and they are left in the frozen RTL. They carry no function, and their cell count was not measured.

**Change after the freeze.** A review of the first signed-off layout asked that every cell serve the function, which is the reason for the one change to the frozen RTL so far. Commit 78dec35 removes those paths: pipe p now writes only staging bank p and the window entries of parity p, and the assertion ``pipe_carries_its_parity``, on in every testbench run, checks that pipe p delivers only results whose staging entry has parity p. It fired in all twelve runs on a copy with the pipes swapped. Trial synthesis gave 46,417 standard cells against 47,376 (959 fewer) and 17,376.6 against 17,532.0 um2 (155.3 um2 less), with 50 fewer registers, since bit 0 of the lanes' destinations lost its last load. The frozen outline was kept, and four mutant draws left no survivor in egress (design review row C5).
