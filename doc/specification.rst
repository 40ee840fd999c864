Cyanite-RRE specification
=========================

Cyanite-RRE is the reproducible sum engine of the NIC. It adds the FP64 vectors that the peers of a collective send, and it returns for each element a sum that is bit-identical in any arrival order. It is one flat block, ``cyanite_rre``, on ASAP7. From release 2.0 one layout has a sign-off level at each of two speed grades of the core clock at the slow corner (SS, 0.63 V, 100 C): the specification's 1.0 GHz and 1.1 GHz, the rate of the host bus clock. Hold is closed at FF at both. At the planned four lanes it has about 50,000 standard cells and 10 SRAM macros.

Work arrives as packets on a 512-bit ingress stream. A CONFIG packet loads one entry of a 16-entry chunk table, and each DATA packet carries one peer's contribution to all elements of a chunk. When the last contribution to a chunk arrives, the block rounds each element's sum to FP64 and sends the results in a RESULT packet on a 512-bit egress stream. A 544-bit host bus also passes through the block with one flop stage, in a separate clock domain. What is seen at the ports (ports, packet formats, error codes, ordering, resets and results) is given in Cyanite-RRE interface, and this page does not repeat it. Here we describe how the block works inside, how it is sized, and how it is laid out.

::

   west                                                                     east
   in_*  -> ingress -> lane queues -> lanes 0..LANES-1 -> finalizer -> egress -> out_*
               |                       (slot SRAMs)     pipes 0, 1     | (staging SRAMs)
               +-> chunk tracker -> order queue ----------------------+

   north hbus_in_*  -> host pipe (one flop stage) ->  hbus_out_* south

Number format
-------------

We add on a fixed integer scale whose unit is 2^-1074, the smallest FP64 subnormal. A value with biased exponent e and significand m (hidden bit included) has e' = max(e, 1) and a magnitude of m x 2^(e' - 1) units, so its significand covers bit positions e' - 1 to e' + 51. The positions are cut into 40-bit slices on a fixed grid, and grid position g holds bits 40g to 40g + 39. The highest bit of any finite value is 2097, which lies in grid position 52, so a grid position fits in 6 bits. The element's top position is t = floor((e' + 51) / 40), and its 53-bit significand touches at most three grid positions.

Each element slot keeps a window top P, never below 2, three signed 61-bit bins B0, B1 and B2 for grid positions P, P - 1 and P - 2, and the sticky flags nan, pinf and ninf. A finite element first moves the window up to t when t > P. The bins then shift down by t - P whole bins, and a shift of three or more clears them. Each bin then adds the element's slice at its position, negated for a negative element, and slices below P - 2 are dropped. Bins never carry into one another. The exact rules, the final rounding and the special values are in Cyanite-RRE interface, Results.

The order does not matter, because what survives is the sum of all slices at the final P, P - 1 and P - 2. A slice that lands in a bin stays at its grid position through later shifts, and it leaves only when the window moves more than two positions above it. A slice that arrives late below the window is dropped at once. All steps are integer additions, so the sum of the surviving slices is the same in any order.

The widths follow from the contribution limit. A slice is below 2^40 in magnitude, and a chunk takes at most 65,535 contributions, so a bin stays below 2^56 and the 61-bit bin has headroom for 2^20 additions. The final value S = B0 x 2^80 + B1 x 2^40 + B2 is then below 2^137 in magnitude, and the finalizer adds it at 141 bits. The result is S x 2^(40(P - 2) - 1074), rounded once.

Example. One slot receives 1.0, 2^-100 and 2^50, in that order.

=======  ======  ====  ==============  =========  =====  =========
Element  e       t     Slices          P after    B0     B1, B2
=======  ======  ====  ==============  =========  =====  =========
1.0      1023    26    2^34 at 26      26         2^34   0, 0
2^-100   923     24    2^14 at 24      26         2^34   0, 2^14
2^50     1073    28    2^4 at 28       28         2^4    0, 2^34
=======  ======  ====  ==============  =========  =====  =========

The value 1.0 is bit 1074 on the scale, which is 2^34 in the slice at position 26 (bits 1040 to 1079). The value 2^50 moves the window from 26 to 28, so the bins shift down by two. B0 moves to B2, B1 and B2 fall out of the window, and 2^-100 is lost. The result is (2^84 + 2^34) x 2^(1040 - 1074) = 2^50 + 1, which is 0x4310000000000004. In the reverse order 2^50 sets P = 28 first, 2^-100 (t = 24) is dropped on arrival, and 1.0 adds 2^34 to B2, which gives the same bins. Note that the sum is reproducible, not always exact. The sequence 2^50, 2^-100, -2^50 gives +0.0 in every order.

The reference model computes the same sum with Python integers, step for step, and the testbench checks every result against it.

Units
-----

=====================  ======================================  =====================================================
Unit                   Module                                  Job
=====================  ======================================  =====================================================
Ingress                ``rre_ingress``                         Takes beats, decodes headers, unpacks eight FP64
                                                               elements a beat and steers them to the lane queues
Chunk tracker          ``rre_tracker``                         Keeps the chunk table, checks CONFIG packets, counts
                                                               contributions, allocates staging, queues descriptors
Accumulate lane        ``rre_lane`` (LANES of them)            Read, window compare, shift and add, write back
Finalizer              ``rre_finalizer``, two                  Merges the bins and rounds to FP64
                       ``rre_final_pipe``
Egress                 ``rre_egress``                          Packs eight results a beat, sends RESULT and STATUS
                                                               packets in order
Host pass-through      ``rre_host_pipe``                       The host bus's flop stage, in the host domain
=====================  ======================================  =====================================================

SRAMs, clock gates and reset synchronizers sit behind the wrappers ``rre_sram_256x128``, ``rre_sram_256x64``, ``rre_clock_gate`` and ``rre_reset_sync``. Sizes, opcodes and the records passed between units are in ``rre_pkg``.

Ingress
~~~~~~~

A beat is registered at the port, and ``in_ready`` comes from a flop. Behind the port register is a two-beat buffer, which lets headers and CONFIG beats arrive while the lanes are busy. What they cost in lane time is given in Throughput and latency.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
I0     Port register takes the beat
I1     Header: decode, and ask the tracker. Data beat: unpack the eight elements,
       compute each element's lane and address, and push them into the lane queues
=====  ===========================================================================

Element j of data beat k has index i = 8k + j and lives in slot s = base + i. Slot s belongs to lane s mod LANES at address s div LANES. Chunk bases are multiples of 8, so at LANES = 4 element j always goes to lane j mod 4, and each lane takes two elements a beat with fixed wiring. At any other LANES ingress rotates the elements by the base and beat. A lane queue holds two beats' worth of elements (four at LANES = 4), and a beat moves on only when every lane that it feeds has room.

Each element goes to its lane with its address, a first flag (packet count 0), a last flag (count equal to contributions - 1) and, for a last packet, its staging destination. Elements at index length and above are not sent. A long packet's beats past beat B - 1 are discarded, and for a short packet ingress makes up the missing beats as +0.0 elements after ``in_last``, so that each slot sees its full contribution count. The made-up beats take lane time like real ones.

Ingress holds a data beat of a chunk's last packet until the staging beat that its results will use has been freed by egress (see Egress). This also applies to made-up beats. The beat waits in the buffer, and ``in_ready`` falls once the buffer is full.

Chunk tracker
~~~~~~~~~~~~~

The tracker holds 16 entries. Each entry is written by an accepted CONFIG and read at every DATA header.

==============  =====  =============================================================
Field           Bits   Use
==============  =====  =============================================================
active          1      Set by CONFIG, cleared when the last DATA packet ends
base            10     First slot (11 bits at LANES = 5 or 6)
length          10     Elements, 1 to 512
contributions   16     DATA packets in the chunk
count           16     DATA headers seen so far
tag             32     Returned in the RESULT header
short, long     2      An earlier packet of the chunk was short or long
==============  =====  =============================================================

A CONFIG is checked in the order given in Cyanite-RRE interface, Chunk table. The range check computes base + length on the full 16-bit fields, 17 bits wide, and rejects with code 0x03 any chunk that ends past slot 256 x LANES - 1. This matters because the macro address is 8 bits. A chunk at base 1016 with length 16 would reach slot 1,024 at LANES = 4, which is lane 0 at address 256, and the address would wrap to 0, on top of whatever chunk holds slots 0 to 7. The overlap check compares the new range with the 16 entries in parallel.

From release 2.2 a CONFIG with tag 0 is rejected with code 0x07 ahead of the other checks (ECO 2). The compare of the 32 tag bits with 0 is made in the cycle in which ingress offers the header, and its result is held in a flop of its own (``h1_zero_tag``) beside the header register, so the decision cycle sees one more input and no wider compare. The flop loads at every edge, with no reset and no enable, because that is what release 2.2's spare flop on the core clock gave, and the RTL keeps that form. It is read only while ``h1_valid`` is high, after an edge at which ``header_valid`` was high and the header register took the same header, and an RTL assertion holds it to the tag of the registered header. Release 2.2 took the rule in metal alone onto the spare cells of release 2.1 (Cyanite-RRE ECO 2 plan), and from release 2.3 it is part of the RTL and of the base layers.

At a DATA header for an active entry the tracker marks the packet first or last and counts it. At the chunk's last header it allocates B = ceil(length / 8) staging beats from a circular pointer, and queues a descriptor for egress with the chunk id, tag, length, the short and long flags of the earlier packets, and the first staging beat. Egress builds the RESULT header from this copy, so a CONFIG that rewrites the entry as soon as it is idle cannot change the RESULT in flight. The entry goes idle when the last packet ends.

When a packet ends, ingress tells the tracker whether it was short or long. For an earlier packet this sets the entry's flag. For the chunk's last packet it resolves the descriptor's follow-up, which is either nothing or a STATUS with code 0x06 that carries that packet's header and the chunk's tag.

Rejected CONFIG packets and dropped DATA packets queue a STATUS record in the same order queue as the descriptors, so egress sends packets in the order of the headers that caused them. Ingress holds a header while the order queue is full.

Accumulate lane
~~~~~~~~~~~~~~~

A lane starts one operation every two cycles, because its macros are single-ported and each operation reads a slot and writes it back. Reads are driven in even cycles and writes in odd cycles, so a read never meets a write. Both of the lane's macros are accessed together at the same address.

=====  ==================================================================================
Stage  Work
=====  ==================================================================================
L0     Pop the element, drive the read address (even cycle)
L1     Read word arrives. Compare P with t, with a forwarded P where needed. Register the
       word, the one-hot shift selects (replicated per bin) and the significand aligned
       into three signed slices at positions t, t - 1 and t - 2
L2     Forward mux, bin shift, slice placement and three 61-bit adds, all in one cycle
L3     Write data register, driven to the macros in this odd cycle
=====  ==================================================================================

The write data register is also the forwarding source. An operation two cycles behind another on the same slot reads the macro before the earlier write lands, so in L1 it takes the earlier operation's P from the write data register, and in L2 it takes that operation's bins from it as well. An operation four cycles behind reads the written word. The window compare fans out to 366 mux selects, so it is finished and registered in L1, and L2 holds only a mux and an adder. This loop (read, compare, shift, add, write) is the block's main timing risk.

A NaN or infinity only sets its flag, and P and the bins stay as they are. A first operation ignores the read word and any forwarded word and starts from P = 2 with clear bins and flags, so the macros need no clearing. A last operation sends its bins, P, flags and staging destination to the finalizer and does not write back. The slot is free for another chunk from the cycle in which its last packet's last beat is accepted, and a later chunk's first operation on the same slot ignores whatever is in flight.

Latency is counted from the edge at which the element's beat is accepted to the edge at which the macro captures the element's write.

=====  ==========================================================
Edge   Event
=====  ==========================================================
0      Beat accepted into the port register
1      Element written into its lane queue
2      L0: the macro captures the read address
3      L1 registers
4      L2 registers the write data
5      The macro captures the write (L3)
=====  ==========================================================

L0 must fall in an even cycle, so an element that reaches an empty queue in an odd cycle waits one cycle more. An element whose lane queue is empty therefore takes 5 or 6 cycles, against the bound of 8. An RTL assertion checks the bound on each element that finds its lane queue empty. For a beat that ingress held for staging, the assertion counts from the edge at which ingress releases the beat, because the hold is egress back-pressure and the bound holds only without contention.

Finalizer
~~~~~~~~~

Two identical pipes each produce one result a cycle. With an even LANES, a chunk's base is even and slot parity is lane parity, so lane l feeds only pipe l mod 2 and each pipe arbitrates between LANES / 2 lanes. With an odd LANES a crossbar steers each lane's results to the pipe of the element's parity, and each pipe arbitrates between all lanes. Either way pipe 0 carries only even indices and pipe 1 only odd ones, which matches the staging banks.

Each lane has a three-entry skid in front of its pipe (one per pipe with an odd LANES). Nothing after L0 can stall, so a lane issues a last operation at L0 only when it holds a credit, and the credits count the skid entries and the last operations already in L1 to L3. At LANES = 4 two lanes share a pipe and each gives at most one result every two cycles, so the credits run out only when egress pushes back.

=====  ===================================================================================
Stage  Work
=====  ===================================================================================
F1     Expand B0, B1 and B2 to 141 bits at offsets 80, 40 and 0 and compress them 3:2
F2     141-bit add, which gives S
F3     Sign and magnitude of S, leading-one count
F4     Normalize shift, exponent from P and the leading-one position
F5     Round to nearest even, subnormals, overflow to infinity, +0.0, NaN and infinity
       from the flags
=====  ===================================================================================

The wide add and the normalize shift are the other known critical paths. Each result goes to egress with its staging destination. When egress cannot take a result (a staging bank busy with a reload), the pipe stalls as a whole, and its skids fill until the lanes run out of credits.

Egress
~~~~~~

Egress sends packets in the order of the order queue. A STATUS is one beat built from its record. A RESULT is a header built from the descriptor and then B data beats, and its data beat k belongs to staging beat (first + k) mod 64. The staging beats of successive RESULTs follow on from each other, so the data beats leave in staging-beat order.

Egress keeps a window that holds the next two data beats to leave. A pipe result whose staging beat is in the window is written straight into it. This is the normal path, and with ``out_ready`` high it sends a data beat every four cycles without touching the staging memories. A result for a later beat is written to staging, in bank (index mod 2) at address dest div 2, where dest is the 9-bit entry number (staging beat x 8 + index mod 8), and its valid bit is set. That happens only while the port or an earlier packet holds the window back. When the window moves on, egress reloads the new beat's staged results, four from each bank, one a cycle. A pipe write to a bank waits a cycle for such a read, and the credits carry the wait back to the lanes. Because pipe p carries only indices of parity p, it writes only staging bank p and the window entries of its parity, and an RTL assertion checks the parity of every result that a pipe delivers.

A staging beat is freed when its data beat leaves egress. Ingress holds each data beat of a last packet until the staging beat that it will use is free, so staging is never overwritten. Space is only reserved at the last header, never waited for there, so two adjacent 512-element last packets (64 beats each) run at full rate. Each beat of the second chunk reuses a staging beat that the first chunk freed 64 beats earlier.

The output stage holds two beats. ``out_ready`` drives its load enable directly, without a register, so a beat is taken in the cycle in which ``out_ready`` is seen high (Cyanite-RRE interface, Streams). The path from ``out_ready`` into the output stage's clock gate must meet the east edge budget in front of a gate whose clock arrives earlier than the registers', which makes it one of the tighter port paths.

``out_data`` and ``out_last`` are ANDed with ``out_valid`` after the port registers, which makes them 0 at every edge without a beat, as Cyanite-RRE interface, Egress packets, requires. Release 1.2 drove both straight from the port registers, so while ``out_valid`` was low they kept an old beat. Release 1.3 added the gate as ECO 1 on the release 1.2 layout, and from release 2.0 it is part of the RTL, with the port registers, their clock gate and the scan chains unchanged. Cyanite-RRE ECO 1 plan gives the reasons for the gate's place.

A chunk's last packet can be short or long, and the RESULT header may leave before that packet ends, so its header reports only the earlier packets. After the RESULT's last beat egress waits, if it must, until ingress has seen the end of the last packet. It then sends the STATUS with code 0x06 if the packet was short or long, or goes on to the next packet. Any later packet comes from a header that follows that end, so the wait costs nothing. A short last packet has always ended before its RESULT can finish, and only a long one can make egress wait.

Host pass-through
~~~~~~~~~~~~~~~~~

``rre_host_pipe`` is the host bus's one flop stage, 544 flops in the host domain. The 32 sideband flops are ungated, and pass the sideband on each cycle. The 512 data flops are clock-gated by ``hbus_in_side[0]`` (write valid) and have no reset value. Bit 0 of the sideband output is ANDed with the host domain's synchronized reset. The flops are placed in the gaps of the two macro spines, half in each (see Floorplan).

Memories
--------

=====================  =======================  ======  ============  ============
Macro                  Use                      Count   Size (um)     Area (um2)
=====================  =======================  ======  ============  ============
``fakeram_256x128``    Lane slots: B0, B1, P    LANES   16.72 x 84    1,404.5 each
``fakeram_256x64``     Lane slots: B2, flags    LANES   16.72 x 42    702.2 each
``fakeram_256x64``     Result staging, 2 banks  2       16.72 x 42    702.2 each
=====================  =======================  ======  ============  ============

At LANES = 4 this is 10 macros and 4 x 1,404.5 + 6 x 702.2 = 9,831 um2.

A lane's slot word is 192 bits, split over its two macros.

============  ==========  ================
Macro         Bits        Field
============  ==========  ================
256x128       127:67      B0
256x128       66:6        B1
256x128       5:0         P
256x64        63:3        B2
256x64        2           nan
256x64        1           pinf
256x64        0           ninf
============  ==========  ================

Slot s is in lane s mod LANES at address s div LANES, which gives 256 x LANES slots (1,024 at LANES = 4). The staging banks hold one 64-bit result per entry. Bank 0 holds even element indices and bank 1 odd ones, each with four entries per staging beat, so the 512 entries form a circular buffer of 64 beats. The 512 valid bits are flops.

The kit's macros are single-ported. A read word appears 218 ps after the clock and turns to X in the cycle after a cycle with ``ce_in`` low, so a read word must be captured in the first cycle after its read. The wrappers hold the chip and write enables inactive while ``scan_en`` is high. We simulate the macros with models written for the project, because the kit's model ORs a write into the stored word. The macros come with typical Liberty only, which sign-off derates by 10% at the slow and fast corners, so timing and power figures that depend on them are estimates.

Throughput and latency
----------------------

A lane takes one element every two cycles, so four lanes take two elements a cycle, and a data beat of eight elements every four cycles. Headers and CONFIG beats go through the two-beat buffer while the lanes work on data. The buffer and the lane queues hold only a few beats of lane work, so at LANES = 4 a header, or a run of up to four CONFIG beats, costs no lane time, and each further CONFIG beat of a run costs about one cycle. At LANES = 6 each CONFIG beat costs about one cycle.

Every element's result appears after its N contributions, so results come at 2 / N a cycle on average. During a last packet they come at two a cycle, one from each pipe, which is one output data beat every four cycles. The RESULT header fits into the gaps between data beats. The direct window carries this rate with ``out_ready`` high for any N, even when all peers' last packets arrive back to back.

The testbench's sustained workload measures this rate as ``beat_cycles``, with the traffic given in Cyanite-RRE testbench, Runs, and the limit in Cyanite-RRE interface, Throughput. Sign-off reads it as the goal ``bench_beat_cycles``.

The element latency is 5 or 6 cycles from beat acceptance to bins written, against a bound of 8 (see Accumulate lane).

Clocks, resets and test
-----------------------

The block has two clock domains, ``clk_core`` for the engine and ``clk_host`` for the host pass-through. They are asynchronous and exchange no data, so no signal crosses between them and there is no transfer between clocks for a reset to cut. Neither clock is divided. Periods, uncertainties and port budgets are listed in Cyanite-RRE integration notes, Clocks and Port budgets.

``clk_core`` has two speed grades, 1000 ps (1.0 GHz, the specification's) and 909 ps (1.1 GHz). Only the period differs between them. The uncertainties (30 ps setup, 8 ps hold) and every port budget are the same absolute figures at both, so at 1.1 GHz each core path loses exactly 91 ps against 1.0 GHz, and no latency, stage or handshake changes. The functional constraints take the grade as ``CORE_PERIOD_PS`` and stop on any other value. The flow builds every stage at 909 ps, so a layout that meets 1.1 GHz meets 1.0 GHz with 91 ps more on every core path. ``clk_host`` runs at 909 ps at both grades.

Each reset pin (``rst_core_n``, ``rst_host_n``) goes through a plain two-flop ``rre_reset_sync`` in its domain, so both assertion and release take effect on clock edges. The synchronizer's output is the domain's only reset. It resets the logic synchronously, so every other flop maps to a scan flop, and it also gates the handshake outputs. ``in_ready``, ``out_valid`` and ``hbus_out_side[0]`` are each ANDed after their flop with that output. Since the port gating and the logic's reset come from the same flop, a port closes in the cycle in which the logic behind it enters reset, and the handshake outputs change only in step with their clock. ``out_data`` and ``out_last`` are also ANDed with ``out_valid`` (see Egress), so they read 0 from the same edge on. An asynchronous assertion would instead let these outputs fall at any time, inside a running neighbour's setup window. The reset pins' paths into the first synchronizer stage are bounded by set_max_delay, at most 0.9 ns, with the hold check removed, since the pin is asynchronous and the synchronizer resolves it.

The sequence after ``rst_core_n`` falls between two edges is as follows.

=====  ========================================================================
Edge   Event
=====  ========================================================================
1      First synchronizer stage takes the low level
2      Synchronizer output falls, ``in_ready`` and ``out_valid`` fall after it
3      Every core register takes its reset value
=====  ========================================================================

A fall too close to edge 1 can be taken one edge later, which moves the whole sequence by one cycle. Transfers at edges 1 and 2 are normal transfers into logic that is not yet in reset, and the reset then clears them with everything else. A core reset aborts the packets in progress on both streams. The ingress source restarts with a header, and the egress sink discards its partial packet, as given in Cyanite-RRE interface, Resets. A host reset clears the sideband register and leaves the core running, and a core reset leaves the host bus running.

Clearing the logic takes three edges of the domain's clock, two through the synchronizer and one for the registers. The specified minimum of 16 cycles of the domain's clock leaves a wide margin. The clock must run during reset, since both assertion and release act on its edges.

Every register bank with an enable is clock-gated through ``rre_clock_gate`` (an ASAP7 ICG), whose test enable is ``scan_en``. This covers the lane and finalizer stage registers, the ingress buffer, the chunk entries, the egress packer and the host data register. A gate's enable is its bank's enable ORed with the domain's reset from the synchronizer, so that gated registers with a reset value are reset through a gate that would otherwise stay closed. The host data register is the exception. It has no reset value, and its gate opens on write valid alone, so ``hbus_out_data`` changes only on a write.

The modes are ``func`` and ``shift``. In shift ``scan_en`` is 1 and both clocks run at 100 MHz. Full scan uses 16 core chains and 2 host chains. No chain mixes clocks or includes a reset synchronizer. The scan ports stand in the RTL with their outputs tied low, and the flow swaps the flops for scan flops and stitches the chains after global placement. The flops behind one clock gate stay together in a chain, and within such a group they follow their placement, because a link from one gate's branch of the clock tree to another's often needs hold buffers. The host domain has 544 scan flops, so each host chain holds about 272, the flops of one spine gap. The core chains' length follows from the trial netlist.

Sizing parameter LANES
----------------------

``LANES`` in ``rre_pkg`` sets the number of accumulate lanes. It is 4 as planned, and 3 to 6 are accepted after trial synthesis. Each lane brings two macros and 256 slots, and the slot address stays 8 bits.

=====  =====  ======  ============  =========================  ==================  ===================
LANES  Slots  Macros  Macros (um2)  Lanes to pipes             Data beat (cycles)  Last packet (cycles
                                                                                   a beat)
=====  =====  ======  ============  =========================  ==================  ===================
3      768    8       7,725         Crossbar                   5.33                5.33
4      1,024  10      9,831         Lane l to pipe l mod 2     4                   4
5      1,280  12      11,938        Crossbar                   3.2                 4
6      1,536  14      14,045        Lane l to pipe l mod 2     2.67                4
=====  =====  ======  ============  =========================  ==================  ===================

The data beat time is 8 / (LANES / 2) cycles when the beats spread their elements evenly over the lanes. At LANES = 6 a beat puts two elements on two of the lanes, so the figure holds for packets of many beats, and one-beat packets take up to four cycles a beat. The two pipes take two results a cycle, so at LANES = 5 or 6 last packets run at 4 / LANES of the lanes' rate, one beat every four cycles. At LANES = 3 the lanes themselves take 5.33 cycles a beat, which misses the ``beat_cycles`` limit of 4.04, so LANES = 3 cannot sign off against the current limits. The workload run of the testbench measures ``beat_cycles`` of 5.637, 3.993, 3.456 and 3.079 at LANES = 3, 4, 5 and 6 (simulation of commit 109a834). At LANES = 3 it lies above the 5.33 of the table, and that difference has not been analysed, since LANES = 3 is not built. The floorplan below is drawn for LANES = 4. LANES = 6 is built as a derivative with a floorplan of its own (Six-lane derivative), and any other value needs a new floorplan.

Floorplan
---------

The main sizes are derived below from the macro sizes and the planned cell count. The floorplan script computes the outline from the netlist's own cell area in the same way, and the frozen outline of the RTL freeze is the last column.

=============================================  ==================  ==========================
Item                                           Plan                Frozen outline
=============================================  ==================  ==========================
Macros at LANES = 4                            9,831 um2           9,831 um2
Standard cells after scan                      8,400 um2 (est.)    9,015 um2
Utilization (cells and macros over the core)   52%                 52.38%
Core                                           35,060 um2          35,981 um2
Aspect ratio, north and south long             1.2 : 1             1.200 : 1
Die                                            about 205 x 171 um  212.544 x 177.120 um
=============================================  ==================  ==========================

The core is 2.16 um inside the die on every side, and its height moves in whole 2.16 um rows, so utilization lands near, not on, 52%. The two columns of a spine stand 0.074 um apart, one M4 spacing, so that each macro's M4 obstruction keeps its distance from the other macro's M4 supply pins.

The macros have all their signal pins on one vertical face, on M4, so each lane's logic must lie beside its macros. We stand the lane macros in two spines, each two columns (33.4 um) wide. In the first spine lane 0's macros face west and lane 1's face east, and the second spine does the same for lanes 2 and 3. In each column the 256x128 stands against the north edge and the 256x64 against the south edge, 126 um of macro in 171 um, which leaves a gap of about 45 um at mid-height.

From west to east the order is ingress, lane 0, spine 1, lanes 1 and 2, spine 2, lane 3, finalizer and egress, which follows the data flow. The two staging macros stand against the north and south edges of the east region and face west, towards egress, which leaves the middle 87 um of the east edge to the egress pins. The wires from ingress to lane 3, and from lanes 0 and 1 to the finalizer, cross the spines. Over the macros they can use only M5 to M7, which they share with the host bus, or the spine gaps, which hold the host flops.

The macros block M1 to M4 only. The host bus's pins on the north and south edges line up with the spines, its wires run over the macros on M5 and M7, and ``rre_host_pipe``'s flops sit in the spine gaps near mid-height. The bus so keeps off the M4 and M5 tracks beside the macros where the bins run. Each half of its path is about 85 um, from the edge to mid-height, and each half has about 400 ps at 1.1 GHz (909 ps less the 480 ps budget and 27 ps of uncertainty). The 544 flops take about 200 um2 as scan flops, a small part of the two gaps' 3,000 um2.

============  =================================  =====  ===============================
Edge          Pins                               Count  Room
============  =================================  =====  ===============================
West          Ingress, core clock and reset,     554    171 um, 0.31 um a pin
              test ports
East          Egress                             515    87 um between the staging
                                                        macros, 0.17 um a pin
North         Host bus in, host clock and reset  546    Over the two spines (66.9 um),
                                                        0.12 um a pin on M5 and M7
South         Host bus out                       544    As north
============  =================================  =====  ===============================

West and east pins use horizontal layers (M4 and M6), and north and south pins vertical ones (M5 and M7). The port list per edge is in Cyanite-RRE integration notes, Pins. Signals may use M1 to M7 and are routed on M2 to M7, since M1 holds the cells' pins and rails. M8 and M9 carry power only. Macro orientation, pin sides and utilization are checked by the project's own floorplan check.

Power grid and IR drop
----------------------

The supplies are VDD and VSS. The standard-cell rows are joined by M5 and M6 straps, which also join the macros' M4 rails, and an M8 and M9 mesh carries power over the whole block. The limit is a static drop of 3% per rail at the typical corner (21 mV of 0.7 V), with each SRAM taken at 3 mW on top of its Liberty power. The four SRAMs of a spine draw 12 mW over 33.4 x 126 um, about 2.85 W/mm2 from the SRAMs alone, so the M8 and M9 straps over the spines are widened.

The block is fed from the chip's bumps above it, a 16 um pad per rail every 50 um. Each bump is modelled as feed points on every M9 strap under its pad, not as a single point, because one point per bump concentrates the current and overstates the drop. The bump grid's position is fixed in Cyanite-RRE integration notes, Power. The drop is checked twice, by sign-off at that position and by a project run at the grid's worst offset, found by moving the grid over one period in both directions. The project run takes its power from the testbench's workload run, simulated on the final netlist with the cells' Liberty functions, and from the typical extracted parasitics. It stops when fewer than 99% of the driven nets take their activity from that run. The SRAM figures are typical-only, so the IR figures are estimates.

Spare cells
-----------

From release 2.1 the base layers hold spare cells, so that a fix found after tape-out can be made in metal and vias alone. The spares are placed with the logic, tied off, and kept through every later stage. A change uses them through the flow's metal-only ECO stage (Cyanite-RRE flow guide, Metal-only ECO).

The mix follows the changes this block is likely to need. ECO 1 gated 513 output bits with ``out_valid``, one AND2 or AND3 a bit, and made the complement of ``out_valid`` with an inverter and a few NAND2 and OR2 cells. The usual small fixes are an inverted or gated condition (INV, NAND2, NOR2, AND2, OR2), a changed compare (XOR2, XNOR2 and a NAND3 or NOR3 to combine bits), a new select (a 2:1 mux, which the kit does not have, so AO22 with an inverter on the select), the AOI and OAI forms that synthesis uses for both, one more state bit (a scan flop), and a buffer where a new load is far. A change as wide as ECO 1 cannot be taken on spares: 513 gates in the egress band would take the spares of every cluster in the block. Such a change needs new base layers, as ECO 1 did.

Each core cluster holds 25 cells, 3.05 um2, and each host cluster 11 cells:

==========  ==============  ====  ====  ===========  =========================================
Type        Cell            Core  Host  Area (um2)   Serves
==========  ==============  ====  ====  ===========  =========================================
Flop        SDFHx1          2     2     0.3645       One more state bit, kept in a scan chain
Mux         AO22x1          2     1     0.1312       A new select, with an INV on the select
XOR2        XOR2x1          1     1     0.1750       A changed compare
XNOR2       XNOR2x1         1     0     0.1750       A changed compare
NAND3       NAND3x1         1     0     0.1604       Bits of a compare combined, or a NAND2
NOR3        NOR3x1          1     0     0.1604       Bits of a compare combined, or a NOR2
AOI22       AOI22x1         1     0     0.1458       A select or an and-or term
OAI22       OAI22x1         1     0     0.1458       An or-and term
AOI21       AOI21x1         1     0     0.1166       A gated condition
OAI21       OAI21x1         1     0     0.1166       A gated condition
NAND2       NAND2x1         2     1     0.0875       A gated or inverted condition
NOR2        NOR2x1          2     1     0.0875       A gated or inverted condition
AND2        AND2x2          1     0     0.0875       A gate with the true sense
OR2         OR2x2           1     0     0.0875       A gate with the true sense
Buffer      BUFx2           2     1     0.0729       A new load far from its driver
Inverter    INVx2, INVx1    3     2     0.0583,      A complement, or the inverted select
                                        0.0437
Tie         TIELOx1,        2     2     0.0437       The spares' inputs, and a constant for an
            TIEHIx1                                  unused input of a used spare
==========  ==============  ====  ====  ===========  =========================================

All spares are LVT, the design's base Vt, because a metal change cannot swap the threshold of a cell.

The amount is about 2% of the placed standard-cell area. At 1% clusters would stand about 40 um apart, and a reconnection over that length adds about 7 fF of wire (0.17 fF/um in the wire model) for an x1 spare to drive, on paths near the worst that have a few tens of picoseconds to spare. At 4% the spares would take a quarter of the utilization left for the tree and repair. The design holds 67 core clusters and 4 host clusters, 1,719 cells and 212.9 um2 (run record Spare cells).

The clusters are placed once the logic is placed. After the first placement (wire length only) the cells' area is clustered by k-means into 64 groups, so the clusters are dense where the logic is: the lanes, the finalizer, egress, ingress and the tracker. A cluster is then added at any core register that lies more than 22.5 um from one, until none does. Each centre moves to the nearest placed cell, since a k-means centre can fall inside a macro that its cells surround. The host pipe's flops sit in the two fences in the spine gaps, so each fence gets a host cluster just south and just north of it. Each spare takes the free legal site nearest its cluster's centre, and all are FIRM from then on, so the timed placement and every legalization place the logic around them. The timed placement moves registers, up to 29 um on the derivative, so after it a cluster is added again at any core register that has come more than 22.5 um from the nearest one. The added spare flops take the scan-enable net of their nearest scan flop, and the chains are then stitched again on the timed placement, so every spare flop is in a chain and the core chains stay within one flop of each other. The last 7.5 um of the 30 um reach is left for legalization and timing repair. The project's own script measures, on the placed layout, the distance from every register and logic cell to the nearest spare of each type, as maximum and 95th percentile, and fails when a register lies more than 30 um from the nearest cluster of its clock (``make spare-distances``, run by CI on the four-lane block and by ``make signoff`` on both blocks). The reset synchronizer flops stand at their reset pins and are reported apart.

Each cluster has a TIELOx1, whose net takes every spare gate input and every spare flop's D, and a TIEHIx1 whose output stays open until a change needs a 1. Spare gate outputs are left open. The spare gates, the tie cells and the tie nets are dont_touch from the start, so no sizing, buffering, hold or ECO step can change them. Every stage writes the spares it holds and fails when one that the stage before it held was removed, resized or moved (``spares.txt`` in each stage's folder).

The spare flops are scan flops on the clock tree from the start, with SE on ``scan_en``, D on the tie net and SI and QN in a scan chain. Up to release 2.2 each hung on its domain's ungated clock. From release 2.3 each takes the clock net of the nearest flop of its domain when the chains are stitched, the gated net where that flop sits behind a clock gate, and joins that flop's chain run, so the tree builder reaches it as a leaf of the same branch and its chain links stay inside the run's branch. A used spare flop keeps its chain connections and only its D and its QN loads change, and where its register needs another branch, the metal-only ECO moves its clock pin to the nearest leaf net of that branch (Cyanite-RRE release 2.3 recovery plan, Spare flops). Tying a spare flop's clock off in the base was rejected, since the flop would then leave its chain and the timer would see an unclocked register. The flops are left free of dont_touch, because a dont_touch flop stops the tree builder. Both domains are served. The host pipe is one flop stage, so its clusters hold two flops and a few gates. The spares' clock power is given in run records Spare cells and Release 2.3.

Spare instances are named ``spare_cNN_TYPE_K`` (``spare_c07_nand2_1``), and the tie cells ``spare_cNN_tielo`` and ``spare_cNN_tiehi``, with the tie net ``spare_cNN_lo``. NN numbers the clusters of the first plan from north-west to south-east, the host clusters last, and the clusters added after the timed placement follow in the same order.

Six-lane derivative
-------------------

The six-lane derivative ``cyanite_rre_l6`` is the same RTL, bench, ports, clocks, modes, port budgets and constraints with ``RRE_LANES`` set to 6 (``designs/cyanite_rre_l6.json``). It holds 1,536 slots in 14 SRAM macros, six 256x128 and six 256x64 in the lanes and the two 256x64 staging macros, and the testbench's workload run measures 3.079 cycles a data beat against 3.993 at four lanes. Its only sign-off level is at the specification's 1.0 GHz, so its flow builds at 1000 ps, in ``build/l6``. The top module and the cell name stay ``cyanite_rre``.

Size
~~~~

The trial synthesis of the RTL at LANES = 6, at the derivative's 1000 ps core period (run record Six-lane trial synthesis and floorplan), gives these figures. Cell areas are the library's, and the floorplan counts each flop at its scan twin's size.

==============================================  ==============  ==============
Item                                            Four lanes      Six lanes
==============================================  ==============  ==============
Cells (standard cells and macros)               47,243          57,301
Registers                                       15,240          18,399
Clock gates                                     177             197
Standard cells before scan                      7,826 um2       9,527 um2
Standard cells after scan                       8,937 um2       10,868 um2
Macros                                          9,831 um2       14,045 um2
==============================================  ==============  ==============

The locked limit holds the derivative to 120,000 cells, about twice its trial synthesis.

Outline and macros
~~~~~~~~~~~~~~~~~~

The floorplan script computes the outline from the derivative's own netlist in the same way as at four lanes: 52% starting utilization, 1.2 : 1, a 2.16 um margin, and a core height of 84.24 um plus whole 2.16 um steps. It gives a die of 243.648 x 203.040 um (49,470 um2) at 52.38%, which the derivative's sign-off configuration holds as a goal on ``die_area_um2``.

The lane macros stand in three spines of two columns, lanes 0 and 1 in the first, 2 and 3 in the second, 4 and 5 in the third, each even lane facing west and each odd lane east. As at four lanes the 256x128 stands against the north edge and the 256x64 against the south edge, so the gap at mid-height is 72.5 um (45 um at four lanes). The regions between the spines take their widths from the logic that each holds:

============  =====================================  ===========  =========
Region        Logic                                  Logic (um2)  Width (um)
============  =====================================  ===========  =========
West          Ingress, tracker, lane 0               1,847        26.2
Middle 1      Lanes 1 and 2                          1,251        17.7
Middle 2      Lanes 3 and 4                          1,282        18.2
East          Lane 5, finalizer, egress, staging     4,903        76.6
============  =====================================  ===========  =========

The spines stand at x = 28.350, 79.596 and 131.328 um. The staging macros stand against the north and south edges of the east region and face west. The derivative keeps no pins or spines of an earlier release, so its spines stay where its regions put them.

Pins
~~~~

The edges are those of the four-lane block. Ingress, the core clock and reset and the test ports are on the west edge (203 um), egress on the east edge between the staging macros (113.5 um, 111.4 um inside their halos, 0.22 um a pin for 515 pins), and the host bus over the three spines on the north and south edges, 181, 181 and 182 bits a spine on M5 and M7, every seventh M5 and every fifth M7 track. The host clock and reset are on the north edge between the first and last spine.

Host bus
~~~~~~~~

The host pipe's 544 flops sit in three fences, one in each spine gap at mid-height. The north half of a host path runs from the north edge to the fence, at least 120 um, and the south half from the fence to the south edge, about 78 um. At the 1.1 GHz host clock each half has 402 ps (909 ps less the 480 ps budget and 27 ps of uncertainty). The binding path is not a data bit but ``hbus_in_side[0]`` into the enable of the host pipe's one data clock gate, whose flops now spread over all three fences. That gate's clock arrives 186 ps ahead of the host registers (166 ps at four lanes), and the wire from the pin to the enable takes 119 ps (73 ps), so the path uses about 361 of its 402 ps at the clock tree stage. Its slack there is the figure to watch, and the stages report it as the host clock's setup slack.

Ingress rotation and long wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At six lanes element j of beat k goes to lane (base + 8k + j) mod 6, so ingress rotates the eight elements by the base and beat instead of wiring them straight, and each lane queue takes one or two elements a beat. The rotation is a mux level in ingress, in the west region.

The longest named wires are ingress to the far lanes (about 150 um from the west region to lane 5 beside the third spine) and the lanes of the first spine to the finalizer (about 170 um, from x = 30 to 60 um to the east region). Each is a register-to-register crossing at the core clock, with the 1000 ps period less 30 ps of uncertainty and about 40 ps of flop set-up and clock-to-output. A buffered wire of that length on M5 and M6 takes about 80 ps of it, an estimate from the wire model and not a timed figure. Placement packs cells across the regions rather than inside them (the tracker lies in the east region, and some of lane 5's queue logic in the middle spine's gap), so the tightest crossings at the clock tree stage are others: ingress to the tracker, the tracker to egress, and egress to lane 5 over about 250 um, with 89, 96 and 123 ps of slack. None of them is wire-limited within 100 ps of failing at placement.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the four-lane block's: M5 and M6 straps over the rows, an M8 and M9 mesh, and M9 widened over the spines. Each SRAM counts with its Liberty power and 3 mW on top, 5.86 mW in release 2.3's sign-off, so the 14 SRAMs draw about 82 mW, a spine 23.4 mW over 33.4 x 126 um (as at four lanes) and the staging macros two more at the east edge. The whole block draws about 102 mW over 49,470 um2, about 2.06 W/mm2 against 1.99 at four lanes. The four-lane block read 1.41% of static drop in sign-off and 2.06% at the bump grid's worst offset in the project run, against the 3% limit. The derivative's drop is not derived here. It is measured by sign-off at the bump grid of the integration notes and by the project run at the grid's worst offset.

Scan, spares and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan keeps 16 core and 2 host chains and their ports. The core chains hold 1,125 or 1,126 flops each (927 or 928 at four lanes), which shift in 11.3 us at 100 MHz. The host chains take the host flops west and east of the middle of the block, 278 each, so the middle spine gap is shared between them.

The spare plan is the four-lane block's, with 64 core clusters placed by k-means and more added until every register lies within 22.5 um of one, before and after the timed placement, and two host clusters at each of the three fences. One thing differs. A cluster's centre moves only to a cell that is not over a macro, since at six lanes a centre landed over the middle spine and its spares spread 19.8 um.

The clock tree uses the four-lane block's scripts: a root buffer at the ``clk_core`` port, the SRAM leaf buffers taken out, gate sizing by group, the input port registers' gates, and the port-register bound. One step differs. The four-lane block sizes every buffer of the core tree down to the smallest size that holds the slew aim, which saves clock power, and evens the tree out again. On the derivative's larger die that step took the builder's skew of 16.7 ps to 108.8 ps, and evening out left 54.9 ps, so the derivative keeps the builder's sizes (34.1 ps after evening out, 22.0 ps at SS in the clock report of the clock tree stage). Its clock network therefore draws more power than the four-lane block's sizing would give. Its tree is built with 120 um between buffers, against the builder's own distance at four lanes, and its timed placement is routability-driven, since its middle channel overflowed at global routing without it. The derivative's wires carry more capacitance per micron on M2 and M4 than the four-lane block's, so it has a wire model of its own, fitted on three of its own routed layouts (run record Leaf clusters and wire models). The targets at SS are the four-lane block's release 2.3 figures, a skew of at most 47.2 ps and a spread of at most 13.8 ps in every lane's gate groups, so that the tree holds on the larger die.

Flow
----

The flow is our own Tcl, one script per stage with a saved database after each, driven by make. Its stages are technology set-up, synthesis, floorplan (macros, pins, taps and grid), scan swap, placement with chain stitching, clock tree, routing, ECO and finishing. Technology set-up builds the merged views of the three corners, the tracks, the pin layers and the cell lists (don't-use, clock, hold buffer, tie, tap, filler and scan) from the installed kit at build time. The Vt base is LVT, SLVT is held to at most 28% of cells, and RVT may be used to recover leakage.

The flow measures two results on this block.

==================  ================================================================  ==========
Result              Measure                                                           Limit
==================  ================================================================  ==========
Layer RC            Per-layer R and C used before routing against extraction, on      5% per
                    each routed signal layer (M2 to M7) of the routed block           layer
Path slack          Slack of the worst 200 setup paths of the routed block, timed      15 ps
                    with the pre-routing layer RC against extracted parasitics
Stage margins       Fall in worst setup slack from placement, clock tree and          Each stage's
                    routing to sign-off, in the final run                             margin
==================  ================================================================  ==========

Signals are routed on M2 to M7, since M1 holds the cell pins and rails, so M1 carries no routed wire to judge. Each stage margin is written from this block's runs. The results of the release run, with the runs behind the wire model and the margins, are in Cyanite-RRE flow guide, Flow results.

Sign-off
--------

The sign-off command judges the one layout twice, once at each grade of the core clock. ``cyanite_rre`` (``signoff/cyanite_rre.toml``) signs it at the specification's 1.0 GHz and ``cyanite_rre_1g1`` (``signoff/cyanite_rre_1g1.toml``) at 1.1 GHz. Both include the locked limits ``signoff/cyanite_rre.limits.toml`` and read the same files, modes, macros and SDC files. They differ in the functional mode's ``CORE_PERIOD_PS`` and in two settings that follow from it. The 1.1 GHz level's design file is ``design.json`` with the core clock at 0.909 ns, which make writes under ``build/grades/``, so that its bench and workload power run at 1.1 GHz and its constraint check holds the SDC to 909 ps. A goal on the figure ``period_clk_core_ns`` (at most 0.909) keeps that level from passing at the locked 1.0 ns. The locked limits are:

=========================================  ============================================
Limit                                      Value
=========================================  ============================================
Planned size                               100,000 cells (twice the estimate)
Static IR drop                             3% per rail
Top signal layer                           M7
SRAM power                                 3 mW each, on top of Liberty
Longest set_max_delay                      0.9 ns
``clk_core`` in func                       1.0 ns, uncertainty 8 ps hold, 30 ps setup
``clk_host`` in func                       0.909 ns, uncertainty 8 ps hold, 27 ps setup
Both clocks in shift                       10 ns
Port budgets                               As in Cyanite-RRE integration notes, Port
                                           budgets
``bench_beat_cycles``                      4.04 at most
Die area                                   37,646 um2 at most (the frozen outline)
=========================================  ============================================

The command checks the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted parasitics and 5% OCV, port budgets and skew at the port registers, slew, capacitance and fanout, placement, routing, the power grid, static IR drop, DRC and LVS. The sign-off configuration names both reset pins as asynchronous inputs into their synchronizers.

The project's own scripts cover the rest:

* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after reset,
* the Vt mix, utilization, pin sides and macro orientation,
* the IR drop at the bump grid's worst offset,
* the two flow results and the stage margins.

The project's own checks run at both levels, each with its grade's period for the constraints and the workload. The stages time the core clock at 909 ps, so the stage margins at the 1.0 GHz level add the 91 ps to each stage's core figure before they compare it with that level's sign-off. Release 1.3, ECO 1 on the release 1.2 layout, was signed off with a configuration of its own, as Cyanite-RRE ECO 1 plan describes (run record ECO 1). The design is one flat level, so timing across a hierarchy does not arise. A target that is not yet met stands in the pending list with its figure until it is.

The six-lane derivative has a sign-off level of its own, ``cyanite_rre_l6`` (``signoff/cyanite_rre_l6.toml``), at 1.0 GHz only. It includes its own locked limits, ``signoff/cyanite_rre_l6.limits.toml``, and reads the derivative's design file, which sets ``RRE_LANES`` to 6 for the RTL and the bench, and its own build folder. Its limits are the four-lane block's but for these:

=========================================  ============================================
Limit                                      Value
=========================================  ============================================
Planned size                               120,000 cells (about twice the trial
                                           synthesis)
``bench_beat_cycles``                      3.11 at most (3.079 in simulation, with 1%)
Die area (goal of the level)               49,471 um2 at most (the trial outline)
=========================================  ============================================

The project's own checks run at that level too, with the derivative's floorplan and its own wire model (Cyanite-RRE flow guide, The six-lane derivative).
