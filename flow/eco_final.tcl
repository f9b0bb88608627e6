# ==============================================================================
# eco_final.tcl  Last electrical repair on the ECO database, on its own parasitics
# ==============================================================================

# The ECO (eco.tcl) repairs on the routed input's parasitics and estimates
# the nets that it changes, then reroutes them and their neighbours. A net
# rerouted so can come out slower than its estimate: in run R6 one pin
# reached 0.3202 ns of slew at SS against the limit of 0.32. This stage
# extracts the ECO's database, makes the buffers above core_clk's latest
# sinks stronger to bring the latest sink within the insertion limit, slows
# the early clock leaves into the skew window (below), repairs slew,
# capacitance and fanout with the margins of the ECO, repairs hold to the
# block's margin for the top level, and reroutes what it changed in the
# same way.

set stage_input build/pnr/6_eco.odb
set corners     {slow fast}
source flow/stage_setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
apply_routing_layers
apply_padding
source flow/eco_common.tcl

set spef build/pnr/reports/6_eco_final_input.spef
eco_extract $stage_input $spef build/pnr/reports/6_eco_final_extract.tcl
foreach corner $corners { read_spef -corner $corner $spef }
puts "eco_final.tcl: parasitics from $spef"

puts "eco_final.tcl: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators


# ------------------------------------------------------------------------------
# Early clock leaves
# ------------------------------------------------------------------------------

# In runs R8 and R9 core_clk's skew at SS was 87.1 ps against the
# specification's 80 (flow/clock_report.tcl): the latest register at
# 372.6 ps, and 17 leaf drivers, most of them SLVT clock gates of one or two
# solver registers, with every register below 296 ps (make clock_nets and a
# per-sink listing on run R9's parasitics). Each leaf driver of core_clk
# whose sinks all arrive before the window (the latest sink less the limit
# and a margin) is slowed a step at a time until they reach it: first by
# threshold voltage (SLVT to LVT to RVT), which keeps the footprint, so that
# no cell moves and no wire changes; then, for a leaf still early, by a
# smaller cell (a buffer down to BUFx2, then the HB1xp67 delay buffer; a
# gate down to ICGx1), which the legalization and reroute below take in.
# A step stands while its sinks stay below the latest sink less the margin,
# their slew at SS within 60 ps or no worse than before, hold into its
# registers (fast corner) within its margin, and setup out of them within
# its margin; else it is undone and the leaf keeps the step before.
proc clock_sinks {clock} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
  }
  return $sinks
}

proc sink_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "NA"} {
    error "eco_final.tcl: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Worst hold slack into a sink's cell and worst setup slack out of it
proc sink_slacks {pin} {
  set cell [get_cells -of_objects $pin]
  set hold inf
  set setup inf
  foreach data [get_pins -of_objects $cell -filter "direction==input"] {
    set slack [get_property $data slack_min]
    if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
  }
  foreach out [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $out slack_max]
    if {[string is double -strict $slack] && $slack < $setup} { set setup $slack }
  }
  list $hold $setup
}

# Earliest and latest arrival, worst slew, hold and setup over a leaf's sinks
proc leaf_state {sinks} {
  set low inf
  set high -inf
  set slew 0.0
  set hold inf
  set setup inf
  foreach pin $sinks {
    set arrival [sink_arrival $pin]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    lassign [sink_slacks $pin] pin_hold pin_setup
    set hold  [expr {min($hold, $pin_hold)}]
    set setup [expr {min($setup, $pin_setup)}]
  }
  list $low $high $slew $hold $setup
}

# Slower masters for a leaf driver, nearest first
proc vt_steps {master} {
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return {} }
  set ladder {SL L R}
  lmap slower [lrange $ladder [expr {[lsearch -exact $ladder $vt] + 1}] end] {
    expr {"${base}_ASAP7_75t_$slower"}
  }
}

# The first of a step's checks that it missed, as "what value ps", or ""
# when it met them all: each check is a missed flag, a label and the value
proc first_miss {checks} {
  foreach {missed label value} $checks {
    if {$missed} { return [format "%s %.1f ps" $label $value] }
  }
  return ""
}

# Puts a cell back to its master when a step missed a check (reason not
# empty), and says so; 1 when it did
proc undo_step {cell master step reason} {
  if {$reason eq ""} { return 0 }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  puts "eco_final.tcl: $step undone: $reason"
  return 1
}

proc size_steps {master} {
  return [ladder_steps $master {{BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2 HB1xp67} {ICGx5 ICGx4 ICGx3 ICGx2 ICGx1}}]
}

# The masters after a master's own rung on the first ladder that holds it,
# in the same Vt flavor
proc ladder_steps {master ladders} {
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return {} }
  foreach ladder $ladders {
    set rung [lsearch -exact $ladder $base]
    if {$rung < 0} continue
    return [lmap next [lrange $ladder [expr {$rung + 1}] end] {expr {"${next}_ASAP7_75t_$vt"}}]
  }
  return {}
}

# The leaf drivers of a clock: the cell that drives each sink's net
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [clock_sinks $clock] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $leaves
}

proc latest_sink {clock} {
  set latest -inf
  foreach pin [clock_sinks $clock] { set latest [expr {max($latest, [sink_arrival $pin])}] }
  return $latest
}

# Steps each early leaf of a clock along the ladder that steps_proc gives.
# Returns the number of leaves changed.
proc slow_early_leaves {clock latest floor margin hold_margin setup_margin slew_limit steps_proc} {
  set changed 0
  dict for {name pins} [clock_leaves $clock] {
    set cell [get_cells $name]
    set state [leaf_state $pins]
    if {[lindex $state 1] >= $floor} continue
    set start [get_property $cell ref_name]
    set master $start
    set start_state $state
    foreach slower [$steps_proc $start] {
      if {[lindex $state 0] >= $floor} break
      set candidate [lindex [get_lib_cells -quiet */$slower] 0]
      if {$candidate eq ""} continue
      replace_cell $cell $candidate
      set new [leaf_state $pins]
      lassign $new new_low new_high new_slew new_hold new_setup
      set reason [first_miss [list \
        [expr {$new_high > $latest - $margin}] "latest sink" $new_high \
        [expr {$new_slew > max($slew_limit, [lindex $state 2])}] "slew" $new_slew \
        [expr {$new_hold < min($hold_margin, [lindex $state 3])}] "hold" $new_hold \
        [expr {$new_setup < min($setup_margin, [lindex $state 4])}] "setup" $new_setup]]
      if {[undo_step $cell $master "$name as $slower" $reason]} break
      set master $slower
      set state $new
    }
    lassign $start_state low high
    lassign $state new_low new_high new_slew new_hold new_setup
    if {$master ne $start} {
      incr changed
      puts [format "eco_final.tcl: %-48s %s -> %s, %d sinks %.1f-%.1f -> %.1f-%.1f ps, slew %.1f, hold %.1f, setup %.1f ps" \
        $name $start $master [llength $pins] $low $high $new_low $new_high $new_slew $new_hold $new_setup]
    } else {
      puts [format "eco_final.tcl: %-48s %s kept, %d sinks %.1f-%.1f ps" $name $start [llength $pins] $low $high]
    }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Late clock branches
# ------------------------------------------------------------------------------

# In runs R8 to R11 core_clk's latest sink at SS arrived at 372.6 ps against
# the specification's 350, with 484 sinks after 340 ps, the latest of them
# below the tree's west half (a listing of each late sink's buffers on run
# R11's parasitics). The tree builder made the buffers of that path BUFx8
# and BUFx12, and in a trial on R11's database each one of them as BUFx16f
# took 5 to 9 ps off the latest sink. Each buffer above a
# sink later than the target, root first, steps up its drive while the
# latest sink comes earlier by at least 0.5 ps, setup (slow corner) stays
# within its margin or no worse than before, hold (fast corner) stays
# positive, since the hold repair below restores its margin, and the worst
# sink's clock slew stays within 60 ps or 1 ps of its value before (60.5 ps
# at the slow corner on run R11's database, 49.4 ps at the typical one,
# where the limit is 60); else the step is undone. A bigger cell changes its
# footprint, so these steps come after the snapshot and are legalized and
# rerouted with the repair's cells.
proc drive_steps {master} {
  return [ladder_steps $master {{BUFx2 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f} {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}}]
}

# The buffers between the clock port and each pin, with their depth
proc buffers_above {pins} {
  set above [dict create]
  foreach pin $pins {
    set depth 0
    set current $pin
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction==output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
      # A clock gate is followed up from its clock pin
      if {[llength $input] > 1} {
        set input [get_pins -quiet -of_objects $cell -filter "direction==input&&name==CLK"]
      }
      if {[llength $input] != 1} break
      dict set above [get_full_name $cell] $depth
      set current $input
      incr depth
    }
  }
  # Root first: the depth counted from the sink is largest at the root
  set order {}
  dict for {name depth} $above { lappend order [list $name $depth] }
  lmap entry [lsort -integer -decreasing -index 1 $order] {lindex $entry 0}
}

proc clock_slew {sinks} {
  set worst 0.0
  foreach pin $sinks { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  return $worst
}

proc speed_late_branches {clock target setup_margin hold_margin slew_limit} {
  set sinks [clock_sinks $clock]
  set late {}
  foreach pin $sinks {
    if {[sink_arrival $pin] > $target} { lappend late $pin }
  }
  set latest [latest_sink $clock]
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set slew  [clock_slew $sinks]
  puts [format "eco_final.tcl: %s latest sink %.1f ps, %d sinks after %.1f ps, setup %.1f, hold %.1f, clock slew %.1f ps" \
    $clock $latest [llength $late] $target $setup $hold $slew]
  set changed 0
  foreach name [buffers_above $late] {
    if {$latest <= $target} break
    set cell [get_cells $name]
    set start [get_property $cell ref_name]
    set master $start
    foreach bigger [drive_steps $start] {
      set candidate [lindex [get_lib_cells -quiet */$bigger] 0]
      if {$candidate eq ""} break
      replace_cell $cell $candidate
      set new_latest [latest_sink $clock]
      set new_setup  [sta::worst_slack -max]
      set new_hold   [sta::worst_slack -min]
      set new_slew   [clock_slew $sinks]
      set reason [first_miss [list \
        [expr {$new_latest > $latest - 0.5}] "latest sink" $new_latest \
        [expr {$new_setup < min($setup_margin, $setup)}] "setup" $new_setup \
        [expr {$new_hold < min($hold_margin, $hold)}] "hold" $new_hold \
        [expr {$new_slew > max($slew_limit, $slew + 1.0)}] "clock slew" $new_slew]]
      if {[undo_step $cell $master "$name as $bigger" $reason]} break
      set master  $bigger
      set latest  $new_latest
      set setup   $new_setup
      set hold    $new_hold
      set slew    $new_slew
    }
    if {$master ne $start} {
      incr changed
      puts [format "eco_final.tcl: %-40s %s -> %s, latest sink %.1f ps, setup %.1f, hold %.1f ps" \
        $name $start $master $latest $setup $hold]
    }
  }
  puts [format "eco_final.tcl: %d %s tree buffers made stronger, latest sink %.1f ps" $changed $clock $latest]
  return $changed
}

# The snapshot is taken before any step. A step of threshold voltage alone
# keeps the cell's footprint and pins, so such a cell is entered in the
# snapshot with its new master (rebase_vt_steps below), and keeps its place
# and wires. Bigger and smaller cells are legalized and rerouted with the
# repair's cells.
set snapshot [eco_snapshot]

proc rebase_vt_steps {snapshot} {
  lassign $snapshot before nets_of
  dict for {name entry} $before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    set old [lindex $entry 0]
    if {$master eq $old} continue
    regsub {_ASAP7_75t_(SL|L|R)$} $old {} old_base
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} new_base
    if {$old_base eq $new_base && [lrange $entry 1 end] eq [$inst getLocation]} {
      dict set before $name [list $master {*}[lrange $entry 1 end]]
    }
  }
  list $before $nets_of
}

remove_fillers
global_route -start_incremental

# The target keeps 5 ps to the specification's 350 ps for the reroute that
# follows and the extraction of the final database.
set branch_target 345.0
speed_late_branches core_clk $branch_target 20.0 0.0 60.0

# The hold margin is 6 ps, the most by which a top level's flat timing read
# hold inside a block worse than the block alone ('signoff help closing');
# the setup margin is 20 ps. The window keeps 2 ps to the limit for the
# reroute that follows: in the trial on run R9's database the earliest and
# latest sinks of the final parasitics were within 0.5 ps of this stage's
# figures (runs/closure-r10.rst).
set leaf_clock  core_clk
set leaf_limit  80.0
set leaf_margin 2.0
set leaf_hold   6.0
set leaf_setup  20.0
set leaf_slew   60.0
set leaf_latest [latest_sink $leaf_clock]
set leaf_floor  [expr {$leaf_latest - ($leaf_limit - $leaf_margin)}]
puts [format "eco_final.tcl: %s latest sink %.1f ps, leaves below %.1f ps are slowed" \
  $leaf_clock $leaf_latest $leaf_floor]
set count [slow_early_leaves $leaf_clock $leaf_latest $leaf_floor $leaf_margin $leaf_hold $leaf_setup $leaf_slew vt_steps]
puts "eco_final.tcl: $count early $leaf_clock leaf drivers to a slower threshold voltage"
set snapshot [rebase_vt_steps $snapshot]

# Early clock leaves still before the window, slowed by a smaller cell
set count [slow_early_leaves $leaf_clock $leaf_latest $leaf_floor $leaf_margin $leaf_hold $leaf_setup $leaf_slew size_steps]
puts "eco_final.tcl: $count early $leaf_clock leaf drivers to a smaller cell"
repair_design -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------------------
# Hold margin for the top level
# ------------------------------------------------------------------------------

# The ECO repairs hold to 15 ps on its estimates, but its reroute takes some
# of that back: in run R11 this stage read +3.9 ps at the fast corner on the
# ECO's extracted database (into lane 1's second accumulator macro, and from
# the ingress ports), and sign-off read the same. A top level's flat timing
# read hold inside a block 4 to 6 ps worse than the block alone ('signoff
# help closing'), so the block keeps 6 ps. Hold is repaired here on this
# stage's own parasitics to 10 ps, which leaves 4 ps for the reroute of the
# new buffers' nets; the setup margin of the ECO holds.
set final_hold_margin  10.0
set final_setup_margin 10.0
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $final_hold_margin -setup_margin $final_setup_margin \
  -max_buffer_percent 2 -verbose
set_dont_use $delay_cells

# ------------------------------------------------------------------------------
# Legalization and reroute of the new and resized cells
# ------------------------------------------------------------------------------

eco_legalize_and_reroute $snapshot eco_final.tcl \
  build/pnr/reports/6_final_congestion.rpt build/pnr/reports/6_eco_final_drc.rpt

write_db build/pnr/6_eco_final.odb

puts "eco_final.tcl: after, on placement estimates for the new nets"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
