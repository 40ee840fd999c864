Cyanite-RRE ECO 2 plan
======================

This plan records release 2.2. From release 2.3 the rule is part of the RTL and the base layers, and ECO 2's patches, levels and make rules are retired. They stand at the commit that the ``v2.2`` tag marks (b201865).

ECO 2 rejects a CONFIG whose tag is 0 with STATUS code 0x07, ahead of every other check. The rule, the code table and what happens to the chunk table entry are stated in Cyanite-RRE interface, Chunk table. Release 2.2 is ECO 2 taken onto the spare cells of release 2.1 in metal and vias alone. The base layers, ports, pins, pin order and outline are those of the release 2.1 layout (release run of d0084c7, final DEF sha256 169da712cb75), and nothing else changes: packets, order, throughput, latency, resets, the host bus and scan stay as they are.

The RTL, testbench, constraints and flow of release 2.1 are left as they are. The RTL and test changes are patches in ``eco/`` that make applies to copies (``eco/eco2_rtl.patch``, ``eco/eco2_test.patch``), and the layout change is the metal-only ECO stage run on the release 2.1 database (Cyanite-RRE flow guide, Metal-only ECO). ``make eco2-layout`` stops unless the final DEF that make rebuilt has the release's sha256.

The rule in the RTL
-------------------

The tag compare is 32 bits wide, and the decision cycle that it would join already carries the table checks, whose paths have +36 to +100 ps at 1.1 GHz. We make the compare a cycle early instead. ``h1_zero_tag`` is loaded with ``header[111:80] == 0`` at every edge, beside the header register, and the decision reads it as one more input. The flop has no reset and no enable, because that is what a spare flop on the core clock gives.

The function at the ports is the same as that of a compare on the registered tag. ``h1_zero_tag`` is read only while ``h1_valid`` is high, and ``h1_valid`` is high only after an edge at which ``header_valid`` was high, at which the header register took the same header. The RTL assertion ``zero_tag_of_header`` holds the flop to the registered tag in every run of the bench, and a mutant whose flop lags one header behind must fire it (``make eco2-assertion``).

Rectification points
--------------------

The stage's derivation (``flow/metal_eco/rectify.py``) compares the start netlist with the synthesis of the patched RTL on 16,384 patterns with the scenarios of ``eco/eco2_scenarios.txt``. 295 of 32,897 points change: the clock-gate enables and state of the 16 chunk entries, the accept and STATUS logic of the order queue's eight entries and the ready path behind them. Two points in the start netlist mend all of them. Each is a start net, or some of its loads, gated with the new register's output, and each was the candidate with the most setup slack among those that mend as many points.

=====  ===========================  ==========================================  ====================  ===========
Point  Start net, loads moved       What it carries                             New value             Slack SS
                                                                                                      1.1 GHz
=====  ===========================  ==========================================  ====================  ===========
0      ``_004243_``, the D input    QN of ``u_tracker.h1_header[61]``, bit 13   net AND NOT zero tag  +161.6 ps
       of ``_051325_``              of the length field, into the AND4 that
                                    finds bits 13 to 10 clear
1      ``net2142``, all 8 loads     STATUS code bit 2 into the order queue      net OR zero tag       +414.3 ps
                                    (``gen_order[0..7].entry[166]``), the
                                    complement of the CONFIG decode
=====  ===========================  ==========================================  ====================  ===========

With the zero tag set, point 0 makes the length read as 8,192 or more on the range check alone, so a zero-tag CONFIG fails the field-range check, which comes first, and its entry is not written. The code is then 0x03, and point 1 sets its bit 2 to give 0x07. For a DATA header or another opcode bit 2 is set already, and the range check is read only for a CONFIG, so neither point changes anything else. The other loads of ``_004243_`` keep the plain value: the second length term ``_051314_``, whose gate the derivation found it could leave out, the next scan flop's SI, and the order queue's copy of the header (``gen_order[0..7].entry[113]``), which a STATUS packet returns on ``out_data[125]``. The equivalence proof of the stage, not this reading, is the check.

A first derivation without the last scenario line (entries' state left random) chose the CONFIG decode ``_018799_`` as a single point and made a zero-tag CONFIG on an active entry read 0x05. The proof refused it (``out_data[9]`` differs, frame 342), and the scenario line was added.

The new register
----------------

``h1_zero_tag`` is ``spare_c44_flop_0``, an SDFHx1 on the ungated core clock tree. Only its D pin moves, from the cluster's tie-low net to the compare. Its clock, SE (``scan_en``) and SI stay, so it keeps its place in its scan chain, and in shift mode it shifts as before. Its QN output, which drove only the next flop's SI, now also drives point 0's gate and, through an inverter, point 1's. The compare reads the 32 tag bits where the cells behind the ingress header register drive them (inverters from INVx1 to INVx4, and the repair buffers BUFx3 ``rebuffer3806`` and BUFx4 ``load_slew4485``), and not at the register outputs, so that the long wires to the spares load a stronger driver. A first layout that read them at the register outputs broke the slew limit on ``u_ingress.head_data[81]`` (361 ps against 320 ps at ``spare_c63_and2_0``).

Spares used
-----------

The patch is 44 cells before mapping. 31 of its 32 inverters turn tag bits that are read in the opposite sense and fold into the gates, and the one of point 1 takes ``spare_c41_inv_1``. Mapped onto the free spare types it takes 33 spares in 24 clusters. The reach of 60 um bounds the distance from a spare to the mean of the pins that it joins, not to each pin. The farthest is ``spare_c63_or2_0``, 57.4 um from that mean, and 85.5 um in a straight line from the driver of one of its inputs (``_058085_``, tag bit 81), whose net grew from 54.2 to 126.1 um.

===========  ====  ===========================================================================
Type         Used  Clusters
===========  ====  ===========================================================================
OR2x2        21    c09, c12, c16, c20, c25, c27, c28, c29, c32, c33, c36, c38, c42, c43, c47,
                   c50, c51, c54, c57, c58, c63 (the compare tree, and point 1)
AO22x1       6     c28 (2), c32 (2), c38, c42, as OR2 with tied inputs
NOR3x1       2     c43, c57
NAND2x1      1     c47
AND2x2       1     c46 (point 0)
INVx1        1     c41
SDFHx1       1     c44 (``h1_zero_tag``)
===========  ====  ===========================================================================

1,544 spares stay free. ``make eco2-layout`` writes the inventory by type and by cluster (``build/eco2/inventory.txt``) for the next ECO.

Timing of the touched paths
---------------------------

The table gives the worst slack through the touched nets in the release 2.1 layout and after ECO 2, at the flow's own extraction and timing (``make eco2-slack``). Setup is at SS and hold at FF, at both grades. The sign-off figures of both levels are in run record ECO 2.

==========================================  ==================  ==================  ================
Net                                         Setup SS 1.0 GHz    Setup SS 1.1 GHz    Hold FF
                                            before / after      before / after      before / after
==========================================  ==================  ==================  ================
``_004243_`` (point 0)                      +252.6 / +195.1     +161.6 / +104.1     +29.9 / +36.5
``net2142`` (point 1)                       +505.3 / +472.2     +414.3 / +381.2     +121.1 / +137.7
``spare_c44_flop_0`` QN (zero tag)          +883.7 / +186.5     +792.7 / +95.5      +12.9 / +40.8
Tag bits behind the header register, worst  +466.1 / +284.4     +375.1 / +193.4     +31.7 / +36.1
==========================================  ==================  ==================  ================

The worst new path runs from the zero-tag flop through point 0 to the chunk entries' clock gates, at +95.5 ps at 1.1 GHz, against +36.0 ps for the block's worst path. No touched path needs a hold fix, so no spare buffer or delay cell is used for hold. The compare itself runs from the ingress header register to the spare flop in the cycle before, with +193.4 ps at 1.1 GHz on the flop's D net (``eco2_n28``).

Checks
------

- The stage proves the ECO's final netlist, with ``spare_c44_flop_0`` named as ``h1_zero_tag``, equal to the synthesis of the patched RTL, and stops on a failed or undecided proof. ``make eco2-check-proof`` must see the proof fail on the patch without its points.
- The patched synthesis is proved equal to the patched RTL (``make eco2-equiv``).
- ``make eco2-layout`` also checks that every untouched net and every other DEF section equals the start, and simulates the result against the new netlist on 524,288 patterns. ``meco-check-start`` and ``meco-check-reach`` must fail on a moved wire and on a 1 um reach.
- The patched bench passes in both simulators, with the change's own run ``+test=zero_tag`` beside the release's runs (sign-off's bench takes twelve runs at most, so there the release's runs serve, whose errors, stalls and reset runs carry zero-tag traffic), fails on the release RTL on the rule (``make eco2-bench-unpatched``), and kills the 11 mutants of ``eco/eco2_mutants/`` on the rule (``make eco2-mutants``).
- ``cyanite_rre_eco2`` and ``cyanite_rre_eco2_1g1`` sign the ECO 2 layout at 1.0 and 1.1 GHz, with ``[frozen]`` base layers, ports, pins, pin order and outline against the release DEF, and the project's own checks run at both (``make eco2-signoff``). ``make eco2-views`` writes the hand-off views of the ECO layout and fails unless its LEF is release 2.1's byte for byte.
