Hold buffers by class
=====================

Layout-3 carried 9,181 hold buffers among 62,213 placed cells, and hold at FF had +3.1 ps left in sign-off run 2. We counted these buffers by what they drive, removed the two largest causes that the layout sets itself, and looked at what is left. The RTL has lost about 960 cells in egress since layout-3, so every run here used commit 9a9da5e's RTL, and its unchanged layout, layout-5, is the baseline.

Counting
--------

``make hold-report`` reads one stage's database and sorts every cell that hold repair inserted into three classes. The repair names these cells ``hold<N>`` and chooses the master itself (``BUFx2_ASAP7_75t_R``, from the hold-buffer list, some of them upsized later to ``BUFx4_ASAP7_75t_R``), so the script goes by the name and only requires a buffer master. Through buffers and inverters, a hold buffer fed from an input port or reaching an output port is a port buffer. Of the rest, one that reaches an SI pin is a scan buffer, and one that reaches only data pins is a functional one. The script stops with an error when it finds no hold buffer at all, as on the floorplan database, or one that it cannot classify, as on a copy of a clock tree database with one buffer's output cut.

Scan chains across clock-gate branches
--------------------------------------

The chains were stitched by location, so in layout-5 a chain passed from one clock gate's flops to another's at 8,034 of its 15,217 links. After routing, 2,955 of those links carried hold buffers, against 1 of the 7,183 links that stayed among one gate's flops. Different gates' branches of the tree reach their flops at different times, and a flop-to-flop scan link has no logic to absorb that.

The stitch now keeps the flops behind each clock gate together, and the ungated flops of each clock form one more group. The core groups are dealt from north to south, by their centroid, into 16 chains of 918 or 919 flops. A group that does not fit into what is left of a chain is cut by height, which adds no crossing inside a chain. Each chain runs east through the groups north of its mean and back west through the rest, so it still starts and ends beside its ports on the west edge. Inside a group the order follows placement, as a nearest-neighbour path shortened by 2-opt. The two host chains keep one spine gap each, with the data flops and the ungated sideband flops as one run each.

Group runs fell from 8,052 to 195 over the 18 chains, which hold 918 or 919 flops (core) and 272 flops (host). On the first global placement the chain wire estimate grew from 32.8 to 41.3 mm, and the routed wire of the whole block from 596.1 to 600.5 mm. Placed setup fell from +81.4 to +43.8 ps, because some flops were pulled away from their logic by their scan neighbours (the worst placed path starts at a flop 34 um from its loads). After the tree the two runs stood within 5 ps of each other. The floorplan check now fails a chain that leaves a gate's flops and comes back to them. On layout-5's chains it found 7,010 such returns.

SRAM clock pins
---------------

After the stitch, the largest class left was the functional one, and most of it sat on SRAM inputs (2,204 of 3,163 at route). The macros need 50 ps of hold on every input at every corner. The tree ended each SRAM's branch in two buffers that drive nothing else, the second within 3 um of the macro, and that second buffer only delayed the SRAM to the registers' mean arrival. It came 4 to 12 ps after that mean at SS, while the write paths into the SRAMs had 150 to 350 ps of setup slack. A write-data path at FF in layout-6 shows the effect (the launching flop sits behind the lane's L3 gate, ps):

::

   137.9 ^ gen_lane[0].u_lane.l3_bin0[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   189.1 ^ hold10660/Y, 199.9 ^ hold10661/Y, 214.9 ^ hold10662/Y
   242.3 v gen_lane[0].u_lane.u_memory_high.u_macro/wd_in[125] (fakeram_256x128)
   170.3 ^ clkbuf_leaf_28_clk_core/Y (BUFx12_ASAP7_75t_L)
   172.8 ^ gen_lane[0].u_lane.u_memory_high.u_macro/clk (fakeram_256x128)
    50.0   library hold time
    23.3   slack (MET)

The clock tree stage now takes that last buffer out, and the buffer before it drives the clock pin. The SRAMs then lie 2 to 14 ps ahead of the registers' mean at SS, inside the stage's 25 ps bound, and the routed slew at their clock pins rises from at most 27.8 to 39.8 ps. Two other ways were tried at the clock tree stage only and not kept. With both buffers taken out, the clock wire to the macro was 15 to 122 um long, slew reached 323 ps at SS and the SRAM-input hold buffers rose to 3,944. A -30 ps pin latency on the SRAM clock pins, built by the tree builder as skew, left 679 SRAM-input hold buffers, but the tree grew by 544 cells and host setup fell by 16 ps.

Results
-------

Layout-5 is the baseline, layout-6 adds the stitch and layout-7 the SRAM change. Hold buffers are given as count and area (um2), setup is clk_core at SS and hold the worst of both clocks at FF, on the flow's own parasitics (ps).

============  ========  =============  =============  =============  =============  ======  ======  =====  ====
Stage         Run       Scan           Functional     Port           Total          Cells   Util.   Setup  Hold
============  ========  =============  =============  =============  =============  ======  ======  =====  ====
CTS           layout-3  2,492 / 187.0  1,960 / 164.2  1,555 / 124.2  6,007 / 475.4  59,079  55.92%  +25.3  +8.0
CTS           layout-5  1,520 / 111.2  2,263 / 179.5  1,639 / 136.3  5,422 / 426.9  57,500  55.28%  +26.9  +8.0
CTS           layout-6  19 / 1.4       2,626 / 217.5  1,486 / 124.3  4,131 / 343.2  56,253  55.03%  +21.9  +9.3
CTS           layout-7  22 / 1.6       2,056 / 163.5  1,527 / 127.1  3,605 / 292.3  55,713  54.90%  +21.7  +9.2
Global route  layout-3  3,608 / 275.0  2,075 / 172.7  1,919 / 159.7  7,602 / 607.4  60,634  56.30%  +33.5  +4.6
Global route  layout-5  2,178 / 168.0  2,504 / 209.7  2,147 / 181.9  6,829 / 559.6  58,896  55.69%  +28.6  +5.6
Global route  layout-6  48 / 3.7       3,120 / 261.1  2,658 / 222.9  5,826 / 487.6  57,932  55.44%  +26.7  +7.0
Global route  layout-7  63 / 4.9       2,636 / 216.0  2,476 / 210.4  5,175 / 431.3  57,270  55.32%  +33.3  +7.1
Route         layout-3  4,621 / 354.3  2,133 / 177.2  2,427 / 200.3  9,181 / 731.8  62,213  56.65%  +41.5  +4.8
Route         layout-5  3,270 / 252.4  2,606 / 219.1  2,519 / 210.2  8,395 / 681.7  60,462  56.03%  +40.0  +4.9
Route         layout-6  56 / 4.3       3,163 / 264.3  2,715 / 227.2  5,934 / 495.7  58,040  55.47%  +36.0  +6.7
Route         layout-7  64 / 5.0       2,650 / 217.0  2,504 / 212.7  5,218 / 434.7  57,313  55.33%  +45.6  +5.2
Final         layout-3  4,621 / 354.3  2,133 / 177.2  2,427 / 200.3  9,181 / 731.8  62,213  56.65%  +41.1  +4.8
Final         layout-5  3,270 / 252.4  2,606 / 219.1  2,519 / 210.2  8,395 / 681.7  60,462  56.03%  +39.8  +4.6
Final         layout-6  56 / 4.3       3,163 / 264.3  2,715 / 227.2  5,934 / 495.7  58,040  55.47%  +35.8  +6.2
Final         layout-7  64 / 5.0       2,650 / 217.0  2,504 / 212.7  5,218 / 434.7  57,313  55.33%  +45.2  +5.2
============  ========  =============  =============  =============  =============  ======  ======  =====  ====

Scan hold buffers fell from 3,270 to 64, and all hold buffers from 8,395 to 5,218 (681.7 to 434.7 um2). Of the SRAM-input buffers, layout-5 had 1,435, layout-6 2,204 and layout-7 1,544. Layout-5's tree happened to clock most SRAMs ahead of the mean, and layout-6's clocked all of them after it. The SRAM change makes the early side the rule. The port and register classes move by a few hundred from run to run with the tree alone.

The sign-off command's slack, clocks and electrical checks passed on layout-7 (``--only slack,clocks,electrical``). Its worst hold was +5.4 ps at TT and +6.9 ps at FF, both on ``hbus_in_data[174]``, against +3.1 ps in sign-off run 2, and its worst setup +55.6 ps at SS, against +49.2 ps. A vectorless power estimate at TT (input activity 0.1) read 99.1 mW for layout-5, 99.6 mW for layout-6 and 99.3 mW for layout-7. These figures serve only as a comparison and are not the workload power.

Worst hold paths at FF in layout-7
----------------------------------

==================================  ==========  ==========  ========================
Paths                               Class       Worst (ps)  Hold buffers at route
==================================  ==========  ==========  ========================
Host bus inputs to host data flops  Port        +5.2        2,467 on all input ports
Flop QN to SI                       Scan        +9.6        64
Flop to flop D                      Functional  +16.4       1,095
Flop to SRAM address and data       Functional  +22.0       1,544
==================================  ==========  ==========  ========================

The worst paths are the host bus inputs. Their minimum input delay of 0 counts from the early latency of the register nearest the mean arrival (121.7 ps), while the capturing flop's late latency is 143.4 ps, and the 5% derate has no common path to give back. Each input therefore needs about 35 ps of its own delay, and the port class holds about 2,500 buffers at route in every run. The cause lies in the port budgets of the specification, so we left them. Any minimum input delay that integration can promise would take the same amount off that need.

Flop-to-flop hold buffers sit where a pipeline stage hands data to the next gate's branch with little logic between. On the paths within 40 ps of failing, most lie from the egress entries into the spare stage (128), from lane L1 into L2 (111) and from lane L3 into the finalizer skid (104), and the capturing flop is clocked up to 11 ps later at FF (3.8 ps at the median). The tree builder balances gated branches only coarsely, and a tighter balance of the gate branches would address this class. That was not tried.

Also run: the floorplan check (49 checks) and the scan shift through all 18 chains on layout-6 and layout-7, and the constraint check and equivalence of the placed netlist on layout-6, whose placement layout-7 shares. Not run: the rest of sign-off, and the project's IR, RC correlation, Vt and stage margin checks.
