Release 2.1
===========

Release 2.1 is release 2.0's RTL and bench implemented again with spare cells in the base layers (run record Spare cells), the routed ECO timed on the extraction that sign-off makes, and the metal-only ECO stage in the flow. The pins and the LEF are release 1.2's, and the outline, the locked limits and every target of both grades are unchanged.

The release run
---------------

``make signoff`` ran in a clean checkout of d0084c7 with an empty build folder and HOME, in 67 minutes (4,035 s). It built the layout from synthesis (final DEF sha256 169da712cb75, the same as rel21b's), then ran at each level the sign-off command with the lock and the record compared, the workload power by group and the project's own checks.

.. code-block:: text

   cyanite_rre (1.0 GHz)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=47074 cell_area_um2=10203 power_mw=75.228 period_ns=1 setup_slack_ns=0.10461 hold_slack_ns=0.01063
   SIGNOFF PASS cyanite_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre: 8 passed, failed: none

   cyanite_rre_1g1 (1.1 GHz)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=47074 cell_area_um2=10203 power_mw=79.291 period_ns=0.909 setup_slack_ns=0.041941 hold_slack_ns=0.01063
   SIGNOFF PASS cyanite_rre_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks at cyanite_rre_1g1: 8 passed, failed: none

   signoff: levels failed: none

Both levels give SIGNOFF PASS and every own check passes at both. The pending list is empty. ``make views views-check`` then passed on the release database: the LEF is release 1.2's file (sha256 ff1e3147cd2c) and every arc of the models lies within the check's 2 ps tolerance of the block's own timing. CI (``.ci/run`` in a clean clone with an empty HOME) passed 11 of 11 on edad913, which adds only the derivation's scenarios to d0084c7, in 506 s. The worst paths are excerpted in ``runs/release_2_1_paths.txt``, and the figures against release 2.0 are in run record Spare cells.

Hold at the ports
-----------------

On release 2.0 the routed ECO lifted every end under 8 ps of hold in the flow's timing, where ``hbus_in_data[155]`` read +9.5 ps at FF, while sign-off read +5.8 ps there. The budget's reference register, the port delays and the capture clock all differed, and all three came from the extraction: the layout tool lumps each wire's coupling to ground and leaves the cuts without resistance. Timed in the flow's own session on sign-off's parasitics, the end read +5.78 ps, and on OpenROAD's extraction with the platform's cut resistances (``flow/extract.tcl``) +5.79 ps. The routed ECO now times the routed DEF on that extraction. No constraint or budget changed.

==========================================  ===============  ===============
Hold at FF                                  Flow             Sign-off
==========================================  ===============  ===============
Release 2.0, ``hbus_in_data[155]``          +9.5 ps          +5.8 ps
Release 2.0, same end, new extraction       +5.79 ps         +5.8 ps
Release 2.1, ECO's input, worst host end    +4.4 ps          \-
Release 2.1, final                          +8.9 ps (host)   +10.6 ps
==========================================  ===============  ===============

On release 2.1 the ECO found ends under 8 ps on its extraction (worst +4.4 ps on a host input) that the layout tool's own extraction read at +5.2 ps, and lifted them with 488 hold buffers. Sign-off reads +10.6 ps at worst, on a tracker register, and every port end above it.

Not run or not taken
--------------------

- The layer RC check and the stage margins judge the stages against the final extraction, and pass at both levels (run record Spare cells). The stage margins were not derived again, and the falls lie within 45, 15 and 20 ps.
- The metal-only ECO trial was not signed off (run record Metal-only ECO trial).
