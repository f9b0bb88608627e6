# ==============================================================================
# eco_final.tcl  Last electrical repair on the ECO database, on its own parasitics
# ==============================================================================

# The ECO (eco.tcl) repairs on the routed input's parasitics and estimates
# the nets that it changes, then reroutes them and their neighbours. A net
# rerouted so can come out slower than its estimate: in run R6 one pin
# reached 0.3202 ns of slew at SS against the limit of 0.32. This stage
# extracts the ECO's database, repairs slew, capacitance and fanout with the
# margins of the ECO, and reroutes what it changed in the same way.

set stage_input build/pnr/6_eco.odb
set corners     {slow fast}
source flow/stage_setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
apply_routing_layers
apply_padding

set block [ord::get_db_block]

# Extraction in this session would drop the router's patches from the
# database written at the end, so a child session extracts it.
set spef build/pnr/reports/6_eco_final_input.spef
set child [open build/pnr/reports/6_eco_final_extract.tcl w]
puts $child "source flow/common.tcl"
puts $child "read_db $stage_input"
puts $child "define_process_corner -ext_model_index 0 X"
puts $child "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $child "write_spef $spef"
close $child
exec openroad -exit -no_init build/pnr/reports/6_eco_final_extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $spef }
puts "eco_final.tcl: parasitics from $spef"

puts "eco_final.tcl: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [dict create]
set nets_of [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  dict set nets_of [$inst getName] $nets
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------------------
# Legalization of the new and resized cells
# ------------------------------------------------------------------------------

# Unchanged cells are locked around the legalizer, so only new and resized
# cells move and the rest of the routing stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# Nets of removed cells lost a pin, so they are rerouted too.
dict for {name nets} $nets_of {
  if {[$block findInst $name] ne "NULL"} continue
  incr changed
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
  }
}
puts "eco_final.tcl: $changed cells new, resized, moved or removed, [dict size $touched] nets to reroute"

# A new cell can take the access points of its neighbours' pins, and the
# router then stops with DRT-1231 on a net that was not touched. The nets of
# every cell within a row and 1 um of a changed cell are rerouted as well.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {[$block getDbUnitsPerMicron]}]
set by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $by_row $y]} continue
    foreach entry [dict get $by_row $y] {
      lassign $entry x1 x2 neighbour
      if {$x2 < [$box xMin] - $reach || $x1 > [$box xMax] + $reach} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
      }
    }
  }
}
puts "eco_final.tcl: [dict size $touched] nets to reroute with the changed cells' neighbours"

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file build/pnr/reports/6_final_congestion.rpt

if {$changed} {
  detailed_route \
    -output_drc            build/pnr/reports/6_eco_final_drc.rpt \
    -droute_end_iter       64 \
    -verbose               1
  puts "eco_final.tcl: detailed route left [detailed_route_num_drvs] violations"
}

write_db build/pnr/6_eco_final.odb

puts "eco_final.tcl: after, on placement estimates for the new nets"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
