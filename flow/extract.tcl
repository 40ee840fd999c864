# Extraction of a routed DEF the way sign-off extracts it
#
# The layout tool's own extraction lumps each wire's coupling to ground and
# leaves the cuts without resistance. On the release 2.0 layout it read 3.7 ps
# more hold slack than sign-off at a host bus input (+9.5 against +5.8 ps at
# FF), while the same timing on this extraction read +5.78 ps. Each cut layer
# takes the platform's via resistance, in ohms.
read_lef $::env(EXTRACT_TECH_LEF)
read_lef $::env(EXTRACT_CELLS_LEF)
read_def $::env(EXTRACT_DEF)

set platform_rc [open $::env(EXTRACT_PLATFORM_RC)]
set vias 0
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $platform_rc
if {$vias == 0} {
  error "extract: no via resistance in $::env(EXTRACT_PLATFORM_RC)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias cut layers with the platform's resistance, [llength [[ord::get_db_block] getNets]] nets"
