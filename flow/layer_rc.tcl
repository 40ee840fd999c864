# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit
# Run layout-13 (flow/fit/layout-13_nets.tsv.xz)
# Run layout-14 (flow/fit/layout-14_nets.tsv.xz)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# and all vias
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                R ohm/um                C fF/um   wire um
# M2      29.69  29.68    29.68 0.1568 0.1531   0.1549    126506
# M3      31.28  31.28    31.28 0.1646 0.1630   0.1637    253256
# M4      18.03  18.03    18.03 0.1661 0.1663   0.1662    178846
# M5      19.00  19.00    19.00 0.1596 0.1584   0.1590    293481
# M6      11.88  11.88    11.88 0.1703 0.1715   0.1710    112579
# M7      12.51  12.51    12.51 0.1546 0.1582   0.1564    151936

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96839E-02 -capacitance 1.54935E-01
set_layer_rc -layer M3 -resistance 3.12792E-02 -capacitance 1.63737E-01
set_layer_rc -layer M4 -resistance 1.80327E-02 -capacitance 1.66150E-01
set_layer_rc -layer M5 -resistance 1.89957E-02 -capacitance 1.59001E-01
set_layer_rc -layer M6 -resistance 1.18804E-02 -capacitance 1.70951E-01
set_layer_rc -layer M7 -resistance 1.25107E-02 -capacitance 1.56358E-01

# Vias
set_layer_rc -via V1 -resistance 1.70547E-02
set_layer_rc -via V2 -resistance 1.63958E-02
set_layer_rc -via V3 -resistance 1.66891E-02
set_layer_rc -via V4 -resistance 1.13002E-02
set_layer_rc -via V5 -resistance 1.13300E-02
set_layer_rc -via V6 -resistance 7.62377E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 1.99022E-02 -h_capacitance 1.64049E-01 -v_resistance 2.20380E-02 -v_capacitance 1.60143E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 2.12991E-02 -capacitance 1.35139E-01
