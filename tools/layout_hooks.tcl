# Steps of the placement stages that use the place-and-route tool's own options

# Repair of slew, load and fanout that also buffers the nets of ports held by
# case analysis (scan_en in both modes), which a plain repair leaves alone
proc repair_design_with_case_ports {} {
  repair_design -case_ports
}
