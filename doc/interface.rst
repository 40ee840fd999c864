Cyanite-RRE interface
=====================

Cyanite-RRE adds FP64 vectors from the peers of a collective and returns one rounded sum per element that does not depend on the order in which the contributions arrive. Work reaches the block as packets on a 512-bit ingress stream, and results leave as packets on a 512-bit egress stream. A 544-bit host bus passes through the block with one flop stage in its own clock domain. This page gives everything that can be seen at the ports, fully enough to build a testbench from.

Ports
-----

=================  =====  =========  ==========  ==================================================
Port               Dir    Width      Clock       Description
=================  =====  =========  ==========  ==================================================
``clk_core``       in     1                      Core clock, 1.0 GHz or 1.1 GHz
``rst_core_n``     in     1          async       Core reset, active low
``in_valid``       in     1          clk_core    Ingress beat valid
``in_ready``       out    1          clk_core    Ingress beat accepted when high with ``in_valid``
``in_last``        in     1          clk_core    Last beat of an ingress packet
``in_data``        in     512        clk_core    Ingress beat
``out_valid``      out    1          clk_core    Egress beat valid
``out_ready``      in     1          clk_core    Egress beat taken when high with ``out_valid``
``out_last``       out    1          clk_core    Last beat of an egress packet
``out_data``       out    512        clk_core    Egress beat
``clk_host``       in     1                      Host clock, 1.1 GHz, asynchronous to ``clk_core``
``rst_host_n``     in     1          async       Host reset, active low
``hbus_in_data``   in     512        clk_host    Host DMA write data
``hbus_in_side``   in     32         clk_host    Host sideband; bit 0 is write valid
``hbus_out_data``  out    512        clk_host    Host DMA write data, one cycle later
``hbus_out_side``  out    32         clk_host    Host sideband, one cycle later
``scan_en``        in     1          both        Scan shift enable; 0 in functional operation
``scan_in_core``   in     16         clk_core    Core scan chain inputs
``scan_out_core``  out    16         clk_core    Core scan chain outputs
``scan_in_host``   in     2          clk_host    Host scan chain inputs
``scan_out_host``  out    2          clk_host    Host scan chain outputs
=================  =====  =========  ==========  ==================================================

The scan ports carry no function. In the RTL the scan outputs are tied low, and the chains are stitched during layout. ``scan_en`` must be held at 0 in functional operation.

Streams
-------

Both streams follow the usual valid/ready rules. A beat is transferred at a rising edge of ``clk_core`` at which valid and ready are both high. Once the source raises valid, it must hold the beat (data and last) and valid until the beat is transferred. Valid must not wait for ready. Ready may change at any edge, and gaps between beats are allowed anywhere, also inside a packet. A packet is one or more beats, and the beat with ``last`` high ends it. The first beat of a packet is its header.

``in_ready`` comes from a flop, with a two-beat buffer behind it. ``out_ready`` has no such register in front of it, so an egress beat is taken in the same cycle that ``out_ready`` is seen high.

Ingress packets
---------------

Every ingress header carries an opcode and a chunk id. Fields are bit ranges of ``in_data``, and bits not listed are ignored.

=======  =============  ============================================================
Bits     Field          Meaning
=======  =============  ============================================================
7:0      opcode         0x01 CONFIG, 0x02 DATA, anything else is rejected
11:8     chunk          Chunk id, 0 to 15
31:16    peer           Peer id of a DATA packet; carried for the sender, not checked
47:32    base           CONFIG: first slot of the chunk
63:48    length         CONFIG: elements in the chunk
79:64    contributions  CONFIG: DATA packets that make up the chunk
111:80   tag            CONFIG: returned in the RESULT header
=======  =============  ============================================================

A CONFIG packet is one header beat that writes a chunk entry. A DATA packet is a header followed by data beats. Data beat k (counted from 0 after the header) carries elements 8k to 8k+7, and element 8k+j is the FP64 value in bits 64j+63 to 64j.

Chunk table
-----------

The block holds 16 chunk entries, and each entry is idle or active. An accepted CONFIG makes its entry active with the given base, length, contributions and tag, with its packet count at 0 and its error flags clear. Element i of the chunk lives in slot base + i. The block has 256 x LANES slots (1,024 with the planned four lanes).

A CONFIG is rejected, and a STATUS packet is sent, when any of the following holds. The first match in this order gives the code.

1. Zero tag (code 0x07): the tag is 0. This check comes from ECO 2 and is part of release 2.2 on. Release 2.1 and earlier do not make it, and there a CONFIG with tag 0 is checked by the rules below and, if it passes them, loads tag 0 into its entry.
2. Field range (code 0x03): the header does not have ``in_last`` set, base is not a multiple of 8, length is 0 or above 512, contributions is 0, or base + length is above the number of slots. The last sum is taken on the full 16-bit fields, without truncation, so a chunk that would run past the last slot is rejected rather than wrapped.
3. Entry active (code 0x01): the entry named by chunk is active.
4. Range overlap (code 0x02): the slots base to base + length - 1 overlap the slots of another active entry.

A rejected CONFIG changes no entry. If its header did not end the packet, the beats up to ``in_last`` are discarded. A CONFIG with tag 0 is therefore answered with code 0x07 whatever else is wrong with it, and its entry keeps its state and contents, active or idle.

DATA packets
------------

A DATA packet for an idle entry is discarded whole, and a STATUS packet with code 0x04 is sent. A header with an opcode other than CONFIG or DATA is handled the same way with code 0x05.

Every DATA packet for an active entry counts as one contribution to every element of its chunk, whatever its length. The chunk's length gives the number of data beats expected, B = ceil(length / 8). The packet is short when it has fewer than B data beats (a header with ``in_last`` set has none), and the missing elements are added as +0.0. It is long when it has more than B data beats, and the beats after beat B - 1 are discarded. Elements at index length and above in beat B - 1 are ignored in any packet.

The first DATA packet of a chunk (count 0) starts every slot afresh, so no slot needs clearing. The last DATA packet (count equal to contributions - 1) completes the chunk, and the entry becomes idle when that packet ends. Any packet after it sees the entry idle, so a CONFIG for the same entry can follow at once. Such a CONFIG cannot change the chunk's RESULT, which takes its chunk id, tag, length and error flags from a copy made when the last header was accepted.

A short or long packet that is not the chunk's last sets the entry's short or long flag, which the RESULT header reports. A short or long last packet is reported by a STATUS packet with code 0x06 that follows the chunk's RESULT packet directly, because that RESULT header can leave before the last packet ends.

Egress packets
--------------

A RESULT packet is a header beat followed by B data beats. Result i is in data beat floor(i / 8), bits 64(i mod 8)+63 to 64(i mod 8). Positions past the chunk's length in the last beat are zero. ``out_last`` is set on the last data beat.

=======  =============  ====================================================
Bits     Field          Meaning
=======  =============  ====================================================
7:0      opcode         0x81
11:8     chunk          Chunk id
12       short          An earlier DATA packet of the chunk was short
13       long           An earlier DATA packet of the chunk was long
31:16    length         Elements in the chunk
63:32    tag            The chunk's tag
=======  =============  ====================================================

A STATUS packet is a single beat with ``out_last`` set.

=======  =============  ====================================================
Bits     Field          Meaning
=======  =============  ====================================================
7:0      opcode         0x82
15:8     code           Error code, below
47:16    tag            The chunk's tag for code 0x06, else 0
175:64   header         Bits 111:0 of the offending header
=======  =============  ====================================================

All bits that neither table lists are 0.

======  ==================================================================
Code    Cause
======  ==================================================================
0x01    CONFIG for an active entry
0x02    CONFIG whose slots overlap another active entry
0x03    CONFIG with a field out of range, or not a single beat
0x04    DATA for an idle entry; the packet was discarded
0x05    Unknown opcode; the packet was discarded
0x06    The chunk's last DATA packet was short or long; the header is that packet's
0x07    CONFIG whose tag is 0 (release 2.2 on)
======  ==================================================================

Outputs between beats
~~~~~~~~~~~~~~~~~~~~~

From ECO 1 on (release v1.3), ``out_data`` and ``out_last`` are 0 at every rising edge of ``clk_core`` at which ``out_valid`` is low. This is the value that a sink samples at that edge, and it holds between packets, in gaps inside a packet, after the last beat, through a core reset and after power-up, within the limits given below. A sink, a bus monitor or a four-state simulation of the chip therefore sees 0 and never a stale beat. Release v1.2 does not have this rule. There the two outputs carry no meaning while ``out_valid`` is low. They keep an old beat (``out_last`` stays high after a packet has ended, for example), and ``out_data`` can be unknown in simulation after power-up.

The block ANDs both outputs with ``out_valid`` after its port registers, so the rule follows ``out_valid`` edge for edge, whatever those registers hold. Between edges the outputs settle within their output budget, as before (Cyanite-RRE integration notes, Port budgets).

While ``out_valid`` is high the outputs show the beat unchanged. A beat that is offered and not taken stays on ``out_data`` and ``out_last`` until the edge at which it is taken, as in Streams, and the rule does not touch it. The one case in which the block withdraws a beat that was not taken is a core reset (Resets), and then ``out_data`` and ``out_last`` go to 0 in the same cycle as ``out_valid``.

The rule is tied to ``out_valid``, not to the reset pin. When ``rst_core_n`` falls, a beat can still be offered and taken at the first two edges, and the outputs then carry that beat. From the third edge on ``out_valid`` is low and both outputs are 0. At that third edge the port registers still hold what they held or loaded at the second edge, since they are loaded only at an edge, and it is the gate after them that keeps that beat off the outputs. ``port_last`` has a synchronous reset and the 512 data registers have none, so only the gate can do this at the third edge. When the fall lies within the setup and hold window of the first edge, every edge below moves one later.

==================================================  =====================  ==========================================
Edge of ``clk_core``                                ``out_valid``          ``out_data`` and ``out_last``
==================================================  =====================  ==========================================
1 and 2 after ``rst_core_n`` falls                  As before the reset    The beat where ``out_valid`` is high, and
                                                                           it can be taken. 0 elsewhere
From 3 after the fall until ``rst_core_n`` rises    Low                    0
1 and 2 after ``rst_core_n`` rises                  Low                    0
From then to the first beat after reset             Low                    0
First beat after reset                              High                   The header
==================================================  =====================  ==========================================

At power-up the block's state is unknown until the first core reset has passed the synchronizer, and so are ``out_valid``, ``out_data`` and ``out_last``. With ``rst_core_n`` low when ``clk_core`` starts, the rule holds from the third rising edge on, which is the edge from which ``out_valid`` is low, so a four-state simulation can see X on the three outputs at the first two edges only. When ``rst_core_n`` falls only after the clock has started, the rule holds from the third edge after the fall, as in the table. A host reset does not reach the core domain, and the rule holds through it.

The rule belongs to functional operation, with ``scan_en`` low. While ``scan_en`` is high the port registers are part of the core chains, so ``out_valid``, ``out_data`` and ``out_last`` follow the bits that shift through them, and nothing on the egress stream is a beat. The gate still ANDs the outputs with ``out_valid`` in shift mode, but no test judges the outputs there, and a sink must ignore the stream while ``scan_en`` is high. After shift the registers hold the last pattern, and ``out_valid`` means nothing until a core reset has acted. From that reset on the rule holds as above.

Order of egress packets
-----------------------

RESULT and STATUS packets leave in the order in which ingress accepted the headers that caused them. A RESULT is caused by its chunk's last DATA header, and a STATUS by the rejected or discarded header. A STATUS with code 0x06 leaves directly after its chunk's RESULT, before any other packet. Results within a RESULT packet are in element order.

Results
-------

Each result is the sum of the chunk's contributions to one element, computed exactly on a fixed grid and rounded once, so it is bit-identical in every arrival order.

Bit positions of an FP64 value count from 2^-1074. A value with biased exponent e, fraction f and sign s has the significand m = 2^52 + f for e above 0 and m = f for e = 0, and with e' = max(e, 1) its magnitude is m x 2^(e' - 1) in units of 2^-1074. The grid cuts positions into 40-bit slices, and grid position g covers bits 40g to 40g + 39. The element's top position is t = floor((e' + 51) / 40).

Each slot keeps a window top P, never below 2, and three signed bins for positions P, P - 1 and P - 2. A first operation starts from P = 2 with bins and flags clear. For each finite element, when t > P the window moves up to t and the bins shift down by t - P whole positions (three or more clear them). Then each bin adds the element's slice at its position, negated when s is set. Slices below position P - 2 are dropped, and the bins never carry into each other. A NaN sets the nan flag, and an infinity sets the pinf or ninf flag by its sign. Neither changes P or the bins.

The result is S = B0 x 2^80 + B1 x 2^40 + B2 (a signed integer) times 2^(40(P - 2) - 1074), rounded to nearest with ties to even. Values below the normal range are exact subnormals, and a magnitude that rounds to 2^1024 or more gives an infinity of the sign of S. A zero S gives +0.0. The nan flag, or both infinity flags, gives the quiet NaN 0x7FF8000000000000, and a single infinity flag gives that infinity.

Example: contributions 1.0, 2^-60 and -1.0 to one element. The element 1.0 has e = 1023, so t = floor(1074 / 40) = 26, and 2^-60 has t = 25. With P = 26 the bit of 2^-60 lies in the slice at position 25 (bits 1000 to 1039), which B1 holds, and the sum is exactly 2^-60 in any order.

Resets
------

Each clock domain has its own reset, and a reset of one domain leaves the other running. The two domains exchange no data, so no transfer between the clocks can be cut by a reset. Each reset pin feeds a two-flop synchronizer, and both its assertion and its release take effect on clock edges. The minimum reset length is 16 cycles of the domain's own clock.

When ``rst_core_n`` falls, transfers can still happen at the first two rising edges of ``clk_core``, or at the first three when the fall lies within the setup and hold window of the first edge. From the edge after those on, ``in_ready`` and ``out_valid`` are low, and they stay low until at least the second edge after ``rst_core_n`` rises. The core reset clears the chunk table, every queue and every result in flight, and it aborts the packets in progress on both streams.

* The ingress source must end any packet that it was sending and start again with a header once ``in_ready`` rises. The block takes the first beat after reset as a header.
* The egress sink must discard a packet that it was receiving when ``rst_core_n`` fell, since its remaining beats will never come. A packet whose last beat is transferred at one of those first edges is complete. The sink discards only a packet that is still unfinished after them. The first egress beat after reset is a header.

A beat offered in the first cycle in which ``in_ready`` is high after reset is accepted, and ``in_ready`` is high at the eighth rising edge of ``clk_core`` after ``rst_core_n`` rises, at the latest.

When ``rst_host_n`` falls, ``hbus_out_side[0]`` is low from the third rising edge of ``clk_host`` on (from the fourth when the fall lies within the setup and hold window of the first edge), and it stays low until at least the second edge after ``rst_host_n`` rises. The reset clears the sideband register. The data register has no reset, and its value is defined only after a write.

Host pass-through
-----------------

At every rising edge of ``clk_host`` the sideband register takes ``hbus_in_side``, and the data register takes ``hbus_in_data`` when ``hbus_in_side[0]`` is high. ``hbus_out_side`` and ``hbus_out_data`` show these registers, with bit 0 of the sideband forced low while the host domain is in reset. A write therefore leaves the block exactly one cycle after it enters.

While ``scan_en`` is high, ``hbus_out_side`` and ``hbus_out_data`` follow the chains, and a receiver must ignore them. After shift the pass-through needs no reset. The sideband passes from the first functional edge of ``clk_host``, and ``hbus_out_data`` is defined after the next write.

Throughput
----------

Each lane takes one element every two cycles, so with four lanes the block accepts a data beat every four cycles when ``out_ready`` is high. Headers and CONFIG beats go into the two-beat buffer while the lanes are busy. A header, or a run of up to four CONFIG beats, costs no lane time, and each further CONFIG beat of a run costs about one cycle. Results leave at the same rate, one beat every four cycles, also when the last packets of many chunks arrive back to back. The testbench's sustained workload measures this as ``beat_cycles`` (cycles from the first to the last accepted data beat, divided by the number of data beats less one), and the limit is 4.04.

Requests that meet
------------------

===============================================  ============================================================
Case                                             Outcome
===============================================  ============================================================
Two operations on one slot, back to back         Both are added. The later one takes the earlier one's bins in
                                                 flight, and the sum does not depend on their order.
CONFIG for an active entry                       Rejected with code 0x01. The entry is unchanged.
CONFIG with tag 0 for an active entry, or        Rejected with code 0x07 from release 2.2 on, ahead of the
with a field out of range                        other checks. The entry is unchanged.
CONFIG for an entry whose last DATA packet       Accepted. The pending RESULT keeps the old chunk's id, tag,
ended                                            length and flags.
CONFIG for an entry whose last DATA packet is    Cannot happen, because packets on the ingress stream do not
still arriving                                   interleave.
Data beats of a last packet while staging is     A data beat of the chunk's last packet waits at ingress
short                                            (``in_ready`` low once the two-beat buffer is full) until the
                                                 staging beat that its results will use has been freed by
                                                 egress. The last header does not wait, and no result is
                                                 dropped.
Headers while the egress order queue is full     The header waits at ingress (``in_ready`` low) until egress
                                                 has sent a packet.
Results for a beat that is not yet at the head   Held in staging until their beat leaves. The order of beats
of egress                                        and packets is unchanged.
Core reset during a packet on either stream      The packet is aborted on both sides, as in Resets.
RESULT and STATUS packets pending together       They leave in the order of the headers that caused them.
===============================================  ============================================================
