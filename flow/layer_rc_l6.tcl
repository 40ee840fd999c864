# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit
# Run v3.2-l6 (flow/fit/v3.2-l6_nets.tsv.xz)
# Run ct-6 (flow/fit/ct-6_nets.tsv.xz)
# Run ct-7 (flow/fit/ct-7_nets.tsv.xz)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# alone, since the estimates give vias no capacitance
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                       R ohm/um                       C fF/um   wire um
# M2      29.69  29.69  29.69    29.69 0.1939 0.1909 0.1934   0.1927    253127
# M3      31.28  31.28  31.28    31.28 0.1669 0.1670 0.1663   0.1667    500762
# M4      18.03  18.04  18.03    18.03 0.1815 0.1832 0.1831   0.1826    394304
# M5      19.00  18.99  18.99    18.99 0.1572 0.1560 0.1569   0.1567    602436
# M6      11.88  11.88  11.88    11.88 0.1778 0.1786 0.1793   0.1786    279355
# M7      12.51  12.51  12.51    12.51 0.1606 0.1634 0.1616   0.1618    352007

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96915E-02 -capacitance 1.92692E-01
set_layer_rc -layer M3 -resistance 3.12809E-02 -capacitance 1.66725E-01
set_layer_rc -layer M4 -resistance 1.80346E-02 -capacitance 1.82622E-01
set_layer_rc -layer M5 -resistance 1.89950E-02 -capacitance 1.56693E-01
set_layer_rc -layer M6 -resistance 1.18809E-02 -capacitance 1.78585E-01
set_layer_rc -layer M7 -resistance 1.25101E-02 -capacitance 1.61844E-01

# Vias
set_layer_rc -via V1 -resistance 1.68895E-02
set_layer_rc -via V2 -resistance 1.57211E-02
set_layer_rc -via V3 -resistance 1.62307E-02
set_layer_rc -via V4 -resistance 1.08117E-02
set_layer_rc -via V5 -resistance 1.08684E-02
set_layer_rc -via V6 -resistance 7.17782E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 1.93635E-02 -h_capacitance 1.84156E-01 -v_resistance 2.16541E-02 -v_capacitance 1.61391E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 2.10296E-02 -capacitance 1.42835E-01
