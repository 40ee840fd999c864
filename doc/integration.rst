Cyanite-RRE integration notes
=============================

Cyanite-RRE is delivered as one flat hard block, ``cyanite_rre``, on ASAP7. It has two asynchronous clock domains, a core domain for the sum engine and a host domain for a 544-bit bus that passes through it with one flop stage. Ingress enters on the west edge and egress leaves on the east edge. The host bus enters on the north edge and leaves on the south edge, so the block can sit across the host's DMA write path. The die is the frozen outline of the RTL freeze, 212.544 um wide and 177.120 um tall (see Cyanite-RRE specification, Floorplan). The function and the packets are in Cyanite-RRE interface.

Figures that depend on the layout, such as slack, chain lengths, drop and the results of the view checks, are collected in one table at the end, `Figures of the release layout`_, which names the layout that they were taken from. The rest of this page holds for any layout of the frozen RTL and floorplan.

Pins
----

=====  ================================================================  =====  ========
Edge   Ports                                                             Count  Layers
=====  ================================================================  =====  ========
West   ``in_valid``, ``in_ready``, ``in_last``, ``in_data[511:0]``,       554    M4, M6
       ``clk_core``, ``rst_core_n``, ``scan_en``,
       ``scan_in_core[15:0]``, ``scan_out_core[15:0]``,
       ``scan_in_host[1:0]``, ``scan_out_host[1:0]``
East   ``out_valid``, ``out_ready``, ``out_last``, ``out_data[511:0]``    515    M4, M6
North  ``hbus_in_data[511:0]``, ``hbus_in_side[31:0]``, ``clk_host``,     546    M5, M7
       ``rst_host_n``
South  ``hbus_out_data[511:0]``, ``hbus_out_side[31:0]``                  544    M5, M7
=====  ================================================================  =====  ========

Every signal pin is one rectangle on the die edge. The egress pins take the middle of the east edge, between the two staging macros. Host bus bit i enters on the north edge and leaves on the south edge at the same x, over the spine whose gap holds its flop, so the chip's bus wires meet the block from straight north and straight south. The block's signals are routed on layers up to M7, and M8 and M9 carry its power mesh. The abstract blocks every layer from M1 to M9 over the whole die, so the chip routes nothing across the block. The supply pins are the M9 straps of VDD and VSS.

Clocks
------

==============  =====  ===================  ======  ================  =================
Clock           Edge   Functional period    Shift   Hold uncertainty  Setup uncertainty
==============  =====  ===================  ======  ================  =================
``clk_core``    West   1000 ps (1.0 GHz)    10 ns   8 ps              30 ps
                       or 909 ps (1.1 GHz)
``clk_host``    North  909 ps (1.1 GHz)     10 ns   8 ps              27 ps
==============  =====  ===================  ======  ================  =================

From release 2.0 the block has two speed grades of ``clk_core`` on one layout: 1.0 GHz, the specification's, and 1.1 GHz. Each grade is a sign-off level of that one layout. Whether the current release is signed off is stated in the README, under Status. Only the core period differs between the grades. The uncertainties, the port budgets and every other constraint are the same absolute figures at both grades, so a chip that runs the core clock at 1.1 GHz uses the same pins, abstract, timing models and budgets, and takes the 1.1 GHz constraints (``cyanite_rre_func_1g1.sdc``, see Hand-off views).

The two clocks are asynchronous, and no signal crosses between them inside the block, so they can come from unrelated sources. The block's constraints declare no clock groups, and its timing models have no arc from one domain to the other, so the chip sees no path between them through the block. Each clock drives its own tree inside the block, and the insertion delay from the clock pin to the registers is given in the table at the end. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

Resets
------

``rst_core_n`` and ``rst_host_n`` are active low and asynchronous at the pins. Each goes through a two-flop synchronizer in its own domain, and both its assertion and its release act on clock edges, so the handshake outputs change only in step with their clock. The clock must run while its reset is held.

==============  ==========  ==================================
Reset           Clock       Minimum length
==============  ==========  ==================================
``rst_core_n``  clk_core    16 cycles of ``clk_core``
``rst_host_n``  clk_host    16 cycles of ``clk_host``
==============  ==========  ==================================

Either reset may be asserted alone, and the other domain keeps running. A core reset aborts the packets in progress on both streams. The ingress source must restart with a header, and the egress sink must discard a partial packet. The edges at which the ports close and reopen are given in Cyanite-RRE interface, Resets.

Inside the block the wire from each reset pin to the first synchronizer stage is bounded by a maximum delay of 0.8 ns, against the specification's limit of 0.9 ns, with no hold check. The chip's reset therefore only has to arrive cleanly, with no timing relation to the clock. Note that the timing models cannot carry that bound. They give each reset pin an ordinary setup check against its clock, taken from the synchronizer's first flop, so the chip should time its reset nets as asynchronous (for example with a false path to the block's reset pins) rather than against those arcs.

Port budgets
------------

Budgets are the external delays that the chip may use, counted from the mean clock arrival at the block's registers. The block keeps the rest of the period, less the setup uncertainty. The budgets are the same at both grades of ``clk_core``, so at 1.1 GHz the block keeps 91 ps less on each core port than the table gives for 1.0 GHz.

============  =====================================  ==========  =========  ==========  ===============
Edge          Ports                                  Clock       Input      Output      Left inside,
                                                                                        1.0 / 1.1 GHz
============  =====================================  ==========  =========  ==========  ===============
West          ``in_valid``, ``in_last``,             clk_core    450 ps                 520 / 429 ps
              ``in_data``
West          ``in_ready``                           clk_core                450 ps     520 / 429 ps
East          ``out_ready``                          clk_core    400 ps                 570 / 479 ps
East          ``out_valid``, ``out_last``,           clk_core                400 ps     570 / 479 ps
              ``out_data``
North         ``hbus_in_data``, ``hbus_in_side``     clk_host    480 ps                 402 ps
South         ``hbus_out_data``, ``hbus_out_side``   clk_host                480 ps     402 ps
West          ``scan_in_core``, ``scan_out_core``    clk_core    500 ps     500 ps      470 / 379 ps
West          ``scan_in_host``, ``scan_out_host``    clk_host    500 ps     500 ps      382 ps
West          ``scan_en``                            both        500 ps                 470 / 379 ps,
                                                                                        382 ps
============  =====================================  ==========  =========  ==========  ===============

These are the functional budgets. In shift mode every port has 4 ns of the 10 ns period. The minimum delays are 0 in both modes, so hold is checked with data that changes at the clock edge. These minimum delays of 0 are taken against the block's mean clock arrival, so the block closes hold at its ports by itself with hold buffers (the port class holds 2,068 of the 4,173 hold buffers of release 2.0, run record Release 2.0), and a neighbour whose port registers are clocked at that mean arrival may launch and capture at the same edge with no hold margin of its own at these ports. Every input is modelled as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with 5 fF. The reset pins have no budget, since they are asynchronous.

Inside the block ``out_data`` and ``out_last`` are ANDed with ``out_valid``, so that both read 0 at every edge of ``clk_core`` at which ``out_valid`` is low (Cyanite-RRE interface, Egress packets). Release 1.3 added this gate as ECO 1 on the release 1.2 layout, and from release 2.0 it is part of the RTL. Release 1.2 does not have it, and its ``out_data`` and ``out_last`` may hold an old beat while ``out_valid`` is low. The east-edge budgets are the same in every release.

``scan_en`` is held constant by case analysis in both modes (0 in func, 1 in shift), so its budget is nominal and its switching is not timed by the block's sign-off. See `Scan`_ for when it may change.

Scan
----

The block has full scan in both domains, with 16 core chains and 2 host chains. No chain mixes the clocks or includes a reset synchronizer. Chain i of a domain runs from ``scan_in_core[i]`` to ``scan_out_core[i]`` (or ``scan_in_host[i]`` to ``scan_out_host[i]``). The chains are stitched after global placement, so their order and exact lengths are set by placement. The flops behind one clock gate stay together in one stretch of a chain, so that a chain crosses between clock-tree branches only where it moves on to the next gate's flops.

==============  ======  ==================================================================
Domain          Chains  Stitching
==============  ======  ==================================================================
``clk_core``    16      The flops are grouped by clock gate, and the groups are dealt from
                        north to south into 16 chains of equal flop count (927 or 928 from release 3.2,
                        spare flops included).
                        Inside a group the order is a short path through the flops.
``clk_host``    2       The same, with two chains of 276 flops (272 before release 2.1).
==============  ======  ==================================================================

======  ==================  =====================  ======================================
Mode    ``scan_en``         Clocks                 Use
======  ==================  =====================  ======================================
func    0                   As in Clocks           Normal operation and capture
shift   1                   Both at 100 MHz        Loading and unloading the chains
======  ==================  =====================  ======================================

While ``scan_en`` is high, every clock gate is open and the SRAMs' enables are held off, so shifting never writes a macro. ``scan_en`` must be held at 0 in functional operation.

The shift protocol is as follows.

1. Raise ``scan_en`` and run both clocks at 100 MHz. The two clocks need no fixed phase relation.
2. Drive ``scan_in_core`` and ``scan_in_host`` within the shift budgets. The block's own check changes them at the falling edge of their clock.
3. Sample ``scan_out_core`` and ``scan_out_host`` within the shift budgets, for example at the falling edge as well.
4. A bit driven before rising edge k is taken by the chain's first flop at that edge and leaves the chain's output after rising edge k + L - 1, where L is the chain's length. Every scan flop passes the chain on from its QN output, so each stage inverts, and the output is the input inverted when L is odd.
5. Change ``scan_en`` at least 2 ns away from every rising edge of either clock, for example at the falling edge while the clocks run in phase. Neither mode times its switching. Its buffer tree reaches the scan enables of the flops and clock gates over about a nanosecond (see the table at the end), and 2 ns covers that spread with the clock insertion delay, so the first shift or capture cycle after the change is clean.

The lengths of the chains, and so the inversion of each, come from the chain list that placement writes (``build/place/scan_chains.txt``). The shift was checked on the final netlist with both resets released and the functional inputs held quiet, by a simulation that loads a random pattern, flushes a 0011 sequence behind it and compares every bit at the outputs (``make own-scan``).

Power
-----

The supply nets are VDD and VSS. The block's power mesh uses M8 and M9, which carry no signals, and the M9 straps over the two macro spines are twice as wide as the rest. The block has no power switches and no other supply.

The block is fed only from the chip's bumps above it, and its IR-drop check assumes one bump grid position, which integration must keep:

* a 16 um pad per rail every 50 um,
* the VDD and VSS grids offset by 25 um in x and in y,
* the first VDD pad centred at (25 um, 25 um) from the die's lower left corner, so the first VSS pad is centred at (50 um, 50 um).

Each pad is modelled as feed points on every M9 strap of its rail that lies under it, not as one point, because one point a bump concentrates the current and overstates the drop. ``signoff/scripts/power_sources.py`` reads the M9 straps from the final DEF and places a feed point every 4 um along the centre line of each strap under a pad. ``make signoff`` runs it before the sign-off command, so the feed points follow the straps of the layout being signed off (``signoff/power_sources.toml`` holds those of the last signed-off layout). The project's own drop run places the points every micron in the same way, and it also moves the grid over one pitch in 5 um steps in both directions to find the worst offset, so a shift of the grid costs margin but should not break the limit.

The limit is 3% per rail at the typical corner (21 mV of 0.7 V), and it covers the drop from the bumps to the cells inside the block. Any drop above the bumps, in the package and the chip's redistribution, belongs to the chip and adds to it. The share of the limit that the block uses is given in the table at the end. The drop is an estimate, because the SRAM figures below are estimates. Both the sign-off command and the own run take the switching activity of the testbench's workload run.

SRAM power
----------

The ten SRAMs are the kit's ``fakeram_256x128`` (four, the lanes' high halves) and ``fakeram_256x64`` (six, the lanes' low halves and the two staging banks). Their Liberty views exist for the typical corner only (0.7 V, 25 C), and both sizes give the same power figures.

==================================================================  =====================
Liberty figure, each macro                                          Value
==================================================================  =====================
Internal energy of ``clk``                                          1.345 pJ each edge
Internal energy of ``we_in``, ``ce_in``, ``addr_in`` and ``wd_in``  0.013 pJ a transition
Leakage                                                             128.9 uW
==================================================================  =====================

With the clock running every cycle at 1.0 GHz, the clock pin alone takes 2.69 mW, so each macro draws about 2.8 mW by its Liberty view. The specification takes each macro at 3 mW on top of its Liberty power for power and IR drop (30 mW for the ten), and sign-off applies it through its configuration. The per-macro figures of the layout are in the table at the end. SS and FF have no SRAM power view, and the timing at those corners takes the typical view with a 10% derate, so every power, drop and SRAM timing figure of the block is an estimate.

Hand-off views
--------------

``make views`` builds every view in ``build/views/`` from the final routed database, and ``make views-check`` reads each one back in fresh sessions. The views are built, not committed.

====================  ==============================  =================================================
View                  File                            How it is built
====================  ==============================  =================================================
GDS                   ``cyanite_rre.gds``             The final DEF streamed with the platform's layer
                                                      map, with the kit's cell layouts merged in. The
                                                      kit's SRAM macros have no layout, so their cells
                                                      are empty and the chip must merge real ones.
LEF                   ``cyanite_rre.lef``             Abstract written from the final database: the
                                                      outline, the signal pins on M4 to M7, the VDD and
                                                      VSS pins on the M9 straps, and obstructions over
                                                      the whole die on M1 to M9.
Liberty               ``cyanite_rre_ss.lib``,         Timing model of one corner, written in a session
                      ``cyanite_rre_tt.lib``,         that loads only that corner's cells, with that
                      ``cyanite_rre_ff.lib``          corner's parasitics and the func constraints less
                                                      their ``set_driving_cell`` lines. SS is 0.63 V,
                                                      100 C, TT 0.7 V, 25 C and FF 0.77 V, 0 C.
Netlist               ``cyanite_rre.v``               Gate-level Verilog of the routed block, as the
                                                      final stage writes it, scan chains included, taps
                                                      kept and fill and decap cells left out.
SPEF                  ``cyanite_rre_ss.spef``,        The final stage's extraction. The kit's rules hold
                      ``cyanite_rre_tt.spef``,        one model, so the three files are the same
                      ``cyanite_rre_ff.spef``         extraction under each corner's name.
SDC                   ``cyanite_rre_func.sdc``,       Each mode's constraints read on the final database
                      ``cyanite_rre_func_1g1.sdc``,   with the SS and FF cells and the SS parasitics, as
                      ``cyanite_rre_shift.sdc``       the final stage does, and written out: func with
                                                      ``clk_core`` at 1000 ps, func_1g1 at 909 ps, shift
                                                      at 10 ns. The port budgets then refer to a register
                                                      near the mean clock arrival, and the clocks are
                                                      propagated.
====================  ==============================  =================================================

The timing models are written from the 1.1 GHz constraints, without port drivers, because the clock port's driving cell would otherwise be counted into every arc. They serve both grades, since their arcs do not depend on the period. Writing each corner in its own session matters, since a model written with several corners loaded takes the slow corner's clock-to-output delays. The models, and the check's in-context timing below, take the two inputs of a gate that one net drives one by one and not as switching together. With joint switching the model writer gave the pair's faster early delay to another input of the same gate as well, and put ``out_ready``'s hold in the release 2.0 model 11.3 ps above the block's own timing at SS. A timer that times inputs one by one reads the same figures as the check.

Note that the models' setup and hold constraints include the block's own derates (5% OCV and the SRAMs' 10%), while their clock-to-output arcs do not. The chip must therefore put a cell-delay derate of 5% each way (or a larger one of its own) on the block's cell, as the check below does, and no check derate, which would count the block's derate twice on the constraints. Without the derate the outputs come out too early for setup and too late for hold, by about 5% of their clock-to-output time (up to 28.4 ps at SS, see the table at the end).

Read-back checks
~~~~~~~~~~~~~~~~

``make views-check`` rebuilds nothing, so a missing or empty view fails it, and so does any check that cannot run (a missing file, a line that a check cannot read, a tool that stops). It makes these checks.

==========================  ============================================================================
Check                       Passes when
==========================  ============================================================================
Constraints                 The func_1g1 SDC equals the one the final stage wrote, and the func and
                            func_1g1 SDCs give ``clk_core`` 1000 and 909 ps.
GDS                         The GDS has the one top cell ``cyanite_rre``, the abstract's outline, and a
                            label for every pin of the abstract.
Pins                        The abstract, the GDS and the final DEF hold exactly the same ports. Each
                            signal pin is one rectangle on a die edge, on the same layer and with the
                            same corners in the abstract, the DEF (its placed shape) and the GDS (the
                            pin shape under its label), and the DEF's placed point lies within it. Each
                            supply net has the same M9 rectangles in the abstract and the DEF, its label
                            lies on one of them, and together they are exactly the GDS pin shapes that
                            no signal claims.
Layout, each corner, mode   The abstract is a BLOCK with every pin on a routing layer and every routing
                            layer up to the highest pin obstructed. The netlist's ports equal the
                            abstract's pins. The mode's SDC reads with no unmatched object and gives
                            clocks, every loaded driver has parasitics, and every clock has setup and
                            hold paths.
Model, each corner          The model's pins equal the abstract's, its voltage and temperature are those
                            of the corner's cells, and every port but the clocks and ``scan_en`` has a
                            clock-to-output arc or a setup check.
Corners                     Each faster corner has a shorter latest clock-to-output delay and a shorter
                            minimum period on every clock.
Arcs, each corner           The model agrees with the block's in-context port timing within 2 ps (below).
==========================  ============================================================================

The arcs check times the routed netlist with its parasitics and the constraints that the models were written from, and writes each port's required times (inputs) or arrival times (outputs) by clock. In a second session the model alone is placed in a top of its own and timed with the same constraints, less those that name the block's inside (port delays with their reference pins, the reset paths' exceptions, the SRAM derates). Each input gets a zero input delay on the clock that times it in context, since a required time does not depend on it. The check then compares, for every port, the setup and hold required times of inputs and the late and early arrival times of outputs, rising and falling, and reports the model's figure less the block's, worst by die edge. It also prints the same comparison without the derates in the top, which shows the clock-to-output behaviour described above. ``scan_en`` is held by case analysis and has no arc in the model. The reset pins are bound in context by the 0.8 ns path delay, which no model arc carries, so their figures are printed and not compared.

The tolerance is 2 ps. A correct model can differ from the block only in how it evaluates an output. It re-times each output's driver at the load points of its table and interpolates linearly between them, while in context the driver sees its extracted wire and the 5 fF load. The Liberty also rounds every figure to 0.01 ps. Together these gave under 0.7 ps on the layout in the table at the end. The tolerance leaves room for another layout's wires and stays a quarter of the 8 ps hold uncertainty, so a chip timed with the model is within 2 ps of flat timing at the block's ports. An edited arc or a model from the wrong corner is far outside it.

The pins and arcs checks were seen to fail on bad inputs: a pin moved in the abstract or in the GDS, a pin left out of the abstract, a setup value and a clock-to-output row edited in the SS model, and a missing GDS, DEF, layer map, model, parasitics file or in-context table, a cut table line and an unknown constraint. The runs are recorded in the run record Hand-off views.

Figures of the release layout
-----------------------------

These figures were taken from the release 2.0 layout, host-3 of the runs table (final DEF sha256 53f4db88bf28), with ``make views views-check``, the sign-off command at both levels and the project's own checks, as recorded in the run record Release 2.0. The figures of earlier releases are in their own run records.

=============================================  ===============================================================
Figure                                         Release layout
=============================================  ===============================================================
Cells placed, standard-cell area               57,620, 9,926.9 um2
Setup slack at SS, sign-off                    +41.4 ps at 1.1 GHz, +87.0 ps at 1.0 GHz (func, the host bus
                                               worst there), +752.2 ps (shift)
Hold slack, sign-off                           +5.8 ps at FF, +10.4 ps at TT, +11.0 ps at SS
Setup slack at SS, flow's final stage          clk_core +36.3 ps at 909 ps, clk_host +87.6 ps
Hold slack at FF, flow's final stage           clk_core +9.3 ps, clk_host +8.6 ps
Clock insertion at SS, min to max (mean)       clk_core 289 to 323 ps (306), clk_host 214 to 220 ps (215)
Model minimum period at SS                     clk_core 872.5 ps, clk_host 408.0 ps
Latest clock-to-output in the models           603.6 ps at SS, 438.5 ps at TT, 347.7 ps at FF
Signal pins by edge and layer                  West 334 on M4 and 220 on M6, east 307 and 208, north 273 on
                                               M5 and 273 on M7, south 272 and 272 (release 1.2's)
Pins check                                     2,159 signal and 2 supply pins, all equal in abstract, DEF
                                               and GDS (2,195 GDS pin shapes)
Arcs at SS, west edge, model less context      Inputs setup and hold within 0.005 ps, outputs late +0.582 ps
                                               and early -0.651 ps
Arcs at SS, east edge                          Inputs setup +0.005 ps and hold +0.005 ps, outputs late
                                               +0.622 ps and early -0.109 ps
Arcs at SS, north edge                         Inputs setup and hold within 0.005 ps
Arcs at SS, south edge                         Outputs late +0.576 ps and early -0.441 ps
Arcs check at TT and FF, worst                 0.51 ps at TT, 0.48 ps at FF (both outputs)
Arcs check without derates in the top          Outputs late -30.1 ps (``out_data[361]``) and early +25.9 ps
                                               (``out_data[82]``) at SS, -17.4 and +15.2 ps at FF.
                                               Inputs within 0.01 ps.
Reset pins, required time at SS                ``rst_core_n`` 765.9 ps in context and 1121.2 ps by the
                                               model, ``rst_host_n`` 766.5 and 1039.9 ps (not compared)
Scan chain lengths                             Core 919 (chains 5, 10 and 15) and 918 (the others), host 272
                                               and 272, 15,235 scan flops in all
``scan_en`` at the scan enables                30.9 ps (FF) to 1,072.3 ps (SS) after the pin, 15,412 enables,
                                               worst slew 306.7 ps (flow's route and ECO stages)
SRAM power, workload                           58.60 mW at 1.0 GHz and 61.31 mW at 1.1 GHz for the ten with
                                               the 3 mW allowances (sign-off)
Block power, workload                          74.84 mW at 1.0 GHz, 78.87 mW at 1.1 GHz (sign-off)
Bump feed points from the final DEF            VDD 102, VSS 120
Static drop at the nominal bump grid           1.42% at 1.0 GHz and 1.48% at 1.1 GHz (sign-off). Own run at
                                               1.1 GHz VDD 11.0 mV (1.57%), VSS 6.8 mV (0.97%)
Static drop at the worst grid offset           VDD 15.1 mV (2.16%, 72% of the limit) at (45, 10) um, VSS
                                               13.7 mV (1.96%) at (25, 40) um at 1.1 GHz. At 1.0 GHz 2.06%
                                               and 1.87% (own runs)
=============================================  ===============================================================

Six-lane derivative for chip integration
----------------------------------------

The six-lane derivative is a second hard block built from the same RTL with ``RRE_LANES`` set to 6 (Cyanite-RRE specification, Six-lane derivative). Its ports, pin edges and layers, clocks, resets, port budgets, scan ports and modes are those of the four-lane block as this page gives them, and so is the bump grid rule. Its one sign-off level, ``cyanite_rre_l6``, is at 1.0 GHz. What differs:

======================  ==========================================  ==========================================
Item                    Four-lane block                             Six-lane derivative
======================  ==========================================  ==========================================
Outline                 212.544 x 177.120 um (37,645.8 um2)         243.648 x 203.040 um (49,470.3 um2)
Lanes, slots, SRAMs     4, 1,024, 10 (four 256x128, six 256x64)     6, 1,536, 14 (six 256x128, eight 256x64)
Data beat rate          3.993 cycles a beat                         3.079 cycles a beat
Grades                  1.0 and 1.1 GHz                             1.0 GHz
Host bus pins           over two spines, release 1.2's places       over three spines (181, 181 and 182 bits)
Egress pins             between the staging macros, 87 um           between the staging macros, 111.4 um
Scan chains             16 core of 927 or 928, 2 host of 276        16 core of 1,125 or 1,126, 2 host of 278
Wire model              ``flow/layer_rc.tcl``                       ``flow/layer_rc_l6.tcl``
Views                   ``build/views/``                            ``build/l6/views/``
Liberty libraries       ``cyanite_rre_ss`` and so on                ``cyanite_rre_l6_ss`` and so on
LEF                     release 2.1's abstract (ff1e3147cd2c)       its own, new again in release 3.3
======================  ==========================================  ==========================================

Both blocks' cell is ``cyanite_rre``, since the bench and the RTL name the top so, and a chip that holds both must keep them apart. The timing models are named after their level, so the Liberty libraries ``cyanite_rre_<corner>`` and ``cyanite_rre_l6_<corner>`` can be read in one session, each holding a cell ``cyanite_rre``, and the chip picks the library by its own name (``get_lib_cells cyanite_rre_l6_ss/cyanite_rre``). The LEF, GDS and netlist carry no library name, so a chip with both blocks must rename one cell when it reads them, for example by streaming the derivative's GDS under a renamed top and editing the LEF's ``MACRO`` line and the netlist's module name to match, and link each instance to its own views. A chip with one of the two needs nothing of this.

The bump grid follows the same rule from the die's lower left corner, with the first VDD pad at (25 um, 25 um) and the VSS grid 25 um further in x and y, and the derivative's feed points are in ``signoff/power_sources_l6.toml``. The 14 SRAMs have the four-lane block's Liberty figures each, so with the 3 mW allowances they draw about 82 mW of the derivative's workload power. The derivative's figures, from the release run, are in run record Release 3.3.

Release 3.3 for chip integration
--------------------------------

Release 3.3 lays out both blocks again from release 3.1's RTL, so every mask of both blocks changes while the ports, their function and the outlines stay as they were. The figures of both blocks are in run record Release 3.3.

* Four-lane views. The LEF is release 2.1's file byte for byte (sha256 ff1e3147cd2c), so a chip that placed an earlier release keeps its floorplan and its routes to the block. The GDS, netlist, SPEF, SDC and timing models are written again from the new layout.
* Derivative views. The LEF is new (sha256 6f004d229750, against 8b9b9a22de4a for releases 3.1 and 3.2). The derivative's wire model is now fitted on its own layouts, which changes its synthesis, and its pins follow the spines that its logic sets: 1,760 of its 2,159 signal pins moved along their edges (2.3 um at the median, 41.1 um at most, ``in_data[166]``), 576 of them on another layer, and ``clk_core`` lies 7.9 um further south on the west edge. The outline, the pin edges and the macro places are unchanged. A chip that placed release 3.1's or 3.2's derivative must take its pins and routes to them again.
* Scan. The chains are stitched on the new placements: core chains of 927 or 928 flops at four lanes and 1,125 or 1,126 at six (1,126 or 1,127 before), host chains of 276 and 278. Test patterns must be generated again.
* Clock. The four-lane core insertion at SS is 322.0 ps and its skew 34.6 ps (release 3.2 348.2 and 39.6 ps), and the port registers lie within 15.0 ps of the mean. The derivative's are 346.2 and 39.3 ps (release 3.2 289.5 and 29.1 ps).
* Timing and power. The four-lane block has +112.5 ps of setup at SS at 1.0 GHz (``hbus_in_side[0]`` into the host pipe's clock gate), +42.1 ps at 1.1 GHz (inside the finalizer) and +8.9 ps of hold at FF (a host bus input), and takes 74.76 mW and 78.78 mW on the workload. The derivative has +45.7 ps (inside lane 2), +8.1 ps of hold and 103.43 mW.
* Spares. The four-lane block holds 1,894 spare cells in 78 clusters and the derivative 2,066 in 86, every register within 21.8 and 21.7 um of a cluster on the placement. All are free.

Release 3.2 for chip integration
--------------------------------

Release 3.2 lays out both blocks again from release 3.1's RTL, so every mask of both blocks changes while the ports, their function and the outlines stay as they were. The figures of both blocks are in run record Release 3.2.

* Four-lane views. The LEF is release 2.1's file byte for byte (sha256 ff1e3147cd2c), so a chip that placed an earlier release keeps its floorplan and its routes to the block. The GDS, netlist, SPEF, SDC and timing models are written again from the new layout.
* Derivative views. The LEF is release 3.1's derivative file byte for byte (sha256 8b9b9a22de4a), since its floorplan and pins did not change. The other views are written again.
* Scan. Spare flops added after the timed placement join the chains, which are stitched again on that placement: core chains of 927 or 928 flops at four lanes (926 or 927 before) and 1,126 or 1,127 at six, host chains of 276 and 278 as before. The order follows the new placements, so test patterns must be generated again.
* Clock. The four-lane core insertion at SS is 348.2 ps and its skew 39.6 ps (release 3.1 312.1 and 44.9 ps), and the port registers lie within 19.0 ps of the mean. The derivative's are 289.5 and 29.1 ps (release 3.1 306.2 and 29.7 ps).
* Timing and power. The four-lane block has +107.1 ps of setup at SS at 1.0 GHz (``hbus_in_side[0]`` into the host pipe's clock gate), +42.8 ps at 1.1 GHz (inside lane 3) and +8.0 ps of hold at FF (a host bus input), and takes 74.83 mW and 78.87 mW on the workload. The derivative has +43.9 ps (inside lane 2), +8.1 ps of hold and 103.26 mW.
* Spares. The four-lane block holds 1,819 spare cells in 75 clusters and the derivative 2,191 in 91, every register within 23.0 and 22.3 um of a cluster on the placement. All are free.

Release 3.1 for chip integration
--------------------------------

Release 3.1 lays out both blocks again from RTL in which the host data register keeps its word through a host reset. Every mask of both blocks changes. The figures of both blocks are in run record Release 3.1.

* Function. ``hbus_out_data`` now changes only one edge after a write, also while ``rst_host_n`` is low and after it rises (Cyanite-RRE interface, Host pass-through). Up to release 3.0 it took ``hbus_in_data`` at every host edge from the third after ``rst_host_n`` fell to the second after it rose, and after the reset it held a word that was never written. A receiver that ignored ``hbus_out_data`` without a write sees no change. The interface now also states what the pass-through does in scan shift. Nothing else changes at the ports.
* Four-lane views. The LEF is release 2.1's file byte for byte (sha256 ff1e3147cd2c), so a chip that placed an earlier release keeps its floorplan and its routes to the block. The GDS, netlist, SPEF, SDC and timing models are written again from the new layout.
* Derivative views. The derivative has no abstract of record, and its pins follow its three spines, which the netlist's region areas place. The middle spine moved by -0.108 um and the east one by +0.378 um, so 1,757 of the 2,159 signal pins moved, by 1.5 um at the median and 42.0 um at most, and its LEF is new (sha256 8b9b9a22de4a). A chip that placed release 3.0's derivative must place it again with the new abstract. The outline is unchanged.
* Scan. The chains keep their count and lengths, but their order follows the new placements. Test patterns must be generated again.
* Clock. The four-lane core insertion at SS is 312.1 ps and its skew 44.9 ps (release 2.3 293.6 and 47.2 ps), the derivative's 306.2 and 29.7 ps. Port registers lie within 17.8 ps of the mean on the four-lane block.
* Timing and power. The four-lane block has +114.6 ps of setup at SS at 1.0 GHz (``hbus_in_side[0]`` into the host pipe's clock gate), +46.5 ps at 1.1 GHz (inside lane 3) and +8.3 ps of hold at FF (a host bus input), and takes 74.76 mW and 78.79 mW on the workload. The derivative has +43.1 ps (inside the finalizer), +8.2 ps of hold and 103.76 mW.
* Spares. The four-lane block holds 1,744 spare cells in 72 clusters (release 2.3 1,719 in 71), and the derivative 1,891 in 79. All are free.

Release 2.3 for chip integration
--------------------------------

Release 2.3 is a new layout of the block from RTL that holds ECO 2's rule, so every mask changes while the pins, the pin order, the outline and the abstract stay release 2.1's. A chip that placed release 2.1 or 2.2 keeps its floorplan and its routes to the block. The figures below come from the release run, ``make signoff`` in a clean checkout of commit 4c992de (run record Release 2.3).

* Function. A CONFIG whose tag is 0 is answered with code 0x07, as in release 2.2, now from the RTL (Cyanite-RRE interface, Chunk table). Nothing else changes at the ports.
* Views. The LEF is release 2.1's file byte for byte (sha256 ff1e3147cd2c), which ``make views-check`` now checks. The GDS, netlist, SPEF and timing models are new, and the SDC files are unchanged.
* Scan. The chains keep their count and lengths (926 or 927 core flops, 276 host), but their order follows the new placement, and each spare flop now sits on its nearest flop's gated clock, which ``scan_en`` opens in shift. Test patterns must be generated again.
* Clock. Core insertion at SS is 293.6 ps and skew 47.2 ps (release 2.2 360.0 and 46.8 ps). The ingress data registers are clocked 2 to 8 ps ahead of the mean, inside the 5% that the port budgets allow.
* Timing and power. Setup at SS is +102.0 ps at 1.0 GHz (``hbus_in_side[0]`` into the host pipe's clock gate) and +43.8 ps at 1.1 GHz (inside lane 1), hold at FF +10.2 ps (inside lane 1, every port above it). Workload power is 74.83 mW at 1.0 GHz and 78.86 mW at 1.1 GHz (release 2.2 75.25 and 79.31 mW).
* Spares. All 1,577 spare gates and flops are free again. A used spare flop may need its clock pin moved to its register's branch in metal, within 20 um (Cyanite-RRE flow guide, Metal-only ECO).

Release 2.2 (ECO 2) for chip integration
----------------------------------------

Release 2.2 is ECO 2 on the release 2.1 layout, taken in metal and vias alone onto its spare cells (Cyanite-RRE ECO 2 plan). The base layers, the pins, the abstract and the outline are release 2.1's, so a chip that placed release 2.1 keeps its floorplan, its routes to the block and its base-layer masks.

* Function. A CONFIG whose tag is 0 is answered with a STATUS packet of code 0x07, ahead of every other check, and its chunk entry is left as it was (Cyanite-RRE interface, Chunk table). Release 2.1 accepted such a CONFIG when its other fields passed. Software that uses tag 0 for a chunk must move to another tag.
* Views. The LEF is release 2.1's file (sha256 ff1e3147cd2c). The GDS differs in metal and vias only. The netlist gains connections on 33 spare cells and 9 moved loads, and the SPEF and timing models are written again from the ECO layout (``make eco2-views``). The SDC files are unchanged.
* Scan. The spare flop that holds the new register (``spare_c44_flop_0``) keeps its place in its chain, so chain lengths and inversions are release 2.1's, but the flop now captures the zero-tag compare in functional mode, and test patterns that expected a constant 0 there must be generated again.
* Timing and power. Setup at SS is +104.7 ps at 1.0 GHz and +42.9 ps at 1.1 GHz, hold at FF +10.6 ps, and workload power 75.25 mW and 79.31 mW (ECO 2's sign-off run, run record ECO 2; the release run's figures are in run record Release 2.2).
* Spares. 1,544 of the 1,577 spare gates and flops stay free for a later metal-only ECO. Run record Release 2.2 gives them by type, and the stage's inventory by cluster.

Release 2.1 for chip integration
--------------------------------

Release 2.1 is the release 2.0 RTL implemented again with spare cells in the base layers (Cyanite-RRE specification, Spare cells). The figures below come from its release run, ``make signoff`` in a clean checkout of commit d0084c7 (final DEF sha256 169da712cb75), and ``make views views-check`` on that database, as recorded in the run record Release 2.1. The table above holds release 2.0's view figures, which were not transcribed again for release 2.1, whose views check passed with every arc within its 2 ps tolerance.

* Pins and abstract. The pins, the supply straps and the bump feed points are release 1.2's, and the LEF is the same file (sha256 ff1e3147cd2c).
* Spare cells. 1,719 cells named ``spare_*`` stand in 67 core and 4 host clusters, with their inputs on tie cells and their gate outputs open. A later metal-only ECO changes only metal and vias, so the chip's base layers stay valid.
* Scan. Each domain gains its spare flops in its chains: core chains of 926 or 927 flops (927 in chains 1, 3, 5, 7, 8, 10, 12, 14 and 15), host chains of 276, 15,377 scan flops in all. The inversion of a chain follows from its length as before, so test patterns must be generated again.
* Clock. The spare flops hang on each domain's ungated tree, which raised the core insertion at SS from 306 to 362 ps (sign-off's mean latency) and the skew from 33.5 to 46.8 ps.
* Timing. Setup at SS is +104.6 ps at 1.0 GHz (the host bus input ``hbus_in_side[0]`` into the host pipe's clock gate) and +41.9 ps at 1.1 GHz (``in_valid`` into ingress's skid gate). Hold at FF is +10.6 ps at worst, on every port too, and the flow's routed ECO now times hold on the extraction that sign-off makes, so its 8 ps margin holds in sign-off's timing.
* Power and drop. Block power on the workload is 75.23 mW at 1.0 GHz and 79.29 mW at 1.1 GHz (sign-off), and the static drop 1.42% and 1.48% at the nominal grid, with 2.16% on VDD at the worst offset at 1.1 GHz (own run).

Release 2.0 for chip integration
--------------------------------

Release 2.0 is the block implemented again from the RTL at the 1.1 GHz grade, with ECO 1's gate in the RTL. Against release 1.3, chip integration sees these changes.

* Clock. ``clk_core`` may run at 1.1 GHz as well as at 1.0 GHz. Both grades are sign-off levels of this one layout, with the same budgets and uncertainties, and the views hold the constraints of each (``cyanite_rre_func.sdc`` at 1.0 GHz, ``cyanite_rre_func_1g1.sdc`` at 1.1 GHz). ``clk_host`` is unchanged.
* Pins and abstract. The pins are release 1.2's and 1.3's, pin for pin, and the LEF is the same file (sha256 ff1e3147cd2c), so the chip's routes to the block stand. The supply straps are those of release 1.2 as well, and so are the bump feed points.
* Arcs. The timing models are new, since the layout is. The models' latest clock-to-output at SS falls from 673.2 ps (release 1.3) to 603.6 ps, and the minimum period of ``clk_core`` at SS is 872.5 ps, under the 909 ps of the faster grade. The models now time two inputs of a gate that one net drives one by one, as the chip's timer does, so the models and the block's own timing agree within 0.65 ps at every corner.
* Egress outputs. The ECO 1 rule, ``out_data`` and ``out_last`` 0 at every edge without a beat, is now part of the RTL, so it holds in the chip's RTL simulation as well as in the netlist. Their arrival changes with the new layout: the latest ``out_data`` at SS is 642.1 ps after the clock edge (737.5 ps in release 1.3), and the earliest at FF 237.8 ps (213.9 ps).
* Host bus outputs. A buffer beside each host pipe flop now drives its output wire, so the latest ``hbus_out`` arrival at SS is 455.8 ps after the host clock edge (487.1 ps on the release 2.0 candidate) and the earliest at FF 192.3 ps (196.4 ps).
* Hold. The block holds at least +5.8 ps of hold at FF at sign-off, on every port too. The worst end is the host bus input ``hbus_in_data[155]``, which the flow's own timing reads at +9.5 ps, above the 8 ps that its routed ECO lifts every end to.

Release 1.3
-----------

Release 1.3 was the release 1.2 layout with ECO 1, with the LEF and pins of release 1.2. It delivered ``out_data`` up to 737.5 ps after the clock edge at SS (503.6 ps in release 1.2), ``out_last`` up to 594.7 ps and ``out_valid`` up to 688.5 ps, and the models' latest clock-to-output at SS was 673.2 ps. Its sign-off, power and drop are in the run record ECO 1: setup +36.8 ps at SS, hold +9.0 ps at FF, 74.29 mW, and 2.06% on VDD at the worst bump offset.
