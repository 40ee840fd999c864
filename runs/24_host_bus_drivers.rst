Host bus drivers
================

The release 2.0 candidate (release run of 3d6fe81, final DEF sha256 14e59c9895f5) passed the sign-off command at both levels, but the path half of the layer RC check failed at the 1.0 GHz level: on 9 of 257 endpoints the estimate before routing was more than 15 ps from extraction, from -16.7 to +32.3 ps, all ``hbus_out_data``. This record finds the cause, and reads two layouts that change the host bus's output half before routing: host-1, which did not mend the figure, and host-2, which did and which release 2.0 takes. Each layout was routed and read with ``make own-rc`` at both levels, ``OWN_LEVEL=cyanite_rre`` and ``OWN_LEVEL=cyanite_rre_1g1``.

The check, its 200 paths, the database that it reads (the routed database before the ECO stage), its 5% and 15 ps limits and the per-layer form of the estimate stayed as they were.

Which cause the reports support
-------------------------------

At 1.0 GHz every core path has 91 ps more than at the flow's 909 ps, while the host clock keeps 909 ps at both grades, so the host bus's paths are the worst 200 endpoints there. On the candidate, each of them runs from a host pipe flop in the spine gap (fence at y 63.7 to 71.3 um), through an inverter and the port buffer that the clock tree stage puts beside it, to a pin on the south edge. The placer put the inverter and port buffer about half way, so the flop's QN drives about 40 um of bus wire and the port buffer (BUFx4, about 3.0 kohm) the other 40 um.

The outlier table that the check writes splits each path's difference into its nets. On the candidate's worst endpoint:

=================================  =============  ==============  ============  ===============
Net of ``hbus_out_data[228]``      Driver         Estimate (fF)   Extracted     Share of +32.3
=================================  =============  ==============  ============  ===============
``_000261_`` (flop QN, 39 um)      SDFHx1, 14.2   6.05            9.53          +25.2 ps
inverter to port buffer            INVx1          0.06            0.06          +7.0 ps
``hbus_out_data[228]`` (42 um)     BUFx4, 3.0     6.70            6.12          +1.8 ps
=================================  =============  ==============  ============  ===============

The inverter's share is the slower edge that the flop hands on. Both long nets run on M5 and M6 over the same macros, in the same bundles, but the one driven from 14.2 kohm carries 32 ps of the difference, with the edge that it hands on, and the one driven from 3.0 kohm carries 1.8 ps. Over the candidate's ten outlier endpoints the flop's net gave 10.8 to 25.2 ps and the port buffer's net 0.5 to 2.7 ps, with either sign: the estimate was low by up to 57% on some bundle wires and high by up to 27% on others (``hbus_out_data[92]``, 11.39 against 8.97 fF). The per-layer values cannot follow a bundle's neighbours, and the check's form keeps them per layer, so the design's lever is how strongly a bundle wire is driven.

- **Drive** is supported: the difference follows drive resistance on wires of the same kind.
- **Place** would shorten the flop's half. The spine gap runs from y 44.2 to 90.7 um, so moving the fence to the gap's south end shortens the output half by about 20 um of about 65, a third of the wire and so about a third of the difference, which leaves the worst endpoint near +21 ps. It was not run.
- **Wire** would space or shield the output bundle. South of the gap only the 544 output nets run north to south over the spines, on 1,393 M5 tracks (0.048 um pitch) and 1,045 M7 tracks (0.064 um) across the two spines' 66.9 um. A free track on each side of each net takes about 1,630 tracks, two thirds of those, which the lane and finalizer wires that cross the spines also use. It was not run, and the lanes' bins on the congestion map were not read for it.

host-1: the output registers sized at placement
-----------------------------------------------

host-1 added a rule to global placement, after the timed placement and before repair: every register that reaches an output port through buffers and inverters alone takes the smallest SDFH size whose QN drive resistance times its output net's estimated wire capacitance stays within 35 ps, or SDFHx4. It resized 530 of the 560 such registers (544 of them in the host pipe), and 111 stayed beyond 35 ps at SDFHx4.

Detailed placement undid it. Its setup repair sizes every cell together for slack and area before detailed routing (1,087 cells down in that run), and took the host flops back: the routed layout had 2 host flops at SDFHx3 and none at SDFHx4. The global routing stage also stopped once on three pins of the scan-enable tree over the slew limit, after the repairs and incremental routing that follow the tree's own repair. A second repair of the tree on the final global routes was added to the flow for that (``flow/route.tcl``), and host-1 was then routed.

========================  =============================  =============================
Layer RC, worst 200       Candidate                      host-1
========================  =============================  =============================
1.0 GHz                   -16.7 to +32.3 ps, 9 of 257    -27.0 to +22.0 ps, 13 of 243
                          beyond 15 ps                   beyond 15 ps
1.1 GHz                   -11.4 to +6.2 ps, 0 of 209     -15.4 to +6.5 ps, 2 of 209
========================  =============================  =============================

With faster outputs on some bits, host bus inputs entered the worst 200 at 1.0 GHz. The worst was ``u_host_pipe.side_q[8]`` (-27.0 ps), whose AND2x2 beside the north pins drives 75 um of M7 to the hold buffer in front of the flop (15.63 estimated against 11.85 fF extracted). At 1.1 GHz ``gen_lane[0].u_lane.l3_bin2[55]`` read -15.4 ps, against -11.4 ps on the candidate, from the slew at the far end of a 58 um repair net. host-1 was not taken. Its lesson: the driver is decided by the last repair that sizes cells before routing, that of global routing, where the flow's weak-driver rule already acts, and the input half needs the same rule.

host-2: the host bus's port paths under the weak-driver rule
-------------------------------------------------------------

The weak-driver rule of the clock tree and global routing stages (``strengthen_weak_drivers`` in ``flow/backend_setup.tcl``) gives each driver on a near-critical path, within 100 ps of failing setup, the weakest size with R * C_wire <= 29 ps, or a buffer beside it where no size is strong enough. Near-critical is judged at the flow's 909 ps, where the host bus's paths lie outside the window. host-2 adds the host bus's port paths to it whatever their slack: the nets within three cells of an ``hbus_*`` port, walked forward from the inputs and back from the outputs up to the first register or macro (3,081 nets). Their wires run in the bundles, where extraction gave up to 57% more capacitance than the layer values, so the rule's own reasoning gives them R * C_wire <= 7.5 / (0.57 * 0.72) = 18 ps. The rule acts after the global routing stage's repairs, so the estimate, the routed database and the check see the final drivers. The core's ports keep the near-critical window, since their paths gain the 91 ps at 1.0 GHz with the rest of the core. host-1's placement rule was taken out.

On the candidate's global routes the rule found 615 drivers over their limit. host-2 resized or buffered 1,973 drivers at the clock tree stage (944 on the candidate) and 496 at global routing (464). The routed layout has 707 buffers beside drivers (263 on the candidate); 512 host flops are SDFHx3, and in the bits read (``data_q[0]``, ``[92]``, ``[228]``, ``[256]``) a BUFx5 or BUFx8 beside the flop drives the bundle wire, so the flop's QN drives under 2 um.

Endpoint slacks at 1.0 GHz, estimate / extracted / difference (ps), from the ``slack_estimate.tsv`` and ``slack_extracted.tsv`` files that ``make own-rc`` wrote on each layout. The first eight are the candidate's endpoints beyond 15 ps, the next five host-1's, and the last the worst of host-2 at both levels.

=============================================  =========================  =========================
Endpoint                                       Candidate                  host-2
=============================================  =========================  =========================
``hbus_out_data[228]``                         159.4 / 127.1 / +32.3      169.5 / 170.1 / -0.6
``hbus_out_data[256]``                         143.5 / 122.0 / +21.5      169.7 / 169.8 / -0.1
``hbus_out_data[263]``                         148.8 / 127.4 / +21.4      176.1 / 175.8 / +0.3
``hbus_out_data[341]``                         153.4 / 136.0 / +17.3      169.5 / 169.4 / +0.1
``hbus_out_data[366]``                         143.6 / 126.4 / +17.3      162.2 / 162.9 / -0.8
``hbus_out_data[284]``                         152.1 / 135.2 / +16.9      169.6 / 171.3 / -1.7
``hbus_out_data[92]``                          143.6 / 160.3 / -16.7      164.6 / 168.5 / -3.9
``hbus_out_data[106]``                         135.6 / 150.8 / -15.2      167.6 / 170.8 / -3.2
``u_host_pipe.side_q[8]`` (D)                  198.6 / 201.0 / -2.5       217.7 / 218.5 / -0.8
``u_host_pipe.side_q[7]`` (D)                  194.4 / 200.1 / -5.7       224.6 / 221.5 / +3.1
``hbus_out_data[234]``                         149.0 / 161.1 / -12.1      166.7 / 170.8 / -4.1
``hbus_out_data[217]``                         145.8 / 147.5 / -1.7       167.0 / 168.6 / -1.6
``hbus_out_side[29]``                          162.8 / 156.1 / +6.7       157.6 / 157.6 / +0.1
``gen_lane[0].u_lane.l3_bin2[55]`` (D)         134.6 / 146.0 / -11.4      132.5 / 145.8 / -13.3
=============================================  =========================  =========================

host-1's own figures for its five endpoints were -27.0, -24.3, +22.0, +18.1 and +17.9 ps.

========================  =============================  =============================
Layer RC, worst 200       Candidate                      host-2
========================  =============================  =============================
1.0 GHz                   -16.7 to +32.3 ps, 9 of 257    -13.3 to +5.2 ps, 0 of 217
                          beyond 15 ps                   beyond 15 ps
1.1 GHz                   -11.4 to +6.2 ps, 0 of 209     -13.3 to +5.1 ps, 0 of 205
Layers                    within 2.0%                    within 4.2% (M2 -4.2%)
========================  =============================  =============================

The path half passes at both levels. The host bus endpoints now differ by 8.4 ps at most, and the host outputs gained 10 to 50 ps of slack. The worst difference at both levels is now the lane path ``gen_lane[0].u_lane.l3_bin2[55]`` at -13.3 ps, inside the limit by 1.7 ps only: its estimate is pessimistic from the slew at the far end of a 58 um repair net, the cause recorded for release 1.1 in run record Layer RC: the path half. M2 reads -4.2% against the 5% limit (-1.8% on the candidate).

Flow figures of host-2 against the candidate, from the stage reports (setup of ``clk_core`` and ``clk_host`` at SS at 909 ps, hold at FF):

==========================  =====================  =====================
Figure                      Candidate (grade-5)    host-2
==========================  =====================  =====================
Routed setup, clk_core      +32.2 ps               +32.7 ps
Routed setup, clk_host      +88.1 ps               +87.3 ps
Routed hold, clk_host, FF   +4.6 ps                +9.0 ps
Final setup, clk_core       +31.8 ps               +32.2 ps
Final hold at FF            +10.3 ps               +8.6 ps
Cells, final                57,764                 57,620
Cell area, final (um2)      9,872.8                9,927.1
==========================  =====================  =====================

The rule costs 54 um2 of cell area (0.6%).

host-2 against the candidate at sign-off
----------------------------------------

The sign-off command ran on host-2 at both levels with ``--record`` and gave SIGNOFF PASS at each. Its setup fell below the candidate's at both:

==================================  ==================  ==================  =================================================
Sign-off figure                     Candidate           host-2              Worst path on host-2
==================================  ==================  ==================  =================================================
Setup at SS, 1.0 GHz                +87.5 ps            +87.0 ps            ``hbus_in_side[0]`` to the host pipe's clock gate
Setup at SS, 1.1 GHz                +40.1 ps            +38.2 ps            ``gen_lane[2].u_lane.l2_forward`` to ``l3_bin1[41]``
Hold at FF                          +10.2 ps            +5.8 ps             ``hbus_in_data[155]`` to ``u_host_pipe.data_q[155]``
Power on the workload, 1.0 GHz      74.50 mW            74.84 mW
==================================  ==================  ==================  =================================================

At 1.1 GHz the five worst core paths read 38.2 to 42.1 ps against the candidate's 40.1 to 44.4 ps, while the flow's own figure of the finished layout rose from +31.8 to +32.2 ps: sign-off read 5.5 to 6 ps above the flow on host-2 and 8 ps above it on the candidate. The port paths that the rule adds end at the first register behind a host bus port, so they hold none of these lane paths' cells. The rule changed 1,029 more drivers at the clock tree stage than on the candidate, and the repairs after it worked on that layout. The repair on extracted wires aims at a fixed setup in the flow's own timing, so it stopped lower in sign-off's.

host-3: the repair on extracted wires aimed at 36 ps
----------------------------------------------------

host-3 is host-2 with the setup aim of the repair on extracted wires raised from 30 to 36 ps (``flow/route.tcl``). It routed at +36.5 ps (host-2: +32.7 ps) with the same count of cells and 0.2 um2 less area, the final stage read +36.3 ps, and its final DEF has sha256 53f4db88bf28. Its layer RC check passed at both levels with the figures of host-2: -13.3 to +5.2 ps at 1.0 GHz (0 of 217 beyond 15 ps) and -13.3 to +5.1 ps at 1.1 GHz (0 of 206). The sign-off command's slack check at 1.1 GHz read +41.4 ps, above the candidate's +40.1 ps, and release 2.0 takes host-3's flow. Its sign-off figures are in run record Release 2.0.

What was traded
---------------

- Setup at 1.0 GHz is 0.5 ps below the candidate's. The worst path there, ``hbus_in_side[0]`` into the host pipe's clock gate, keeps the same cells; its port buffer drives 1.3 fF more on the new layout (11.89 against 10.56 fF), which takes 1.8 ps, and the clock gate's setup time is 1.3 ps less. The repair on extracted wires does not reach it, since it lies 51 ps above the repair's aim in the flow's timing at 909 ps.
- Hold at FF is 4.4 ps below the candidate's. The worst end, ``hbus_in_data[155]`` into its host pipe flop, has no cell between the port buffer and the flop. The routed ECO lifts every end under 8 ps of hold in the flow's timing, where this end reads +9.5 ps; sign-off has the data 1.9 ps earlier (the port's driving cell and the port buffer take 41.0 ps against the flow's 44.3 ps, while the register from whose clock the budget counts, ``data_q[127]`` against the flow's ``data_q[205]``, is clocked 1.5 ps later) and the capture clock 1.8 ps later, and reads +5.8 ps. The release keeps the 8 ps margin of the flow's ECO as it is.
- Power on the workload rises by 0.34 mW at 1.0 GHz and cell area by 54 um2, for the 444 more buffers beside drivers.

Scan enable
-----------

The figures of every stage that checks the scan-enable tree (clock tree, global routing, route and ECO) now give the arrival of ``scan_en`` at its 15,412 scan enables after the pin, with each mode's constraints and the case lifted, earliest at FF and latest at SS (``scan_enable_arrival_ps``). On host-2 that is 32.4 to 1,102.9 ps on the global routes and 30.9 to 1,072.3 ps on the routed layout. The stage stops with an error where a scan enable has no arrival from ``scan_en``; run by hand on the candidate's routed database with the case analysis left on the port, it did so.
