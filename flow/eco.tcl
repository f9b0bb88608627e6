# ==============================================================================
# eco.tcl  Timing ECO on the routed database
# ==============================================================================

set stage_input build/pnr/5_route.odb
set corners     {slow fast}
source flow/stage_setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
apply_routing_layers
apply_padding
source flow/eco_common.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction in this session would drop the router's patches from the
# database written at the end, so a child session extracts the routed
# database. (finish.tcl's SPEF is not reused: on a rerun it describes the
# previous ECO's result, not this stage's input.)
set spef build/pnr/reports/6_eco_input.spef
eco_extract $stage_input $spef build/pnr/reports/6_eco_extract.tcl
foreach corner $corners { read_spef -corner $corner $spef }
puts "eco.tcl: parasitics from $spef"

# Clock-pin slew is judged at TT, which this session does not time. A child
# session at TT picks the clock drivers to upsize (flow/clock_slew_sizes.tcl).
set clock_slew_target 55
set clock_sizes build/pnr/reports/6_eco_clock_sizes.txt
file delete $clock_sizes
set ::env(SLEW_DB)        $stage_input
set ::env(SLEW_SPEF)      $spef
set ::env(SLEW_OUT)       $clock_sizes
set ::env(SLEW_TARGET_PS) $clock_slew_target
exec openroad -exit -no_init flow/clock_slew_sizes.tcl >@ stdout 2>@ stderr
if {![file exists $clock_sizes]} {
  puts "eco.tcl: the clock slew session wrote no result"
  exit 1
}

puts "eco.tcl: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set snapshot [eco_snapshot]

remove_fillers
global_route -start_incremental

# Clock drivers chosen at TT for clock-pin slew
set clock_resized 0
set file [open $clock_sizes]
foreach line [split [read $file] \n] {
  if {[llength $line] != 2} continue
  lassign $line name master
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  incr clock_resized
}
close $file
puts "eco.tcl: $clock_resized clock drivers upsized for clock-pin slew"

# Hold padding on setup-critical paths. Hold repair pads the shortest path to
# an endpoint, and where the longest path to the same endpoint shares that
# segment the padding counts against setup too. Once the clock tree is
# routed, some of it is no longer needed for hold: each hold buffer on a path
# within the setup margin gets the fastest of the delay cells and buffers
# that keeps the hold slack through it at the hold margin.
proc trade_hold_padding {setup_margin hold_margin} {
  set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
  sta::delays_invalid
  # The paths are read in full before any cell changes, since a change
  # invalidates the timer's path ends.
  set candidates {}
  set ends [find_timing_paths -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  set end_count [llength $ends]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {![string match hold* [lindex [split [get_full_name $cell] /] end]]} continue
      set entry [list [get_full_name $cell] [get_full_name $pin]]
      if {[lsearch -exact $candidates $entry] < 0} { lappend candidates $entry }
    }
  }
  set ends {}
  set swapped {}
  foreach entry $candidates {
    lassign $entry name pin_name
    set cell   [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base vt]} continue
    set rung [lsearch -exact $ladder $base]
    if {$rung < 0} continue
    set best $master
    foreach faster [lrange $ladder [expr {$rung + 1}] end] {
      set candidate [lindex [get_lib_cells -quiet */${faster}_ASAP7_75t_$vt] 0]
      if {$candidate eq ""} continue
      replace_cell $cell $candidate
      if {[get_property [get_pins $pin_name] slack_min] < $hold_margin} break
      set best ${faster}_ASAP7_75t_$vt
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} { lappend swapped [list $name $pin_name $master $best] }
  }
  # The timer's incremental worst slack goes stale after these swaps (it
  # read -424 ps where no path was worse than +20 ps), so every delay is
  # computed again, and a swap whose hold slack then falls short is undone.
  sta::delays_invalid
  set undone 0
  foreach swap $swapped {
    lassign $swap name pin_name master best
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack < $hold_margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr undone
      puts [format "eco.tcl: %s back to %s, hold slack %.1f ps as %s" $name $master $slack $best]
    } else {
      puts [format "eco.tcl: %s %s -> %s, hold slack %.1f ps" $name $master $best $slack]
    }
  }
  sta::delays_invalid
  puts "eco.tcl: $end_count endpoints within $setup_margin ps of setup, [llength $candidates] hold buffers on their paths, [expr {[llength $swapped] - $undone}] made faster"
}
trade_hold_padding 30 15
report_worst_slack -max
report_worst_slack -min

# Buffer removal stays off. On a routed block it only adds reroutes, and its
# slew estimate crashed (Signal 11 in stitchTrees) with SPEF parasitics.
# Sign-off wants a buffer between every switching port and the logic
buffer_ports -inputs -outputs

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 10 -verbose
set_dont_use $delay_cells

# Hold repair pads paths again where its estimate falls under the margin.
# In the trial on run R5's routed database it put a new delay cell (HB4xp67)
# on the path into lane 0's first accumulator macro, which then missed setup
# by 15.4 ps at sign-off (R5's final database had +101 ps of hold on that
# pin), so the surplus is taken back once more.
trade_hold_padding 30 15
report_worst_slack -max
report_worst_slack -min

# Setup repair can leave new slew misses behind it
repair_design -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------------------
# Legalization and reroute of the new and resized cells
# ------------------------------------------------------------------------------

eco_legalize_and_reroute $snapshot eco.tcl \
  build/pnr/reports/6_congestion.rpt build/pnr/reports/6_eco_drc.rpt

write_db build/pnr/6_eco.odb

puts "eco.tcl: after, on placement estimates for the new nets"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
