# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit
# Run layout-21 (flow/fit/layout-21_nets.tsv.xz)
# Run layout-22 (flow/fit/layout-22_nets.tsv.xz)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# alone, since the estimates give vias no capacitance
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                R ohm/um                C fF/um   wire um
# M2      29.68  29.68    29.68 0.1743 0.1731   0.1737    125481
# M3      31.28  31.28    31.28 0.1694 0.1689   0.1692    250124
# M4      18.03  18.03    18.03 0.1708 0.1707   0.1708    171161
# M5      19.00  19.00    19.00 0.1573 0.1580   0.1576    286610
# M6      11.88  11.88    11.88 0.1830 0.1833   0.1831    117385
# M7      12.51  12.51    12.51 0.1535 0.1536   0.1536    151321

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96833E-02 -capacitance 1.73707E-01
set_layer_rc -layer M3 -resistance 3.12820E-02 -capacitance 1.69167E-01
set_layer_rc -layer M4 -resistance 1.80330E-02 -capacitance 1.70765E-01
set_layer_rc -layer M5 -resistance 1.89957E-02 -capacitance 1.57620E-01
set_layer_rc -layer M6 -resistance 1.18805E-02 -capacitance 1.83127E-01
set_layer_rc -layer M7 -resistance 1.25114E-02 -capacitance 1.53551E-01

# Vias
set_layer_rc -via V1 -resistance 1.70007E-02
set_layer_rc -via V2 -resistance 1.61143E-02
set_layer_rc -via V3 -resistance 1.65129E-02
set_layer_rc -via V4 -resistance 1.11014E-02
set_layer_rc -via V5 -resistance 1.11556E-02
set_layer_rc -via V6 -resistance 7.43693E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 1.98196E-02 -h_capacitance 1.75161E-01 -v_resistance 2.20360E-02 -v_capacitance 1.60923E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 2.06210E-02 -capacitance 1.41864E-01
