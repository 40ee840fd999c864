Release 2.3 recovery
====================

Release 2.3 rebuilds the layout from the RTL with ECO 2's zero-tag rule folded in, and takes back at their causes what the spare cells of release 2.1 cost in clock insertion, skew, hold buffers and clock power (Cyanite-RRE release 2.3 recovery plan). This record gives the layouts that led to the release's flow, rel23-1 to rel23-12, all from synthesis of the folded RTL on the same placement flow. The figures are the flow's own: its clock report at SS on the final database, ``make hold-report`` on the same database, and the final stage's timing at 909 ps.

Spare flops off the root
------------------------

rel23-1 is the folded RTL with each spare flop on the clock net of its nearest flop (commit 47faada). The spare plan first stopped with ``no free site for AOI22x1_ASAP7_75t_L near (104.7, 171.5) um``, since a cluster centre beside a macro found the twelve nearest rows full on the new placement. The plan now searches rows out to 8 um, nearest first. 141 of the 142 spare flops came to sit behind a clock gate, at most 6.8 um from the flop whose net they took, and the floorplan check judges them inside their chain runs (195 runs, none entered twice).

Against release 2.2, core insertion fell from 360.0 to 320.7 ps, the register class from 1,663 to 1,203 hold buffers and the scan class from 451 to 176. The skew stayed at 44.0 ps.

The clock root
--------------

Compared stage for stage with release 2.0's tree, the time from the port to the clock gates had risen by 31 ps while the time below the gates fell by 19 ps. The tree builder had put the root at the centre of its sinks, so the port drove 110 um of bare wire and reached the root with an 82.5 ps edge, where release 2.0's root stood beside the port. A root-sized buffer beside the port before the build (rel23-6 on) brought the builder's root back there, and insertion fell to 293 ps. With it, the tree's first levels are a two-way split of short nets that the size pass takes down to weak cells, and the lane gate groups spread more.

Hold buffers at their causes
----------------------------

Release 2.2's hold buffers were read path by path at FF. The port class carries the early and late spread of the reference's and the port register's clock paths, about 30 ps at FF, on top of 7 ps of library hold and 8 ps of uncertainty, since a minimum input delay of 0 counts from the reference's early arrival. 1,049 register-class buffers sat on in_data paths through the ingress mux, with the same cause. 257 scan-class buffers sat on links with a spare flop at one end, whose clock came from the root inside a gated run. The SRAM class carries the macros' flat 50 ps hold.

The port cause needs the registers that take input ports clocked ahead of the mean. The two ingress data gates (``u_ingress.u_skid_gate`` and ``u_head_gate``, 518 registers each) were tried at several taps:

=========  ======================================  ========  ====  =====  ========  =====  =====  ======  =====================
Layout     Ingress data gates                      Lead, ps  Port  SRAM   Register  Scan   Logic  All     Lane spreads, ps
=========  ======================================  ========  ====  =====  ========  =====  =====  ======  =====================
rel23-1    on their leaves, balanced               0         2,018  817   1,203     176    1      4,215   8.6 to 11.7
rel23-3    one buffer earlier, then balanced       27        1,485  781   718       88     2      3,074   12.1 to 19.8
rel23-5    one buffer earlier after balancing      16 to 28  1,580  814   1,202     168    0      3,764   9.1 to 12.6
rel23-6    one buffer earlier, with the port root  53 to 59  1,064  941   343       92     398    2,838   12.2 to 34.6
rel23-9    sized on their leaves for 10 ps         2 to 8    1,970  904   686       90     2      3,652   6.4 to 13.8
rel23-11   a buffer of their own above the leaf    26 to 33  1,229  991   1,147     91     29     3,487   11.6 to 33.6
=========  ======================================  ========  ====  =====  ========  =====  =====  ======  =====================

One buffer earlier with the port root, the registers led the mean by 53 to 59 ps, beyond sign-off's bound of 5% of the period (45.5 ps at 1.1 GHz). That layout had the fewest buffers, but its ingress registers then launched into the lanes 55 ps early, and the element select needed 398 logic-class buffers. A buffer of the gates' own on the upper net gave a lead of 26 to 33 ps, and lane 0's spread went from 14 to 34 ps, because that net also feeds lane 0's branch. rel23-9's taps keep every port register within 17 ps of the mean and three lanes within 10 ps, and release 2.3 takes them. Its port class is larger than release 2.2's (1,970 against 1,671), so the port cause is not taken back in this release.

rel23-5 showed the timing ECO's part. It found one end under its 8 ps margin and the resizer's hold repair answered with 644 buffers, most of them on paths with room. From rel23-6 on the ECO puts one hold buffer in front of each end under its margin, up to three times, and adds a handful.

The SRAM class was not taken back. Taking each macro's clock one buffer earlier (rel23-4) left two macros 51 and 81 ps after the mean, because the buffer's input net runs far from the macro, and the tree stage stopped. The stage now tries that move only for a macro after the mean and keeps it only where it gains 5 ps and no other macro loses 1 ps, and sizes a macro's own leaf buffer up to bring it within 20 ps of the mean.

Runs that stopped
-----------------

- rel23-2 repeated rel23-1, since the gate lift found no gate whose registers all take ports: each ingress gate also clocks spare flops. Spare flops are now left out of that test.
- rel23-4 stopped at the tree stage on the SRAM move, as above.
- rel23-10 put the ingress gates one buffer earlier at the size nearest a 5 ps lead at the tree stage and led by 49.7 ps at the end. The final clock report stopped it: ``port registers beyond 45.45 ps of the mean at ss: clk_core 49.7 ps``. The same check fails on rel23-6's database with 58.7 ps.
- rel23-11's first route stopped on ``scan enable: 7 pins of the tree break a limit in func mode, first rebuffer813/A`` after the repair on extracted wires. The route stage now repairs the scan-enable tree once more and routes the changed nets again, as the global route stage already did.

What was not done
-----------------

- The skew target (33.5 ps) is not met on any layout. Its two ends are gate branches: the earliest registers sit on a single leaf under a gate already at ICGx1, which the gate balancing cannot slow, and the latest have one buffer level more.
- The total hold buffer target (3,000) is met only by layouts that break the port-skew bound or the lanes.
- The hold classes were not read path by path again on the release's layout.
