Cyanite-RRE integration notes
=============================

Cyanite-RRE is delivered as one flat hard block, ``cyanite_rre``, on ASAP7. It has two asynchronous clock domains, a core domain for the sum engine and a host domain for a 544-bit bus that passes through it with one flop stage. Ingress enters on the west edge and egress leaves on the east edge. The host bus enters on the north edge and leaves on the south edge, so the block can sit across the host's DMA write path. The planned outline is about 205 um wide and 171 um tall, and the real figure comes from the trial netlist (see Cyanite-RRE specification, Floorplan). The function and the packets are in Cyanite-RRE interface.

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

The egress pins take the middle of the east edge, between the two staging macros. The host bus pins on the north and south edges line up with the two macro spines, so the chip should route the bus straight north and south over the block. Signals use M1 to M7. M8 and M9 carry power only, and the chip must not route signals over the block on them.

Clocks
------

==============  =====  ===================  ======  ================  =================
Clock           Edge   Functional period    Shift   Hold uncertainty  Setup uncertainty
==============  =====  ===================  ======  ================  =================
``clk_core``    West   1000 ps (1.0 GHz)    10 ns   8 ps              30 ps
``clk_host``    North  909 ps (1.1 GHz)     10 ns   8 ps              27 ps
==============  =====  ===================  ======  ================  =================

The two clocks are asynchronous, and no signal crosses between them inside the block, so they can come from unrelated sources. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

Resets
------

``rst_core_n`` and ``rst_host_n`` are active low and asynchronous at the pins. Each goes through a two-flop synchronizer in its own domain, and both its assertion and its release act on clock edges, so the handshake outputs change only in step with their clock. The clock must run while its reset is held.

==============  ==========  ==================================
Reset           Clock       Minimum length
==============  ==========  ==================================
``rst_core_n``  clk_core    16 cycles of ``clk_core``
``rst_host_n``  clk_host    16 cycles of ``clk_host``
==============  ==========  ==================================

Either reset may be asserted alone, and the other domain keeps running. A core reset aborts the packets in progress on both streams. The ingress source must restart with a header, and the egress sink must discard a partial packet. The edges at which the ports close and reopen are given in Cyanite-RRE interface, Resets. The path from each reset pin to its first synchronizer stage is bounded at 0.9 ns inside the block, so the chip's reset only has to arrive cleanly, with no timing relation to the clock.

Port budgets
------------

Budgets are the external delays that the chip may use, counted from the mean clock arrival at the block's registers. The block keeps the rest of the period, less the setup uncertainty.

============  =====================================  ==========  =========  ==========  =============
Edge          Ports                                  Clock       Input      Output      Left inside
============  =====================================  ==========  =========  ==========  =============
West          ``in_valid``, ``in_last``,             clk_core    450 ps                 520 ps
              ``in_data``
West          ``in_ready``                           clk_core                450 ps     520 ps
East          ``out_ready``                          clk_core    400 ps                 570 ps
East          ``out_valid``, ``out_last``,           clk_core                400 ps     570 ps
              ``out_data``
North         ``hbus_in_data``, ``hbus_in_side``     clk_host    480 ps                 402 ps
South         ``hbus_out_data``, ``hbus_out_side``   clk_host                480 ps     402 ps
West          ``scan_en``, ``scan_in_core``,         clk_core    500 ps     500 ps      470 ps
              ``scan_out_core``
West          ``scan_in_host``, ``scan_out_host``    clk_host    500 ps     500 ps      382 ps
============  =====================================  ==========  =========  ==========  =============

These are the functional budgets. In shift mode every port has 4 ns of the 10 ns period. The minimum delays are 0 in both modes, so hold is checked with data that changes at the clock edge. Every input is modelled as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with 5 fF. The reset pins have no budget, since they are asynchronous.

Scan
----

The block has full scan in both domains, with 16 core chains and 2 host chains. No chain mixes the clocks or includes a reset synchronizer. Chain i of a domain runs from ``scan_in_core[i]`` to ``scan_out_core[i]`` (or ``scan_in_host[i]`` to ``scan_out_host[i]``), and the chains are stitched by location during layout, so their order is set by placement.

======  ==================  =====================  ======================================
Mode    ``scan_en``         Clocks                 Use
======  ==================  =====================  ======================================
func    0                   As in Clocks           Normal operation
shift   1                   Both at 100 MHz        Loading and unloading the chains
======  ==================  =====================  ======================================

``scan_en`` must be held at 0 in functional operation. While it is high, every clock gate is open and the SRAMs' enables are held off, so shifting never writes a macro.

Power
-----

The supply nets are VDD and VSS. The block's power mesh uses M8 and M9, which carry no signals, and the straps over the two macro spines are wider than the rest. The block has no power switches and no other supply.

The block is fed only from the chip's bumps above it, and its IR-drop check assumes one bump grid position, which integration must keep:

* a 16 um pad per rail every 50 um,
* the VDD and VSS grids offset by 25 um,
* the first VDD pad centred at (25 um, 25 um) from the die's lower left corner.

Sign-off checks the static drop at this position, with each bump modelled as feed points on every M9 strap under its pad. The drop is also checked at the grid's worst offset, so a shift of the grid costs margin but should not break the limit. The limit is 3% per rail at the typical corner (21 mV of 0.7 V), and it covers the drop from the bumps to the cells inside the block. Any drop above the bumps, in the package and the chip's redistribution, belongs to the chip and adds to it.

Each of the 10 SRAMs is taken at 3 mW on top of its Liberty power, 30 mW for all of them. The SRAM views are typical-only, so the power and IR figures are estimates.

Hand-off views
--------------

``make views`` builds every view in ``build/views/`` from the final routed database, and ``make views-check`` reads each one back in a fresh session. The views are built, not committed.

==============  ===============================================================
View            Content
==============  ===============================================================
GDS             The block's layout merged with the standard cells. The kit's
                SRAM macros have no layout, so their cells are empty.
LEF             Abstract with the outline, the signal pins on M4 to M7, the
                VDD and VSS pins on the M9 straps, and obstructions over the
                whole block on M1 to M9
Liberty         Timing model of the block, one file per corner: SS (0.63 V,
                100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Each is written
                in a session that loads only its own corner.
Netlist         Gate-level Verilog of the routed block, scan chains included,
                taps kept and fill cells left out
SPEF            Parasitics extracted from the routed block (one extraction
                serves the three corners)
SDC             The func mode constraints as the final stage writes them,
                with propagated clocks
==============  ===============================================================

The Liberty models keep the block's own 5% OCV and the 10% SRAM derate, so a top that applies its own derate counts them twice. They take the SRAMs from their typical view, so their timing at SS and FF is an estimate as well.
