# ==============================================================================
# clock_slew_sizes.tcl  Clock drivers to upsize for clock-pin slew at TT
# ==============================================================================

# A child session of eco.tcl. Sign-off holds the slew at every register and
# macro clock pin to 60 ps at the typical corner, and the ECO session times
# the slow and fast corners only, so this session loads the typical corner
# alone with the routed database and its extracted parasitics. It upsizes the
# driver of each clock net whose worst sink slew is over the target, one size
# at a time, and writes the chosen master of each driver to a file that
# eco.tcl applies.
#
# Environment: SLEW_DB (database), SLEW_SPEF (parasitics), SLEW_OUT (result),
# SLEW_TARGET_PS (target, ps).

set stage_input $::env(SLEW_DB)
set corners     {typical}
source flow/stage_setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
read_spef -corner typical $::env(SLEW_SPEF)

set target $::env(SLEW_TARGET_PS)
set block  [ord::get_db_block]

# Clock sinks: register clock pins and macro clock pins
set sinks [all_registers -clock_pins]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} continue
    foreach cell [get_cells -quiet -filter "ref_name == [$master getName]" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
      }
    }
  }
}

# Drive strengths of each family, weakest first. A driver outside these
# families is reported and left alone.
set families {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

proc sink_slew {net_name} {
  global sinks
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Nets whose worst clock sink is over the target
set over [dict create]
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew <= $target} continue
  set net [get_nets -of_objects $pin]
  dict set over [get_full_name $net] 1
}
puts "clock_slew_sizes.tcl: [llength $sinks] clock sinks, [dict size $over] nets over $target ps at TT"

set out [open $::env(SLEW_OUT) w]
set unfixed 0
dict for {net_name _} $over {
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} { set driver [get_cells -of_objects $pin] }
  }
  if {$driver eq ""} {
    puts "clock_slew_sizes.tcl: $net_name has no cell driver"
    incr unfixed
    continue
  }
  set inst   [get_full_name $driver]
  set master [get_property $driver ref_name]
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base vt]} {
    puts "clock_slew_sizes.tcl: $net_name driven by $master, not a kit cell"
    incr unfixed
    continue
  }
  set family {}
  foreach candidate $families {
    if {[lsearch -exact $candidate $base] >= 0} { set family $candidate }
  }
  set before [sink_slew $net_name]
  set chosen $master
  if {$family ne ""} {
    foreach size [lrange $family [expr {[lsearch -exact $family $base] + 1}] end] {
      set next ${size}_ASAP7_75t_$vt
      if {[get_lib_cells -quiet */$next] eq ""} continue
      replace_cell $driver [lindex [get_lib_cells */$next] 0]
      set chosen $next
      if {[sink_slew $net_name] <= $target} break
    }
  }
  set after [sink_slew $net_name]
  puts [format "clock_slew_sizes.tcl: %s %s -> %s, worst sink slew %.1f -> %.1f ps" \
    $inst $master $chosen $before $after]
  if {$after > $target} { incr unfixed }
  if {$chosen ne $master} { puts $out [list $inst $chosen] }
}
close $out
if {$unfixed} {
  puts "clock_slew_sizes.tcl: $unfixed nets stay over $target ps"
}
exit 0
