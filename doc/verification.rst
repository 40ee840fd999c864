Cyanite-RRE testbench
=====================

The testbench ``rre_tb`` drives ``cyanite_rre`` at its ports only, as Cyanite-RRE interface describes them, and judges every beat that leaves. An ingress source sends queued packets with the gaps that a run asks for, and an egress sink takes beats with ``out_ready`` high, random, toggling or low. A scoreboard follows every accepted ingress beat through the chunk table and the grid arithmetic, and it predicts each egress packet, header and results, bit for bit. The directed runs also load vector files that the Python reference model writes, and each egress beat must then match both the file and the scoreboard. A run passes when its last line of its own is ``BENCH PASS``.

===================  =====================  ==============================================================
Part                 Where                  Job
===================  =====================  ==============================================================
Ingress source       ``rre_tb``             Presents queued beats, drives junk while idle, restarts with a
                                            header after a core reset
Egress sink          ``rre_tb``             Sets ``out_ready`` by the run's mode and checks that a beat
                                            offered is held until taken
Port monitors        ``rre_tb``             Handshake outputs change only at their own clock's edges, are
                                            low in each reset window, and ``in_ready`` is high by the
                                            eighth edge after release. The host bus leaves one cycle later
Scoreboard           ``rre_ref_pkg``        Chunk table, CONFIG checks in their order, slot bins, rounding,
                                            and the expected egress packets in order
Stimulus             ``rre_stim_pkg``       Seeded random numbers, FP64 values and packets
Vector files         ``tests/cases``        Ingress and expected egress beats from ``model/gen_cases.py``
                                            (the expected egress alone for the limit run)
Four-state check     ``xcheck_tb``          No control output is unknown once reset has acted
Directed rules       ``rre_rules_tb``       The host data register through a host reset, and scan shift
===================  =====================  ==============================================================

We keep the bench to what sign-off accepts. It never reaches inside the design, writes no file and has twelve runs in ``design.json``.

Runs
----

====================  ============================================================================  ========
Run                   Traffic                                                                       Sign-off
====================  ============================================================================  ========
``workload``          16 chunks of 64 at N = 4, two adjacent 512-element chunks at N = 2, and 8     yes
                      chunks of 128 at N = 3, with ``out_ready`` high. Prints ``beat_cycles``
``orders``            Six chunks in four arrival orders, whose results must be identical            yes
``extremes``          Arithmetic extremes from the vector file, then random wide and special        yes
                      values, many contributions on few slots
``errors``            Packet errors from the vector file, the last slot, random errors, a full      yes
                      chunk table and a full order queue
``stalls``            Random ready and gaps, a long stall that fills staging, staging positions     yes
                      reused, ready toggling and sparse
``odd_lengths``       Odd lengths back to back while ``out_ready`` is low                           yes
``gaps``              One- and two-cycle gaps inside packets                                        yes
``reset_core``        Core resets in mid-packet on both streams, between edges                      yes
``reset_host``        Host resets during traffic                                                    yes
``reset_both``        Both resets together and apart                                                yes
``random``            Random traffic, seeds 1 and 2                                                 yes
``limit``             One chunk of 65,535 contributions whose bins come near their bound            no
====================  ============================================================================  ========

``make -f tools/sim.mk sim-all`` runs all thirteen in both simulators, and sign-off runs the twelve of ``design.json``. The limit run stays out of sign-off, because sign-off takes at most twelve runs, and ``design.json`` already holds twelve (see Contribution limit).

Bounds reached
--------------

Each run ends with lines that start with ``BOUNDS``. They say what the run reached, as the scoreboard saw it at the ports, so a bound can be shown driven from a log.

==================  =============================================================================
Line                Content
==================  =============================================================================
``config``          Shortest and longest accepted chunk, the highest base + length, the most
                    entries active at once, the fewest and most contributions
``data``            The most DATA packets counted on one chunk, and the fewest data beats of a
                    DATA packet and the most beyond B
``staging``         The most data beats of last packets taken at ingress and not yet sent
``errors``          Each rejected or discarded packet by its cause, in the order of the CONFIG
                    checks (``end_past_16_bits`` is a chunk whose end does not fit 16 bits)
``bins``            The most negative and most positive value of each bin, as a share of 2^56
``resets``          The shortest reset of each domain, and the latest edge after release at which
                    ``in_ready`` was first high
==================  =============================================================================

The table below takes each bound that Cyanite-RRE interface gives, the run that drives it and the figure of that run. All figures come from the Verilator logs of ``make -f tools/sim.mk sim-all`` on commit 67f4e2b, where every run passed in both simulators. Runs that also reach a bound, but are not needed to show it, are left out.

================================================  ===============================  ================================================
Bound                                             Run                              Figure
================================================  ===============================  ================================================
All 16 chunk entries active at once               ``workload``, ``odd_lengths``,   ``16 active at once``
                                                  ``errors``
CONFIG while all 16 are active (0x01 before       ``errors``                       ``entry_active_with_16_active=1``
0x02)
Length 1                                          ``errors``, ``extremes``,        ``length 1 to 512``
                                                  ``odd_lengths``
Length 512, the largest                           ``workload``, ``errors``,        ``length 64 to 512`` (workload)
                                                  ``stalls``, ``extremes``
Length 0 and 513 rejected                         ``errors``                       ``length_0=7 length_over_512=4``
Base not a multiple of 8                          ``errors``                       ``base_not_multiple_of_8=11``
Base + length exactly at the last slot (1,024)    ``workload``, ``errors``,        ``end 1024 of 1024 slots``
                                                  ``stalls``
Base + length one past the last slot, and past    ``errors``                       ``end_past_last_slot=3 end_past_16_bits=2``
16 bits (base 0xFFF8, length 16)
Contributions 1                                   ``errors``, ``extremes``,        ``contributions 1 to 4`` (errors)
                                                  ``random``
Contributions 65,535, the largest                 ``limit``                        ``contributions 65535 to 65535``,
                                                                                   ``65535 packets counted on one chunk``
Contributions 0 rejected                          ``errors``                       ``contributions_0=8``
CONFIG of more than one beat                      ``errors``                       ``config_not_one_beat=13``
DATA packet without data beats                    ``errors``, ``random``           ``0 to B+2 data beats``
Long DATA packet                                  ``errors``, ``random``           ``0 to B+2 data beats``
Short and long last packets (0x06)                ``errors``                       ``last_packet_short=13 last_packet_long=10``
DATA for an idle entry, unknown opcode            ``errors``                       ``data_for_idle_entry=11 unknown_opcode=42``
Header while the order queue is full              ``errors``                       ``15 of 24 single-beat headers held at
                                                                                   ingress after 400 cycles of out_ready low``
Last packet while staging is short                ``stalls``, ``odd_lengths``      ``68 data beats of last packets between
                                                                                   ingress and egress at once`` (stalls)
Reset of 16 cycles, the shortest                  every run, and the reset runs    ``shortest 16 clk_core and 16 clk_host
                                                                                   edges low``
``in_ready`` high by the eighth edge after        every run                        ``in_ready high by edge 4 after release``
release
First beat after a core reset accepted            ``reset_core``                   ``a beat went in at the first in_ready cycle
                                                                                   after each of 8 core resets``
``beat_cycles`` at most 4.04                      ``workload``                     ``FIGURE beat_cycles 3.993``
Bin headroom (below 2^56)                         ``limit``                        ``FIGURE bin_reach 0.999863``
S below 2^137                                     ``limit``                        ``FIGURE sum_reach 0.499992``
================================================  ===============================  ================================================

The order queue and staging have no depth in Cyanite-RRE interface, which gives only the behaviour at their limit. Staging holds 64 beats (Cyanite-RRE specification, Egress). The stalls figure of 68 lies above that with ``out_ready`` low, so staging was full and ingress held the rest. The ``errors`` run fails when fewer than 16 entries were active at once, when no CONFIG met a full table, or when all 24 headers went in while ``out_ready`` was low. Sign-off judges ``beat_cycles`` as a goal, and the limit run judges its own figures (see Contribution limit). The other figures are printed only.

Contribution limit
------------------

A bin holds at most one slice from each contribution, and a slice is at most 2^40 - 1, so 65,535 contributions keep a bin below 2^56 (Cyanite-RRE specification, Number format). The ``limit`` run brings every bin of either sign close to that bound. It sends one chunk of four elements at base 0 with 65,535 contributions and tag 0xFFFFFFFF, and each DATA packet holds one data beat.

We use two values whose slices are full. ``FULL_TOP`` (0x404FFFFFFFFFFFFF, just under 64) has its top bit at bit 39 of grid position 26, so that slice is 2^40 - 1 and position 25 gets the other 13 bits. ``FULL_MIDDLE`` (0x3DDFFFFFFFFFFFFF, just under 2^-33) has one bit at position 26, a full slice at 25 and 12 bits at 24. The window moves up with 64.0, the lowest bit of position 27. A larger value there would round the full bins out of the result, and the result would no longer show a fault in them.

=======  ===================================================  ================================  ==================
Element  Contributions                                        Bins at the end (share of 2^56)   Result
=======  ===================================================  ================================  ==================
0        ``FULL_TOP`` from every peer                         B0 +0.999985, B1 +0.999863        0x414FFFDFFFFFFFFF
1        ``-FULL_TOP`` from every peer                        B0 -0.999985, B1 -0.999863        0xC14FFFDFFFFFFFFF
2        ``FULL_MIDDLE``, and 64.0 from the last peer         B2 +0.999969, after B1 reached    0x405000001FFFC000
         (65,534)                                             +0.999969 before the move
3        ``-FULL_MIDDLE``, and 64.0 from peer 60,000, so      B2 -0.999969, B0 and B1 near 0    0x404FFFFFC0008000
         5,534 contributions follow the move
=======  ===================================================  ================================  ==================

The run prints the peak of each bin and sign, and the least of the six as ``bin_reach``. It fails when a peak reaches 2^56, when ``bin_reach`` is below 0.9998, when the largest S of the four slots is outside 0.4999 to 1 of 2^137, or when fewer than 65,535 packets were counted. Bins below 2^56 keep S below 2^136 + 2^96, so half the 2^137 bound is as near as S can come. The results are checked against the scoreboard and against ``tests/cases/limit_out.hex``, which ``model/gen_cases.py`` writes from the Python model for the same packets. The bins' peaks are the scoreboard's, because the bench cannot read the design's bins. The design's bins are judged through the four results, and the top bits of each near-full bin lie inside a rounded significand.

=============================  ============================  ============================
Figure                         Verilator                     Poppy
=============================  ============================  ============================
Core cycles of the run         196,839                       196,839
Cycles a packet                3.000                         3.000
Time (``sim-all``)             2.44 s                        0.86 s
``bin_reach``                  0.999863                      0.999863
``sum_reach``                  0.499992                      0.499992
=============================  ============================  ============================

These are from ``sim-all`` on commit 67f4e2b, with Verilator building on four jobs and Poppy on four threads. Verilator reports 2.43 s of processor time for the run, against 1.01 s for the twelve sign-off runs together, so the thirteen would take 3.4 s, inside the 10 s that ``design.json`` allows. The run count is the limit instead, since sign-off accepts twelve runs. Folding the chunk into an existing run would also put it into every gate-level start, and the release run simulated the final netlist at 1.2 to 1.5 us a second, so the chunk's 197 us would cost about two and a half minutes a start. We leave it out of sign-off for that reason, and it is not seen by sign-off's coverage, mutant or gate-level checks.

Bad inputs
----------

Each check that the ``limit`` and ``errors`` runs gained was seen to fail once in Verilator, on a copy of the bench, model or vector file of commit 67f4e2b in a scratch folder under ``build/``.

===========================================  ======================================================  ====================================================================
Check                                        Bad input                                               Message
===========================================  ======================================================  ====================================================================
Result against the vector file               ``limit_out.hex`` with element 2 one ulp higher         ``egress beat 1 differs from the vector file``
Result against the scoreboard                Scoreboard whose results are one ulp higher             ``egress beat 1 of 2: expected last=1 ...``
Vector file is current                       The same ``limit_out.hex``, in the model's self-test    ``FAIL test_cases_are_current: limit_out.hex is stale``
Packets counted                              Bench that sends 65,534 packets                         ``65534 packets counted and 0 results checked, expected 65535 and 4``
No bin at 2^56                               Scoreboard that measures the bins against 2^55          ``bin B0 passed the 2^56 bound: 1.999969``
Bins near the bound                          ``FULL_TOP`` one exponent lower in bench and model      ``the nearest bin came only 0.499992 of the way to 2^56``
S near its bound                             Bench that measures S against 2^138                     ``S peaked at 0.249996 of 2^137, outside 0.4999 to 1``
Full chunk table                             Bench that configures 15 of the 16 entries              ``the chunk table held at most 15 active entries``
CONFIG that meets a full table               Scoreboard that expects 0x02 there                      ``egress beat 0 of 1: expected ... seen ...`` (code 0x01 seen)
Order queue full                             Bench that sends a burst of 4 headers                   ``all 4 headers went in while out_ready was low``
===========================================  ======================================================  ====================================================================

Not checked
-----------

The bench judges no internal state, so a fault in bits of a bin that fall below a result's rounding shows only through rounding. The limit run has one timing pattern (``out_ready`` high, no gaps, four lanes), and other lane counts do not run it. The bench does not judge throughput itself (sign-off's goal does), nor result latency or arbiter fairness. The reset rule of the egress outputs is not simulated for a reset edge inside a setup window.

Outputs between beats
---------------------

From release 2.0 the bench and the four-state check are those of release 1.3, which ECO 1 brought as a patch to a copy of ``tb/``. ``out_data`` and ``out_last`` must read 0 at every edge without a beat (Cyanite-RRE interface, Outputs between beats).

============================================  =========================================================================
Test                                          Passes when
============================================  =========================================================================
Bench, every run in both simulators           At every ``clk_core`` edge from the first reset on, reset windows
                                              included, ``out_data`` and ``out_last`` are exactly 0 wherever
                                              ``out_valid`` is not 1. The message is ``out_last and out_data not 0
                                              while out_valid is low``
Four-state check (``make xcheck``)            ``out_data`` is known from the third core edge on, as ``out_last`` is
Mutants of the gate (``make gate-mutants``,   Each of the six fails ``reset_core`` on the rule's message
in CI)
============================================  =========================================================================

Sign-off draws its own mutants over the whole RTL, and its draw need not land on the gate, so six mutants of the gate run beside it. Five are release 1.3's: the gate dropped on ``out_last``, on data bit 0, 7 or 511, or taken from ``port_valid`` instead of ``out_valid``. The sixth takes the gate out, which is release 1.2's RTL at these lines and fails at core cycle 3 of the first reset, as the patched bench did on the release 1.2 RTL. The mutant on ``port_valid`` survives ``+test=gaps`` and is killed only where a reset falls while a beat is offered, which ``reset_core`` does (at cycle 1723). Bit 511 is the hard pick among the data bits, because it is 0 in every header, STATUS beat and padding position. A probe of the release 1.2 RTL, a copy of the bench that records instead of failing, saw every one of the 512 data bits and ``out_last`` at 1 on some edge without a beat in each of the twelve sign-off runs, so no bit is held at 0 by the traffic. ``make gate-mutants`` was seen to fail on a mutant that changes only a comment. No test judges the outputs in scan shift, where the rule does not apply.

The zero-tag rule
-----------------

From release 2.3 the RTL holds ECO 2's rule: a CONFIG with tag 0 is answered with STATUS 0x07 ahead of every other check, and its entry is left as it was (Cyanite-RRE interface, Chunk table). The bench is release 2.2's patched bench. It predicts the rule in its reference model, sends zero-tag CONFIGs in the errors, stalls and reset runs, and has a run of its own, ``+test=zero_tag``, that sign-off's twelve runs have no room for.

============================================  =========================================================================
Test                                          Passes when
============================================  =========================================================================
``+test=zero_tag`` (``make sim-all``, and in  A zero-tag CONFIG alone and over each field error, on an idle and an
CI on Verilator)                              active entry and over an overlap, answered with 0x07 ahead of the other
                                              codes and with its entry left as it was, then random traffic with 30%
                                              zero tags; the reset runs send zero-tag CONFIGs after every core reset
                                              and in flight at one
Mutants of the rule (``make rule-mutants``,   Each of the eleven fails ``+test=errors`` on a message that names the
in CI)                                        zero tag rule, with the RTL's assertions off
RTL assertion (``make rule-assertion``, in    The mutant whose flop lags one header behind stops the bench on
CI)                                           ``zero_tag_of_header``
============================================  =========================================================================

The eleven mutants are release 2.2's: the compare without bit 0 or bit 31, the rule applied after each of the three table checks or to every opcode, its code taken as the field-range code, the STATUS dropped, a DATA header rejected on a zero tag, the accept ignoring the rule, and the flop one header late. On the folded RTL all eleven were killed by ``+test=errors`` in 4 minutes, and the assertion fired on the late flop.

Vector files and mutants at each lane count
-------------------------------------------

The four-lane block and the six-lane derivative (``designs/cyanite_rre_l6.json``, ``RRE_LANES`` = 6) load the same ``tests/cases``, so no directed case depends on the slot count. The files are the same at every accepted LANES, 3 to 6. The range error at the last slot is one past the six-lane space (base 1,528, length 9), which makes it a range error at every LANES. The legal chunk that completes is on the last 8 slots of the three-lane space (base 760), so it is legal at every LANES. The extremes chunks stay below slot 768. The last slot at the bench's own LANES is left to the bench (``test_errors`` sends base ``SLOTS`` - 8 with lengths 8 and 9, and more). ``model/gen_cases.py`` runs the model at LANES = 3, 4, 5 and 6 for every file. It stops without writing anything if the egress of any two lane counts differs, or if the model accepts a CONFIG with tag 0, which the bench's zero tag rule would answer with 0x07 (the message that release 2.3's files met at six lanes: ``the vector file accepts a CONFIG with tag 0 and must be written again``). Release 2.3's cases at base 1,016, the four-lane space's last slot, fail that check. ``tests/test_model.py`` checks that the committed files are the generator's output, and that each committed ingress file gives the committed egress at all four lane counts. It also checks that the generator's check stops on three bad cases. Once, on a scratch copy with the legal chunk put back at base 1,016, pytest failed ``test_cases_are_current`` with ``errors: egress differs between LANES = 3 (37 packets) and LANES = 4 (36 packets) from packet 13 on``. With release 2.3's ``errors`` files put back, it failed both that test (``errors_in.hex is stale``) and ``test_case_lanes_agree`` (``errors_out.hex differs from the model at LANES = 3``).

``make gate-mutants``, ``make rule-mutants`` and ``make rule-assertion`` run at LANES = 4 and 6 (``GATE_LANES`` and ``RULE_LANES``, default ``4 6``), each count in its own folder under ``$(BUILD)/gate_mutants/lN`` and ``$(BUILD)/rule_mutants/lN``. At each count the unmutated RTL must pass the run before any mutant is judged. The bench as it stands fails ``+test=errors`` at LANES = 3, outside the vectors, because its full-table case puts 16 chunks of 64 on 1,024 slots. The vectors themselves pass there.

These runs used the working tree on commit 10dcdaf, whose RTL and bench equal those of 49ff5e9. Each run had its own folder under ``/var/cache/cyanite_rre/hA``:

=======================================================================  ==================================================
Command                                                                  Result
=======================================================================  ==================================================
``signoff run`` of a configuration with the derivative's design file     Before the change: bench FAIL, ``+test=errors``
(``designs/cyanite_rre_l6.json``) ``--only design,bench``                on the message above. After: PASS
The same with ``--only design,bench,coverage,mutants``                   PASS: 4 passed, coverage 99.261 % and 98.077 %,
                                                                         mutants 29 of 30 and 19 of 20
``signoff run signoff/cyanite_rre.toml``                                 PASS: 5 passed, ``beat_cycles`` 3.993, coverage
``--only lock,design,bench,coverage,mutants -j 8``                       98.961 % and 97.683 %, mutants 30 of 30 and 20 of 20
``make gate-mutants``                                                    12 of 12 killed by ``+test=reset_core`` at LANES = 4
                                                                         and 6
``make rule-mutants rule-assertion``                                     22 of 22 killed by ``+test=errors`` at LANES = 4 and
                                                                         6. ``zero_tag_of_header`` fired at both
``python3 -m pytest -q tests``                                           16 passed
Bench (Verilator) ``errors`` and ``extremes`` at LANES = 3, 5 and 6,     All pass except ``errors`` at LANES = 3 (full
``errors``, ``extremes`` and ``zero_tag`` at 4                           table, above)
=======================================================================  ==================================================

The six-lane mutant check's two survivors are sign-off's own random draw, within its limits: a constant bit in ingress's lane wrap (``rre_ingress.sv:260``) and ``enter_pending`` in egress (``rre_egress.sv:293``). They were not analysed, and no test was added for them, so they stand as misses. The derivative's sign-off level ``cyanite_rre_l6`` ran the same bench, coverage and mutant checks on the release layout's run with the same figures (run record Release 3.0).

Host reset and scan shift
-------------------------

Two rules that ``rre_tb`` does not reach have a bench of their own, ``tb/rre_rules_tb.sv``, outside sign-off's twelve runs. ``make bench-rules`` runs both tests at LANES = 4 and 6 with seeds 1 to 6 in the four-state simulator, and ``make bench-rules-verilator`` the same runs in Verilator with its assertions on. Both are in ``make sim-all`` and in CI (``make ci-rules``), and a run passes on exit 0 with ``RULES PASS`` and no ``RULES FAIL``.

``+test=host_reset_data`` writes five words, then drives new data at every host edge with ``hbus_in_side[0]`` low and holds ``rst_host_n`` low for 16 host cycles. ``hbus_out_data`` must keep the fifth word through the reset and for 20 cycles after it, and a sixth write must appear one cycle later. A second part resets the host domain at a random point of random traffic, and a model that holds the data of the last edge with ``hbus_in_side[0]`` high must agree at every edge. A monitor fails any change of ``hbus_out_data`` that is not one edge after a write.

``+test=scan_shift`` runs random CONFIG and DATA traffic for 60 to 260 core cycles with ``out_ready`` high in 30% of cycles, stops both clocks low, raises ``scan_en`` 2.5 ns later, shifts 40 cycles at 10 ns with random scan inputs, stops the clocks, lowers ``scan_en``, returns to 1000 ps and 909 ps and resets both domains for 16 cycles. A short workload must then pass against the scoreboard, and a host write must pass through. Each run does this eight times, since one round reached a failing state in about three of four rounds. No RTL assertion may fire at any point. Every assertion of the RTL is disabled while ``scan_en`` is not 0, as well as in reset, because in shift the gates are open and the registers hold the chains' bits.

Both tests fail on the RTL before these rules were mended, at both lane counts and on every seed: the host test at the third host edge after ``rst_host_n`` falls, and the scan test on ``late_flag_has_entry``, ``no_staging_overwrite``, ``result_starts_at_window`` or ``pipe_carries_its_parity`` in egress (run record Host reset and scan shift).

Only egress assertions fired in shift on that RTL, so the test shows nothing of the scan condition of the ingress, lane, tracker and finalizer assertions. The sideband's bits 31 to 1 inside a host reset are not checked, and neither is the pass-through after shift without a host reset, since the test resets the host domain. The first two functional core edges after shift, before the core reset has passed the synchronizer, run with the assertions live, and none fired there.

The four-state check has a failing case of its own, ``make xcheck-fault``: a copy of the RTL without the reset of egress's ``port_valid`` must fail it on ``out_valid``. CI runs the check at LANES = 4 and 6 and the failing case (``make ci-xcheck``).

Both speed grades
-----------------

Sign-off runs the bench at each level's core period: 1.0 ns at ``cyanite_rre`` and 0.909 ns at ``cyanite_rre_1g1``, with the host clock at 0.909 ns in both. The bench counts in cycles, so its verdicts and ``beat_cycles`` are the same at both, and the power and drop figures of each level come from its own workload run. CI runs the 1.1 GHz level's lock, design and bench checks beside the 1.0 GHz level's function checks.
