# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit
# Run v3.2 (flow/fit/v3.2_nets.tsv.xz)
# Run ct-3 (flow/fit/ct-3_nets.tsv.xz)
# Run ct-4 (flow/fit/ct-4_nets.tsv.xz)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# alone, since the estimates give vias no capacitance
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                       R ohm/um                       C fF/um   wire um
# M2      29.69  29.69  29.68    29.69 0.1795 0.1742 0.1778   0.1772    197373
# M3      31.28  31.28  31.28    31.28 0.1658 0.1668 0.1657   0.1661    364924
# M4      18.03  18.03  18.03    18.03 0.1640 0.1650 0.1667   0.1653    266721
# M5      19.00  19.00  19.00    19.00 0.1597 0.1586 0.1588   0.1590    433257
# M6      11.88  11.88  11.88    11.88 0.1737 0.1741 0.1717   0.1732    182689
# M7      12.51  12.51  12.51    12.51 0.1586 0.1548 0.1542   0.1559    225351

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96855E-02 -capacitance 1.77164E-01
set_layer_rc -layer M3 -resistance 3.12804E-02 -capacitance 1.66072E-01
set_layer_rc -layer M4 -resistance 1.80325E-02 -capacitance 1.65278E-01
set_layer_rc -layer M5 -resistance 1.89957E-02 -capacitance 1.59047E-01
set_layer_rc -layer M6 -resistance 1.18801E-02 -capacitance 1.73153E-01
set_layer_rc -layer M7 -resistance 1.25108E-02 -capacitance 1.55885E-01

# Vias
set_layer_rc -via V1 -resistance 1.69481E-02
set_layer_rc -via V2 -resistance 1.59160E-02
set_layer_rc -via V3 -resistance 1.63738E-02
set_layer_rc -via V4 -resistance 1.09592E-02
set_layer_rc -via V5 -resistance 1.10135E-02
set_layer_rc -via V6 -resistance 7.30415E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 1.98508E-02 -h_capacitance 1.71129E-01 -v_resistance 2.19478E-02 -v_capacitance 1.60855E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 2.13208E-02 -capacitance 1.38682E-01
