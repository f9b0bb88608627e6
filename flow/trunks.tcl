# ==============================================================================
# trunks.tcl  Spacing repair round the clock trunks that the script routed
# ==============================================================================

# flow/trunk_route.py rewrote the trunk nets of the last ECO database as
# FIXED wires on M5 and M6 with a via stack at each pin. The detailed router
# keeps those wires and repairs any other net whose spacing to them it finds
# short; this stage then writes the database that finish.tcl reads, and
# reports timing on its own extraction.

set stage_input build/pnr/6_trunks_raw.odb
set corners     {slow fast}
source flow/stage_setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
apply_routing_layers
apply_padding
source flow/eco_common.tcl
set block [ord::get_db_block]

# The detailed router rips up and reroutes a net whose wire is FIXED like any
# other, and looks for access points on its pins, which the net's own via
# stacks now cover (DRT-1231). For the detailed route the script's nets are
# therefore held as the power grid is: each becomes a special net with its
# wire copied as special wires, and its cell pins are taken off it, since the
# router's write-back of access points failed on the pins of special nets
# (signal 11). Afterwards the copies go, the nets are plain again and the pins
# are connected back; the script's wire itself is never touched. Ports stay
# on their nets (a port without a net stops the router, signal 11).
set routed {}
set file [open build/pnr/reports/6_trunk_route.txt]
foreach line [split [read $file] \n] {
  if {[lindex $line 1] eq "routed"} { lappend routed [lindex $line 0] }
}
close $file

# The router cannot move a held net, so a rule that the script's wiring
# breaks against another held net, the grid or itself would stay in the
# final layout. The raw database is checked first, and each marker whose
# nets are all trunk nets or supplies frees one of its trunk nets, which is
# then routed like a signal net.
# The check runs in a child session, since a check in this one leaves the
# router's state behind for the detailed route below: in run R20 the nets
# freed so were left open and three held nets shorted.
set child [open build/pnr/reports/6_trunks_raw_drc.tcl w]
puts $child "read_db $stage_input"
puts $child "drt::check_drc -output_file build/pnr/reports/6_trunks_raw_drc.rpt -marker_name trunks_raw"
close $child
exec openroad -exit -no_init -threads [thread_count] build/pnr/reports/6_trunks_raw_drc.tcl >@ stdout 2>@ stderr
set released {}
set file [open build/pnr/reports/6_trunks_raw_drc.rpt]
set report [read $file]
close $file
foreach marker [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
  set sources [regexp -all -inline {net:\S+} [lindex [split $marker \n] 1]]
  set trunks {}
  set signals 0
  foreach source $sources {
    set name [string range $source 4 end]
    if {$name in $routed} {
      lappend trunks $name
    } elseif {$name ni {VDD VSS}} {
      incr signals
    }
  }
  if {$signals > 0 || [llength $trunks] == 0} continue
  set free 1
  foreach name $trunks { if {$name in $released} { set free 0 } }
  if {$free} {
    lappend released [lindex $trunks 0]
    puts "trunks.tcl: [lindex $trunks 0] released: [string trim [lindex [split $marker \n] 0]], [string trim [lindex [split $marker \n] 2]]"
  }
}
puts "trunks.tcl: [llength $released] trunk nets released to the router"

set held {}
foreach name $routed {
  if {$name ni $released} { lappend held [$block findNet $name] }
}
proc hold_trunks {held} {
  set pins {}
  set boxes 0
  foreach net $held {
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire [$shape getTechVia] $x $y STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
        incr boxes
      }
    }
    foreach iterm [$net getITerms] {
      lappend pins [list $iterm $net]
      $iterm disconnect
    }
    $net setSpecial
    $net clearGuides
  }
  puts "trunks.tcl: [llength $held] trunk nets held as special nets ($boxes shapes), [llength $pins] pins off them for the detailed route"
  return $pins
}

proc restore_trunks {held pins} {
  foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
  }
  foreach entry $pins {
    lassign $entry term net
    $term connect $net
  }
  foreach net $held {
    if {[$net getWire] eq "NULL"} {
      puts "trunks.tcl: [$net getName] lost its wire in the detailed route"
      exit 1
    }
  }
}

set held_pins [hold_trunks $held]

# The signal nets whose wires stood where a trunk pin's via stack had to go
# (build/pnr/reports/6_trunk_rip.txt) are routed again.
global_route -start_incremental
set rerouted 0
set file [open build/pnr/reports/6_trunk_rip.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "trunks.tcl: no net $name"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
close $file
foreach name $released {
  set net [$block findNet $name]
  $net setWireType ROUTED
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "trunks.tcl: $rerouted nets to route again round the trunks' via stacks"
global_route -end_incremental -congestion_report_file build/pnr/reports/6_trunks_congestion.rpt


detailed_route \
  -output_drc            build/pnr/reports/6_trunks_drc.rpt \
  -droute_end_iter       64 \
  -verbose               1
set violations [detailed_route_num_drvs]
puts "trunks.tcl: detailed route left $violations violations"

restore_trunks $held $held_pins

# ------------------------------------------------------------------------------
# Hold margin after the trunks
# ------------------------------------------------------------------------------

# The new trunk wiring moves clock arrivals by a few picoseconds, which in
# run R19 took hold at FF from the last repair stage's +10.1 ps to +0.9 ps,
# below the 6 ps that the block keeps for a top level's flat timing. Hold is
# repaired again on this stage's extraction, to the last repair stage's
# margins, with the trunk nets held while the new cells' nets are routed.
write_db build/pnr/6_trunks_routed.odb
set spef build/pnr/reports/6_trunks_routed.spef
eco_extract build/pnr/6_trunks_routed.odb $spef build/pnr/reports/6_trunks_routed_extract.tcl
foreach corner $corners { read_spef -corner $corner $spef }
puts "trunks.tcl: routed, on the stage's own extraction"
report_worst_slack -max
report_worst_slack -min

# The trunk nets are held before the incremental global route starts, as
# in the first route: held after it, a trunk net lost its wire in a trial
# on run R19's database. The new cells' nets are then marked for the
# incremental route by connecting their pins again.
set snapshot [eco_snapshot]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10.0 -setup_margin 10.0 -max_buffer_percent 2 -verbose
set_dont_use $delay_cells
set held_pins [hold_trunks $held]
global_route -start_incremental
set before [lindex $snapshot 0]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $iterm disconnect
    $iterm connect $net
  }
}
eco_legalize_and_reroute $snapshot trunks.tcl \
  build/pnr/reports/6_trunks_hold_congestion.rpt build/pnr/reports/6_trunks_hold_drc.rpt
set violations [expr {$violations + [detailed_route_num_drvs]}]
restore_trunks $held $held_pins

write_db build/pnr/6_trunks.odb

set spef build/pnr/reports/6_trunks.spef
eco_extract build/pnr/6_trunks.odb $spef build/pnr/reports/6_trunks_extract.tcl
foreach corner $corners { read_spef -corner $corner $spef }
puts "trunks.tcl: after, on the stage's own extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$violations > 0} {
  puts "trunks.tcl: $violations routing violations are left"
  exit 1
}
