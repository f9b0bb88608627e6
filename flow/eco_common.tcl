# ==============================================================================
# eco_common.tcl  Procedures that the ECO stages share
# ==============================================================================

# Extraction in a stage's own session would drop the router's patches from
# the database that the stage writes, so a child session extracts it.
proc eco_extract {db spef script} {
  global platform_dir
  set child [open $script w]
  puts $child "source flow/common.tcl"
  puts $child "read_db $db"
  puts $child "define_process_corner -ext_model_index 0 X"
  puts $child "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $child "write_spef $spef"
  close $child
  exec openroad -exit -no_init $script >@ stdout 2>@ stderr
}

# Each instance's master and place, and its nets, before the edits
proc eco_snapshot {} {
  set before [dict create]
  set nets_of [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    dict set nets_of [$inst getName] $nets
  }
  return [list $before $nets_of]
}

# Legalizes the new and resized cells, and reroutes their nets and their
# neighbours' within the incremental global route that the caller started.
# tag prefixes the messages; the reports go to the two files named.
proc eco_legalize_and_reroute {snapshot tag congestion_report drc_report} {
  lassign $snapshot before nets_of
  set block [ord::get_db_block]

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
  puts "$tag: $changed cells new, resized, moved or removed, [dict size $touched] nets to reroute"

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
  puts "$tag: [dict size $touched] nets to reroute with the changed cells' neighbours"

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $congestion_report

  if {$changed} {
    detailed_route \
      -output_drc            $drc_report \
      -droute_end_iter       64 \
      -verbose               1
    puts "$tag: detailed route left [detailed_route_num_drvs] violations"
  }
}
