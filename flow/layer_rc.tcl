# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py, do not edit
# Run base, platform values (/var/cache/cyanite_rre/rc_build/base/own/rc/nets.tsv)
# Run v1, values fitted to base (/var/cache/cyanite_rre/rc_build/v1/own/rc/nets.tsv)
# Run v2, values fitted to base and v1 (/var/cache/cyanite_rre/rc_build/v2/own/rc/nets.tsv)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# and all vias
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                       R ohm/um                       C fF/um   wire um
# M2      29.69  29.69  29.69    29.66 0.1793 0.1731 0.1752   0.1759    193606
# M3      31.28  31.28  31.28    31.27 0.1625 0.1674 0.1685   0.1662    383042
# M4      18.03  18.03  18.04    18.02 0.1752 0.1726 0.1763   0.1747    268057
# M5      18.99  18.99  18.99    18.99 0.1575 0.1593 0.1592   0.1587    431041
# M6      11.88  11.88  11.88    11.88 0.1657 0.1623 0.1679   0.1652    161028
# M7      12.51  12.51  12.51    12.51 0.1546 0.1567 0.1585   0.1566    247166

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96649E-02 -capacitance 1.75884E-01
set_layer_rc -layer M3 -resistance 3.12717E-02 -capacitance 1.66178E-01
set_layer_rc -layer M4 -resistance 1.80246E-02 -capacitance 1.74728E-01
set_layer_rc -layer M5 -resistance 1.89919E-02 -capacitance 1.58675E-01
set_layer_rc -layer M6 -resistance 1.18751E-02 -capacitance 1.65232E-01
set_layer_rc -layer M7 -resistance 1.25104E-02 -capacitance 1.56647E-01

# Vias
set_layer_rc -via V1 -resistance 1.71493E-02
set_layer_rc -via V2 -resistance 1.67977E-02
set_layer_rc -via V3 -resistance 1.69712E-02
set_layer_rc -via V4 -resistance 1.15933E-02
set_layer_rc -via V5 -resistance 1.16083E-02
set_layer_rc -via V6 -resistance 7.89106E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 2.00535E-02 -h_capacitance 1.72632E-01 -v_resistance 2.19146E-02 -v_capacitance 1.60910E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 1.94846E-02 -capacitance 1.39784E-01
