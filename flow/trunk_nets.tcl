# ==============================================================================
# trunk_nets.tcl  Names of the clock trunk nets, for flow/trunk_route.py
# ==============================================================================

# TRUNK_DB is the routed database, TRUNK_NETS the list written, one name a
# line. A trunk is as clock_trunk_nets in flow/clock_trunks.tcl defines it.
source flow/common.tcl
read_db $::env(TRUNK_DB)
source flow/clock_trunks.tcl

set names {}
foreach net [clock_trunk_nets] { lappend names [$net getName] }
set out [open $::env(TRUNK_NETS) w]
puts $out [join [lsort $names] \n]
close $out
puts "trunk_nets.tcl: [llength $names] trunk nets"
if {[llength $names] == 0} {
  puts "trunk_nets.tcl: no trunk net found, so the list cannot be right"
  exit 1
}
