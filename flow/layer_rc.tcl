# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit
# Run layout-13 (flow/fit/layout-13_nets.tsv.xz)
# Run layout-14 (flow/fit/layout-14_nets.tsv.xz)
# Run layout-15 (flow/fit/layout-15_nets.tsv.xz)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# alone, since the estimates give vias no capacitance
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                       R ohm/um                       C fF/um   wire um
# M2      29.69  29.68  29.69    29.69 0.1759 0.1747 0.1848   0.1786    188792
# M3      31.28  31.28  31.28    31.28 0.1710 0.1699 0.1630   0.1681    375521
# M4      18.03  18.03  18.03    18.03 0.1691 0.1698 0.1722   0.1704    265498
# M5      19.00  19.00  19.00    19.00 0.1601 0.1588 0.1579   0.1590    436032
# M6      11.88  11.88  11.88    11.88 0.1714 0.1725 0.1780   0.1740    170637
# M7      12.51  12.51  12.51    12.51 0.1553 0.1592 0.1534   0.1560    228092

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96890E-02 -capacitance 1.78572E-01
set_layer_rc -layer M3 -resistance 3.12815E-02 -capacitance 1.68061E-01
set_layer_rc -layer M4 -resistance 1.80318E-02 -capacitance 1.70419E-01
set_layer_rc -layer M5 -resistance 1.89956E-02 -capacitance 1.58976E-01
set_layer_rc -layer M6 -resistance 1.18769E-02 -capacitance 1.74024E-01
set_layer_rc -layer M7 -resistance 1.25106E-02 -capacitance 1.55958E-01

# Vias
set_layer_rc -via V1 -resistance 1.70379E-02
set_layer_rc -via V2 -resistance 1.63251E-02
set_layer_rc -via V3 -resistance 1.66510E-02
set_layer_rc -via V4 -resistance 1.12470E-02
set_layer_rc -via V5 -resistance 1.13007E-02
set_layer_rc -via V6 -resistance 7.57373E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 1.98728E-02 -h_capacitance 1.73866E-01 -v_resistance 2.20105E-02 -v_capacitance 1.61595E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 2.13658E-02 -capacitance 1.42156E-01
