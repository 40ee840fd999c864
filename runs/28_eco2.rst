ECO 2
=====

ECO 2 rejects a CONFIG with tag 0 with STATUS 0x07 (Cyanite-RRE interface, Chunk table), and takes the rule in metal and vias alone onto the spares of the release 2.1 layout (final DEF sha256 169da712cb75). The points, the spares and the touched paths are in Cyanite-RRE ECO 2 plan. This record gives the runs that led there. The RTL and bench patches are the release 2.1 trial's (run record Metal-only ECO trial), renamed to ``eco/eco2_*``, and the bench gained zero-tag CONFIGs around core resets in this release.

The derivation at the cause
---------------------------

The trial failed because the stage copied the patched synthesis's logic behind every changed point: 298 cells for a rule of about ten gates. The stage now looks for rectification points in the start netlist instead (Cyanite-RRE flow guide, Metal-only ECO). Each is a start net, or some of its loads, gated with the new register's output, chosen for the changed points it mends and then for its slack. Only the compare in front of the new register is copied.

The runs below all start from the release 2.1 database in the build folder. Figures are the stage's own (``build/eco2/meco.txt``), with setup at SS and 909 ps.

eco2-1
    With the trial's scenarios (a CONFIG that passes every check, entries idle) 87 points changed, and one point mended all of them: the CONFIG decode ``_018799_`` (opcode 0x01), gated on 2 of its 3 loads. The patch took 33 spares and routed 93 nets, and setup stayed at +37.0 ps. eqcheck refused it: ``out_data[9]`` differs at frame 342. A zero-tag CONFIG on an active entry kept the decode's third load, which sets STATUS code bit 1, on the plain value and came out as 0x05. The scenarios never put an active entry behind a CONFIG that passes the field checks, so the derivation could not see that case.

eco2-2
    A scenario with the entries' state left random raised the changed points to 295, and two points mended them: the length term ``_051325_`` reads bit 13 (``_004243_``) AND NOT the zero tag, so a zero-tag CONFIG fails the field-range check, and STATUS bit 2 into the order queue (``net2142``, 8 loads) ORs the zero tag in, which turns 0x03 into 0x07. eqcheck proved it. The finish step then counted 4 slew violations, all on ``u_ingress.head_data[81]``'s QN net (361 ps against the 320 ps limit at ``spare_c63_and2_0/B``), because the compare read the tag bits at the x1 register outputs. ``meco-check-proof``, which then put the first moved load back, was proved equivalent as well: point 0 had also moved ``_051314_/D``, which it did not need.

eco2-3
    The copied inputs now come from the start net with the strongest driver, or its complement through an inverter of the patch, and a point drops the loads that it mends as well without. The compare reads the tag bits at the inverters and repair buffers behind the header register, and point 0 moves one load. The check of the proof now puts every moved load back, which eqcheck finds not equivalent, as it must.

====================================  ================  ================  ================
Figure                                eco2-1            eco2-2            eco2-3
====================================  ================  ================  ================
Changed points                        87                295               295
Rectification points, loads moved     1, 2              2, 10             2, 9
Patch cells, spares used, clusters    11, 33, 27        13, 35, 31        44, 33, 24
Nets rerouted, connections changed    93, 99            100, 112          95, 123
Setup at SS, 909 ps (start +37.0)     +37.0 ps          +37.0 ps          +36.0 ps
Slew, load and fanout violations      0                 4                 0
Equivalence with the new netlist      Not equivalent    Proved            Proved
====================================  ================  ================  ================

eco2-3 is the ECO. Its worst path is the start's (``u_tracker.h1_header[11]`` to ``u_egress.gen_order[2].u_entry_gate``), 1.0 ps slower, and an untouched lane path moved by 1.1 ps too. We did not trace that shift. It is the size of a coupling change near a clock wire, and the held clock nets lose their spacing rule in the reroute session (a limit of the stage). The simulation against the new netlist on 524,288 patterns found no difference. Every untouched net and every other DEF section equals the start, and the wire added is 2.79 mm, most on M4 and M5.

The same method took the flow guide's development change (a late flag cleared by a new register) with one moved load, 8 spares and 25 rerouted nets, setup unchanged, where the copy method of release 2.1 took 34 spares, 93 nets and lost 42 ps (Cyanite-RRE flow guide, Metal-only ECO).

Sign-off
--------

``make eco2-signoff SIGNOFF_RECORD=1`` signed eco2-3 at both levels and wrote their rows of ``runs/signoff.csv``.

.. code-block:: text

   cyanite_rre_eco2 (1.0 GHz)
   PASS  frozen       5 of 5 items passed, 168 s
   PASS  slack        ...
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cyanite_rre_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check read 0 changes to the base layers, ports, pins, pin order and outline, with 0 cells moved, removed or resized and 95 nets rerouted. Its figure ``cells_added`` reads 4. The netlists that the check wrote of the start and of the result list the same 158,563 instances, and the stage's own DEF check finds every cell at its start master and place, so we did not find which four cells the figure counts. Four tie-high cells (clusters c28, c32, c38 and c42) had no net in the start and now tie inputs of AO22 spares used as OR2, which is the one difference of that kind that we know of. Setup at SS was +104.7 ps (release 2.1 +104.6 ps) and hold at FF +10.6 ps, unchanged, and power 75.25 mW against 75.23 mW.

Two faults of the make rules showed in that run. The own checks of the 1.0 GHz ECO level stopped with ``OWN_LEVEL=cyanite_rre_eco2 is not a sign-off level``, because the levels' periods were set after the own checks' makefile read them. They were fixed and passed 8 of 8 when run again on the same layout, as they did at 1.1 GHz in the run itself. The bench also ran without ``+test=zero_tag``, the change's own test, which ``make eco2-bench`` now runs. Sign-off cannot take it as a thirteenth run (run record Release 2.2). The release run gives the figures of record.
