# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit
# Run layout-8 (flow/fit/layout-8_nets.tsv.xz)
# Run layout-9 (flow/fit/layout-9_nets.tsv.xz)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# and all vias
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                R ohm/um                C fF/um   wire um
# M2      29.69  29.69    29.69 0.1627 0.1751   0.1692    125012
# M3      31.28  31.28    31.28 0.1648 0.1635   0.1641    248360
# M4      18.03  18.03    18.03 0.1685 0.1699   0.1691    167596
# M5      19.00  19.00    19.00 0.1581 0.1563   0.1572    289151
# M6      11.88  11.88    11.88 0.1739 0.1785   0.1761    107599
# M7      12.51  12.51    12.51 0.1499 0.1490   0.1495    145916

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96886E-02 -capacitance 1.69201E-01
set_layer_rc -layer M3 -resistance 3.12822E-02 -capacitance 1.64138E-01
set_layer_rc -layer M4 -resistance 1.80342E-02 -capacitance 1.69144E-01
set_layer_rc -layer M5 -resistance 1.89955E-02 -capacitance 1.57214E-01
set_layer_rc -layer M6 -resistance 1.18799E-02 -capacitance 1.76136E-01
set_layer_rc -layer M7 -resistance 1.25110E-02 -capacitance 1.49454E-01

# Vias
set_layer_rc -via V1 -resistance 1.71062E-02
set_layer_rc -via V2 -resistance 1.65929E-02
set_layer_rc -via V3 -resistance 1.68252E-02
set_layer_rc -via V4 -resistance 1.14498E-02
set_layer_rc -via V5 -resistance 1.14702E-02
set_layer_rc -via V6 -resistance 7.75986E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 2.00200E-02 -h_capacitance 1.71042E-01 -v_resistance 2.20761E-02 -v_capacitance 1.58073E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 2.04571E-02 -capacitance 1.37164E-01
