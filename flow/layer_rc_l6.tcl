# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit
# Run v2.3 (flow/fit/v2.3_nets.tsv.xz)
# Run l6-4 (flow/fit/l6-4_nets.tsv.xz)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# alone, since the estimates give vias no capacitance
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                R ohm/um                C fF/um   wire um
# M2      29.69  29.70    29.69 0.1676 0.1913   0.1838    148730
# M3      31.28  31.28    31.28 0.1700 0.1665   0.1669    296900
# M4      18.03  18.03    18.03 0.1676 0.1855   0.1800    214917
# M5      19.00  19.00    19.00 0.1597 0.1588   0.1592    345403
# M6      11.88  11.88    11.88 0.1743 0.1869   0.1811    151897
# M7      12.51  12.51    12.51 0.1581 0.1611   0.1600    194176

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96928E-02 -capacitance 1.83832E-01
set_layer_rc -layer M3 -resistance 3.12815E-02 -capacitance 1.66866E-01
set_layer_rc -layer M4 -resistance 1.80336E-02 -capacitance 1.79983E-01
set_layer_rc -layer M5 -resistance 1.89953E-02 -capacitance 1.59191E-01
set_layer_rc -layer M6 -resistance 1.18799E-02 -capacitance 1.81097E-01
set_layer_rc -layer M7 -resistance 1.25105E-02 -capacitance 1.60024E-01

# Vias
set_layer_rc -via V1 -resistance 1.69474E-02
set_layer_rc -via V2 -resistance 1.59148E-02
set_layer_rc -via V3 -resistance 1.63731E-02
set_layer_rc -via V4 -resistance 1.09593E-02
set_layer_rc -via V5 -resistance 1.10143E-02
set_layer_rc -via V6 -resistance 7.30437E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 1.95841E-02 -h_capacitance 1.81422E-01 -v_resistance 2.18508E-02 -v_capacitance 1.62109E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 2.07503E-02 -capacitance 1.42514E-01
