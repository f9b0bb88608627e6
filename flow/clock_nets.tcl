# ==============================================================================
# clock_nets.tcl  Arrival at each clock net's driver and sinks
# ==============================================================================

# Writes build/pnr/reports/clock_nets.tsv: for every net of the clock trees,
# its driver cell, fanout, and the rising-edge arrival at the driver's clock input, (late, slow corner,
# sign-off SDC with its derates, final parasitics) at the driver output and
# at its earliest and latest sink. flow/clock_nets.py adds each net's routed
# length per layer from the final DEF and prints the report.

set stage_input build/pnr/final.odb
set corners     {slow}
source flow/stage_setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {![file exists build/pnr/final_slow.spef]} {
  puts "clock_nets.tcl: build/pnr/final_slow.spef is missing"
  exit 1
}
read_spef -corner slow build/pnr/final_slow.spef
# Timing is updated before the path iterators are read.
report_worst_slack -max

proc arrival_ps {pin} {
  set best -1.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {clock prop} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$time > $best} { set best $time }
  }
  $paths finish
  return $best
}

set block [ord::get_db_block]
set out [open build/pnr/reports/clock_nets.tsv w]
puts $out "net\tdriver\tfanout\tinput_ps\tdriver_ps\tsink_min_ps\tsink_max_ps"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] == 0} continue
  set driver_ps [arrival_ps [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  # Arrival at the driver's clock input (a buffer's A, a gate's CLK); -1 at a port
  set input_ps -1.0
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
    set input_ps [arrival_ps [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  set low 1e9
  set high -1.0
  foreach sink $sinks {
    set time [arrival_ps [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]]
    if {$time < 0} continue
    set low  [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  if {$high < 0} continue
  puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [$net getName] \
    [[[$driver getInst] getMaster] getName] [llength $sinks] $input_ps $driver_ps $low $high]
  incr count
}
close $out
if {$count == 0} {
  puts "clock_nets.tcl: no clock net with a timed sink"
  exit 1
}
puts "clock_nets.tcl: $count clock nets in build/pnr/reports/clock_nets.tsv"
exit 0
