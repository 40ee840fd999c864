# Wire values before routing, fitted to extraction; written by flow/tech/layer_rc.py (make rc-fit), do not edit
# Run layout-13 (flow/fit/layout-13_nets.tsv.xz)
# Run layout-14 (flow/fit/layout-14_nets.tsv.xz)
# Run layout-15 (flow/fit/layout-15_nets.tsv.xz)
# Run layout-17 (flow/fit/layout-17_nets.tsv.xz)
# Run layout-18 (flow/fit/layout-18_nets.tsv.xz)
# Fit: least squares over every routed signal net of at least 1 um of all runs together,
# resistance on wire length per layer and vias per cut layer, capacitance on wire length per layer
# alone, since the estimates give vias no capacitance
#
# Each run on its own, then all together, with the routed signal wire of all runs
# layer                                     R ohm/um                                     C fF/um   wire um
# M2      29.69  29.68  29.69  29.68  29.68    29.69 0.1759 0.1747 0.1848 0.1729 0.1867   0.1792    314321
# M3      31.28  31.28  31.28  31.28  31.28    31.28 0.1710 0.1699 0.1630 0.1698 0.1639   0.1676    625739
# M4      18.03  18.03  18.03  18.03  18.03    18.03 0.1691 0.1698 0.1722 0.1719 0.1695   0.1705    438887
# M5      19.00  19.00  19.00  19.00  18.99    19.00 0.1601 0.1588 0.1579 0.1573 0.1561   0.1581    723756
# M6      11.88  11.88  11.88  11.88  11.88    11.87 0.1714 0.1725 0.1780 0.1845 0.1782   0.1772    285833
# M7      12.51  12.51  12.51  12.51  12.51    12.51 0.1553 0.1592 0.1534 0.1511 0.1507   0.1538    383466

# Signal layers
# M1 carries no routed signal wire and gets no value.
set_layer_rc -layer M2 -resistance 2.96908E-02 -capacitance 1.79214E-01
set_layer_rc -layer M3 -resistance 3.12777E-02 -capacitance 1.67599E-01
set_layer_rc -layer M4 -resistance 1.80329E-02 -capacitance 1.70489E-01
set_layer_rc -layer M5 -resistance 1.89957E-02 -capacitance 1.58121E-01
set_layer_rc -layer M6 -resistance 1.18749E-02 -capacitance 1.77170E-01
set_layer_rc -layer M7 -resistance 1.25110E-02 -capacitance 1.53825E-01

# Vias
set_layer_rc -via V1 -resistance 1.70188E-02
set_layer_rc -via V2 -resistance 1.62309E-02
set_layer_rc -via V3 -resistance 1.65949E-02
set_layer_rc -via V4 -resistance 1.11718E-02
set_layer_rc -via V5 -resistance 1.12689E-02
set_layer_rc -via V6 -resistance 7.50110E-03

# Wires before layer assignment, weighted by routed length in each direction
set_wire_rc -signal -h_resistance 1.98655E-02 -h_capacitance 1.74966E-01 -v_resistance 2.19956E-02 -v_capacitance 1.60592E-01

# Clock wires keep a wider spacing on the upper levels of the tree, so their
# capacitance is fitted on clock nets alone.
set_wire_rc -clock -resistance 2.10310E-02 -capacitance 1.42037E-01
