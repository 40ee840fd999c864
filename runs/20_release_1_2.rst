Release 1.2
===========

Release 1.2 is a respin of the layout on the RTL of release 1.0, about the clock network: the built core tree sized to its loads and its gates to their groups, clock nets timed on their own extracted wires from global routing on, the hold list with the kit's delay cells, the wire model refitted on two runs of this flow, and the repair on extracted wires aiming at 30 ps of setup. The testbench is unchanged.

The release run was ``make signoff`` in a clean checkout of bbbdeb5 with an empty build folder and HOME, so the sign-off command compared the lock and the recorded figures. It took 31 minutes. Its final DEF (sha256 776adceaa1e4) is that of layout-24, on which the record was renewed. The sign-off command gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 1441 s
   PASS  ir           2 of 2 items passed, 703 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_beat_cycles=3.993 synth_cells=46378 die_area_um2=37646 core_area_um2=35981
            cell_area_um2=9819.6 wire_length_um=5.8939e+05 power_mw=74.159 period_ns=1
            setup_slack_ns=0.036806 hold_slack_ns=0.008991
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed:

.. code-block:: text

   SCAN PASS: 18 chains
   VT MIX PASS: SLVT 2.42% of the standard cells, limit 28%
   OUTLINE PASS: die 37645.8 um2, aspect 1.200, utilization 54.99%
   IR DROP PASS: both rails within 3% at every offset of the bump grid
   RC CORRELATION PASS: 6 layers within 5%, 200 paths within 15 ps
   STAGE MARGINS PASS: every stage falls by less than its margin
   XCHECK PASS
   own checks: 7 passed, failed: none

Before and after
----------------

Figures of the three releases, each from its own release run. Spreads, insertion and skew come from the clock reports of the final stage, power by group from ``make power-groups`` on the workload at TT, hold buffers from ``make hold-report`` in its current classes (run again on the release 1.0 and 1.1 databases).

=========================================  ===============  ===============  ===============
Figure                                     Release 1.0      Release 1.1      Release 1.2
=========================================  ===============  ===============  ===============
Lane gate-group spreads at SS (ps)         8.5 to 12.9      10.2 to 18.2     5.8 to 10.2
Core insertion at SS, TT (ps)              258.3, 195.7     316.4, 239.8     282.9, 211.6
Core skew at SS, TT (ps)                   25.2, 20.8       29.8, 24.6       33.8, 25.4
Clock network power at TT (mW)             2.852            2.825            2.546
Block power at TT, own groups (mW)         44.80            45.03            44.15
Block power, sign-off (mW)                 74.78            75.03            74.16
Hold buffers, port                         2,683            2,888            2,032
Hold buffers, SRAM                         1,219            1,364            967
Hold buffers, register                     1,412            1,176            929
Hold buffers, scan and logic               58               116              72
Hold buffers in all (um2)                  5,372 (453.3)    5,544 (467.8)    4,000 (285.0)
Setup at SS, sign-off (ps)                 +31.1            +56.4            +36.8
Hold at FF, sign-off (ps)                  +5.6             +6.3             +9.0
Layer RC, worst layer                      M3 +2.1%         M7 +3.6%         M6 +3.6%
Layer RC, worst 200 paths (ps)             -12.2 to +20.4   -18.8 to +16.1   -8.7 to +9.3
Endpoints beyond 15 ps                     10 of 209        6 of 219         0 of 207
=========================================  ===============  ===============  ===============

The release 1.0 worst layer is that of layout-11 in the run record Layer RC: the path half, read with the check of that time.

Against the aims of this release:

* Layer RC path half: met, with attempt 6 (run record Layer RC: the path half). Both halves pass on the release layout, which is not in the fit.
* Gate-group spreads within 10 ps in every lane at SS: lanes 0 to 2 at 6.2, 7.9 and 5.8 ps, lane 3 at 10.2 ps, so missed by 0.2 ps. The gate sizing step judges each group by the mean of at most 16 of its registers, and the clock report by all of them.
* Hold buffers between registers under 300: missed, 929 in the register class. The class counts buffers by what they reach, and most of them sit on paths from ports through logic (run records Hold list with delay cells and Clock network).
* Clock network power 20% below release 1.1: missed, 9.9% below (2.546 against 2.825 mW). The sizing took the network's internal power from 1.09 to 0.84 mW, and what is left is mostly the switching of the leaf nets and register pins.
* Under 4,000 hold buffers in all: missed by one, 4,000. Hold at FF is met with the 8 ps uncertainty, and no port budget or uncertainty was eased.
* Setup at SS no lower than release 1.0's +31.1 ps: met at +36.8 ps.
* Stage margins, derived again from layouts 23 and 24 (80, 25 and 20 ps): met.

Worst paths
-----------

The worst setup path at SS (+36.8 ps) runs in lane 0 from the l1 to the l2 gate group. Its launching register is clocked at 308.7 ps, behind a BUFx4 leaf that drives 25 registers, and its capturing register at 255.6 ps, behind a BUFx16f leaf. Of release 1.1's worst path (lane 2, l2 to l3, 54 ps between launch and capture) the l2 and l3 groups now lie within 5.8 to 10.2 ps of each other by their means, but single leaves of a sized sub-tree still differ by up to 53 ps here. The worst hold path at FF (+9.0 ps) starts at a host-bus input. Excerpts of every mode and corner, written by ``signoff/scripts/path_excerpts.py``, are in ``runs/release_1_2_paths.txt``.

Not run
-------

``make views views-check`` ran on the release database after the sign-off run, and its figures are those of the integration notes. The whole ``make signoff`` at the tags ``v1.0`` and ``v1.1`` was not run again in this release. The gate-root trial of the run record Clock network stopped at the clock tree stage.
