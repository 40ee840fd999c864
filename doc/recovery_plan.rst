Cyanite-RRE release 2.3 recovery plan
=====================================

Release 2.3 is a base respin. The layout is built again from the RTL, which now holds ECO 2's zero-tag rule (Cyanite-RRE interface, Chunk table), and three costs that release 2.1 brought in with the spare cells are taken back at their causes: the spare flops on the core clock's ungated root, the hold buffers, and the clock power. Pins, pin order, outline and the abstract stay release 2.1's, so chip integration sees new timing models, netlist and parasitics and nothing else.

Targets
-------

The clock figures are the flow's own clock report at SS on the final database, and the hold buffers are counted by class on the same database (``make hold-report``). Release 2.0 had no spare cells and sets most of the bars.

==========================================  =================  =================  ==================
Figure                                      Release 2.0        Release 2.2        Release 2.3 target
==========================================  =================  =================  ==================
Core clock insertion at SS                  306.4 ps           360.0 ps           at most 306.4 ps
Core clock skew at SS                       33.5 ps            46.8 ps            at most 33.5 ps
Lane gate-group spread at SS                5.7 to 9.0 ps      9.9 to 22.0 ps     at most 10 ps each
Hold buffers, register class                783                1,663              at most 783
Hold buffers, scan class                    91                 451                at most 91
Hold buffers, all classes                   3,586              4,421              at most 3,000
Workload power, 1.0 and 1.1 GHz             74.84, 78.87 mW    75.25, 79.31 mW    at most 74.84, 78.87
Clock network at TT, 1.0 GHz workload       2.581 mW           2.832 mW           at most 2.581 mW
==========================================  =================  =================  ==================

The constraints, the port budgets (a minimum delay of 0 against the mean clock arrival), the hold uncertainty and the derates do not change, and hold at FF must stay met in sign-off at both grades.

Spare flops
-----------

Release 2.1 hung the 142 spare flops on their domain's ungated clock, so that a used one needed no new clock. The tree builder then had to reach 134 points all over the core from the root, which added a level to the core tree and 54 ps of insertion, and each spare flop sat inside the chain run of its nearest flop's gate while its clock came from the root, so its chain crossed between tree branches twice (run record Spare cells).

We weighed three connections for the clock pin of a spare flop.

==============================================  =================================  =======================================
Connection                                      Tree and hold                      Scan and use
==============================================  =================================  =======================================
Tied off in the base, joined to a leaf net by   No load on the tree                Out of the chains, so 142 flops and
the metal-only stage                                                               their scan paths go untested, and a
                                                                                   used one joins no chain; the timer
                                                                                   sees an unclocked register
Input net of the nearest clock gate             Hangs on the root tree's leaves,   A root clock inside a gated run, as
                                                which still spreads it             in release 2.1
Clock net of the nearest flop of its domain,    A leaf of that flop's branch,      Stays in the same chain run, with the
before the tree is built                        balanced with it by the builder    same clock as its neighbours
==============================================  =================================  =======================================

The third is taken. Each spare flop is joined to the clock net of the nearest flop of its domain when the chains are stitched, and joins that flop's run (``flow/scan_stitch.tcl``). On the respin's placement 141 of the 142 land behind a clock gate, each at most 6.8 um from the flop whose net it takes. Every spare flop stays in a chain, so none is left out and scan coverage is unchanged, and a chain now crosses between branches only where its gated runs meet. A spare flop clocks only while its branch's gate is open, which saves most of its clock pin's power.

A used spare flop must be clocked as its new register is. The metal-only stage traces the new register's clock in the changed netlist back to its port, through buffers and gates. When the spare's branch differs, the stage moves the spare's clock pin, in metal like any other connection, to the leaf net of the wanted branch whose nearest register clock pin lies closest to the spare (Cyanite-RRE flow guide, Metal-only ECO). A net that feeds only clock gates is no leaf, since it runs 38 to 72 ps ahead of the registers behind them, and a move longer than 20 um (about 3.4 fF) stops the stage. The moved spare's chain links then cross branches, so its SI and QN nets are timed with the touched nets. The proof compares the clock as well, and ``meco-check-clock`` traces each used spare's clock in the result to its register's branch and a net beside registers, and must fail with the moved pins put back. The flow guide's development change shows the move on this release.

Hold buffers by class
---------------------

The classes and their causes were read on the release 2.2 final database at FF, path by path. A path's requirement is the capture clock's late arrival less the launch clock's early arrival, plus the library hold and the 8 ps uncertainty, less the common-path credit.

=========  =======  =====================================================  ==============================================
Class      2.2      What makes the requirement                             Fix at the cause
=========  =======  =====================================================  ==============================================
Port       1,671    The budget counts from the reference register's        Registers that take input ports clocked ahead
                    early arrival and the port register's late one, with   of the mean, within sign-off's bound of 5% of
                    no common path between them, so the early and late     the period. Taken only as far as the tree
                    spread of both clock paths (about 30 ps at FF) comes   allows without breaking the bound or the lanes
                    on top of 7 ps of library hold and 8 ps of             (below).
                    uncertainty. The port registers sit within a few ps
                    of the mean.
Register   1,663    1,049 sit on in_data paths through the ingress mux     The port fix for the in_data part. The
                    (the port cause). The other 614 are crossings          crossings follow the tree's skew, which the
                    between gated branches, egress entries into the        root at the port and the spare flops off the
                    egress spare stage and lane L1 into L2 and L2 into L3. root shrink.
Scan       451      257 buffers on paths with a spare flop at one end,     Spare flops on their run's branch (above).
                    whose clock came from the root inside a gated run.
SRAM       632      The macros' Liberty gives every input a flat 50 ps     A macro after the mean takes its clock one
                    hold, against about 7 ps for a flop. The macro         buffer earlier where that gains 5 ps and moves
                    clocks were 3 to 18 ps ahead of the mean.              no other macro 1 ps later, and its own leaf
                                                                           buffer is sized up to bring it within 20 ps.
                                                                           The stage stops on a macro more than 25 ps
                                                                           after the mean.
Logic      4        Two address paths into a macro, the SRAM cause.        As SRAM.
=========  =======  =====================================================  ==============================================

Only the two ingress data gates (``u_ingress.u_skid_gate`` and ``u_head_gate``, 518 registers each) clock nothing but input port registers and their spare flops. One tree buffer earlier they led the mean by 48 to 59 ps, past sign-off's bound of 45.5 ps at 1.1 GHz, and their registers then launched 55 ps early into the lanes' element select, which needed 398 buffers in turn. A buffer of their own on that upper net gave about 30 ps, but widened lane 0's gate-group spread from 14 to 34 ps, since the net also feeds lane 0's branch. The flow therefore takes, among those taps and the gate's sizes, the one nearest a 10 ps lead, which on the release's placement is the gates' own leaves, and the final clock report stops the flow when a port register lies beyond 5% of the period from the mean. The host gate is left alone, since its registers are nearly all of the host clock's and its mean would move with them (run record Release 2.3 recovery).

Every stage repairs hold with a margin for what the next stage will change: 8 ps at the tree on estimated wires, 5 ps on the global routes, 3 ps after detailed routing, and 8 ps in the timing ECO on its own extraction of the routed layout. On one respin the ECO found one end under its 8 ps, and the resizer's hold repair answered with 644 buffers, most of them on paths that had room. The ECO now puts one hold buffer in front of each end under its margin, and repeats up to three times, so it adds buffers only where an end misses.

The clock tree
--------------

The respin's first tree came out at 320.7 ps of insertion and 44.0 ps of skew. Compared stage by stage with release 2.0's, the time from the port to the gates rose by 31 ps while the time below the gates fell by 19 ps. The builder had put the root at the centre of its sinks, so the port drove 110 um of bare wire and reached the root with an 82.5 ps edge, where release 2.0's root stood beside the port. A root-sized buffer beside the port before the build brings back release 2.0's arrangement, and took insertion to 293.6 ps on the release's flow.

The skew's ends are two kinds of gate branch. The earliest registers sit on a single leaf under a gate that is already the weakest ICG, which the gate balancing cannot slow, and the latest have one buffer level more. This release does not change the balancing, so the skew target is not met (run record Release 2.3).

Clock power
-----------

The spare flops' own clock pins took 0.18 mW at TT on the workload and the larger tree 0.25 mW. Off the root, the tree loses the level that reached them, and each spare clocks only while its gate is open. Fewer hold buffers take the rest. The power bounds stand as goals in the level configurations, beside the locked limits.

Checks
------

- ``make check-floorplan`` judges every spare flop inside its chain run, and the own scan check shifts every chain of the final netlist.
- ``make spare-distances`` keeps every register within 30 um of a spare of each type.
- ``make meco-dev`` takes the flow guide's development change through the metal-only stage on the final DEF, with the proof, its failing case, the clock check, the touched nets' slack at both grades, the held clock nets' spacing and a shift through every chain of the result.
- Both levels sign the layout off with the record compared, and ``make views views-check`` holds the LEF to release 2.1's sha256.
