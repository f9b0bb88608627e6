# ==============================================================================
# clock_report.tcl  Insertion delay and skew per clock domain
# ==============================================================================

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

# CLOCK_STAGE names an earlier database, to judge the tree before routing
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : ""}]
foreach candidate {final 6_trunks 6_eco_final 6_eco 5_route 4_cts} {
  if {$stage eq "" && [file exists build/pnr/$candidate.odb]} {
    set stage $candidate
  }
}
if {$stage eq ""} {
  puts "clock_report.tcl: no database from the clock tree stage onwards in build/pnr"
  exit 1
}
set stage_input build/pnr/$stage.odb
set corners     {slow typical fast}
source flow/stage_setup.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The database is never written here, so extracting in this session is safe.
if {$stage in {4_1_tree 4_cts} && [info exists ::env(CLOCK_GLOBAL_ROUTE)]} {
  # A global route with the routing stage's layers and adjustments. Its
  # parasitics follow the tree's real layers, which the placement estimate
  # (every clock wire on M5) does not.
  apply_routing_layers
  foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_macro_extension 2
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} elseif {$stage in {4_1_tree 4_cts}} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {$stage eq "final" && [file exists build/pnr/final_slow.spef]} {
  foreach corner $corners { read_spef -corner $corner build/pnr/final_$corner.spef }
  set parasitics "build/pnr/final_*.spef"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef build/pnr/reports/clock_report.spef
  foreach corner $corners { read_spef -corner $corner build/pnr/reports/clock_report.spef }
  set parasitics "extracted in this session"
}
report_worst_slack -max

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Registers and macro clock pins. A clock gate passes the clock on, so it is
# part of the tree, not one of its sinks.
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

# ------------------------------------------------------------------------------
# Latency of each sink
# ------------------------------------------------------------------------------

# Rising-edge arrival (late) of each propagated clock at each corner, in ps.
set clocks [dict create]
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} continue
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    lappend latency($clock,$corner) $time
    if {$corner eq "slow"} {
      set name [get_full_name $pin]
      if {[string match fake* $master]} {
        lappend macro_arrivals [list $clock $time $name]
      } else {
        set parts [split $name /]
        set unit [lindex $parts 0]
        if {$unit eq "encoder" && [llength $parts] > 3} { set unit [join [lrange $parts 0 1] /] }
        lappend branch($clock,$unit) $time
      }
    }
    dict set clocks $clock 1
    if {![info exists latest($clock,$corner)] || $time > [lindex $latest($clock,$corner) 0]} {
      set latest($clock,$corner) [list $time [get_full_name $pin]]
    }
  }
  $paths finish
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set insertion_limit 350.0
set skew_limit       80.0

puts ""
puts "Clock insertion delay and skew, $stage.odb, parasitics: $parasitics"
puts [format "%-10s %-8s %7s %9s %9s %9s %9s  %s" \
  clock corner sinks "mean ps" "min ps" "max ps" "skew ps" result]
set misses 0
foreach clock [lsort [dict keys $clocks]] {
  foreach corner $corners {
    if {![info exists latency($clock,$corner)]} continue
    set times $latency($clock,$corner)
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    set result pass
    if {$high > $insertion_limit || $skew > $skew_limit} {
      set result FAIL
      incr misses
    }
    puts [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f  %s" \
      $clock $corner $count $mean $low $high $skew $result]
  }
}
puts "Limits: insertion delay $insertion_limit ps, skew $skew_limit ps per domain"
puts ""
puts "Latest sink of each domain and corner"
foreach key [lsort [array names latest]] {
  lassign [split $key ,] clock corner
  puts [format "%-10s %-8s %9.1f  %s" $clock $corner {*}$latest($key)]
}

puts ""
puts "Arrivals by unit at the slow corner"
puts [format "%-10s %-32s %7s %9s %9s %9s" clock unit sinks "min ps" "mean ps" "max ps"]
foreach key [lsort [array names branch]] {
  lassign [split $key ,] clock unit
  set times $branch($key)
  puts [format "%-10s %-32s %7d %9.1f %9.1f %9.1f" $clock $unit [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
puts ""
puts "Macro clock pins at the slow corner"
if {[info exists macro_arrivals]} {
  foreach entry [lsort -index 2 $macro_arrivals] {
    puts [format "%-10s %9.1f  %s" {*}$entry]
  }
}
puts ""

if {[dict size $clocks] == 0} {
  puts "clock_report.tcl: no propagated clock reaches a sink"
  exit 1
}
if {$misses} {
  puts "clock_report.tcl: $misses domain and corner pairs over the limits"
  exit 1
}
exit 0
