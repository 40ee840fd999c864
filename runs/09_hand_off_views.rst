Hand-off views
==============

We built layout-5 with ``make final THREADS=4`` from commit 9a9da5e in a build folder of its own (technology set-up, synthesis and every layout stage in 4 minutes, final DEF sha256 573a124ca9a722be), and then ran ``make views views-check`` on it, which took 80 seconds. ``make own-scan`` and ``make own-ir`` ran on the same layout for the integration notes.

The views had one SDC, the func mode's, and the read-back compared the pins of the abstract, the GDS and the netlist by name only. Nothing compared the timing models with the block that they stand for. The views now hold an SDC for each mode, written from the final database the way the final stage writes func (the func one is checked equal to the final stage's), and two checks were added. The pins check compares every port of the abstract, the GDS and the final DEF by name, layer and rectangle. The arcs check times each corner's model alone in a top with the same constraints and compares its setup and hold required times and its clock-to-output arrivals with those of the routed block, port by port.

==============================================  ==========================  ==========================================
Item                                            Before                      After
==============================================  ==========================  ==========================================
SDC views                                       func                        func and shift
Ports compared across abstract, GDS and DEF     names and labels            names, layers and rectangles, 2,161 ports
Models against in-context port timing           not compared                8,616 figures a corner, worst 0.68 ps
==============================================  ==========================  ==========================================

::

   views check: func constraints equal those of the final stage
   views check: pins: 2159 signal and 2 supply pins in the abstract, 2161 in the DEF, 2161 labelled in the GDS, 2195 GDS pin shapes
   views check: arcs at ss: without the derates in the top, output late differs by up to -31.89 ps (in_ready)
   views check: arcs at ss: south output early worst -0.680 ps (hbus_out_data[497] rise)
   views check: arcs at ss: 8616 figures compared, tolerance 2 ps
   views check: arcs passed

The arcs check found that the models' setup and hold constraints include the block's derates while their clock-to-output arcs do not. Timed without a derate, the outputs were up to 31.9 ps early for setup and 23.3 ps late for hold at SS. With the constraints' own 5% cell and net derates placed in the top, every figure agreed within 0.68 ps at SS, 0.51 ps at TT and 0.40 ps at FF. The integration notes had said that the models keep the block's derates, so that a top applying its own would count them twice. They now say that the chip must derate the block's cell delays and must not derate its checks.

The same ``make views`` on a copy of layout-3's final stage (commit 309ff53), with ``FINAL_DIR`` and ``VIEWS_DIR`` pointing at scratch folders, passed every check as well, with a worst arcs difference of 0.65 ps at SS and clock-to-output arcs up to 28.9 ps early without the derate, so the checks do not depend on one layout.

Each new check was run once on a bad input, in a copy of the views folder with links to the good files, and on missing inputs. Every run failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - ``in_data[5]`` moved 0.216 um north in the abstract
     - ``FAIL pins: in_data[5]: abstract shape ... against DEF shape ...``, with the DEF point outside it and the GDS shape against it
   * - ``hbus_out_data[10]`` pin shape and label moved 0.1 um east in the GDS
     - ``FAIL pins: hbus_out_data[10]: GDS pin shape ... against abstract shape ...``
   * - ``scan_in_host[1]`` left out of the abstract
     - ``FAIL pins: DEF has 1 pins that the abstract lacks``, the same for the GDS labels, and one unclaimed GDS pin shape
   * - Setup of ``in_data[9]`` at zero slew set from -29.6 to -9.0 ps in the SS model
     - ``FAIL arcs: ... in_data[9] setup rise on clk_core -20.599 ps``
   * - First row of a clock-to-output table of ``out_data[7]`` raised by 5 ps in the SS model
     - ``FAIL arcs: ... out_data[7] late rise on clk_core +5.774 ps``
   * - Missing GDS, DEF or layer map, and a DEF pin shape with a ``MASK``
     - The pins check exits 1 with the file or the unread shape named
   * - Missing SS model, SS parasitics or in-context table
     - The arcs check stops with the file named
   * - Empty or cut in-context table, and a table that lacks ports
     - The arcs check stops, or fails on the 156 ports without in-context timing
   * - A constraint that the check does not know (``set_input_transition``)
     - The arcs check stops with the command named
   * - func SDC view with another period
     - ``views-check: the func constraints differ from those of the final stage``
   * - No ``klayout``
     - ``make views-check`` stops at the GDS check

Not run or not judged: sign-off did not run on layout-5, so its slack and drop figures are the flow's and the own checks'. The own drop run takes a default activity of 0.1, not a workload. The arcs check covers the func mode only, since the models are written from func, and the reset pins' arcs are printed and not compared, because the path delay that bounds them in context cannot stand in a model. No chip-level flow has read the views.
