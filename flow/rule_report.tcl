# ==============================================================================
# rule_report.tcl  Chip rule report on the routed block and LEF
# ==============================================================================

source flow/common.tcl

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# RULE_REPORT_DB (an .odb or a .def) and RULE_REPORT_LEF override the build.
if {[info exists ::env(RULE_REPORT_DB)]} {
  set layout $::env(RULE_REPORT_DB)
} else {
  set layout ""
  foreach candidate {final 6_trunks 6_eco_final 6_eco 5_route} {
    if {[file exists build/pnr/$candidate.odb]} {
      set layout build/pnr/$candidate.odb
      break
    }
  }
}
if {[info exists ::env(RULE_REPORT_LEF)]} {
  set abstract $::env(RULE_REPORT_LEF)
} else {
  set abstract build/views/foraker_fec.lef
}
foreach file [list $layout $abstract] {
  if {$file eq "" || ![file exists $file]} {
    puts "rule_report.tcl: missing input '$file', so the report cannot run"
    exit 1
  }
}

if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
source flow/rules.tcl
source flow/clock_trunks.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# The first 25 misses of each rule are listed, the rest only counted.
set misses [dict create trunk 0 padding 0 m7_block 0 m7_lef 0]

proc miss {rule text} {
  dict incr ::misses $rule
  if {[dict get $::misses $rule] <= 25} { puts "  $rule: $text" }
}

# Rectangles {layer x1 y1 x2 y2} of a routed wire, via enclosures included.
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

proc via_rects {via x y} {
  set rects {}
  foreach box [$via getBoxes] {
    lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $rects
}

proc wire_rects {wire} {
  set rects {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend rects {*}[via_rects $via {*}[$shape getViaXY]]
      } else {
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rects
}

proc special_rects {net} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lappend rects {*}[via_rects $via {*}[$sbox getViaXY]]
      } else {
        lappend rects [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $rects
}

# ------------------------------------------------------------------------------
# Rule 1: clock trunks on M5 and M6
# ------------------------------------------------------------------------------

# A trunk is a clock net that clocks no register or macro directly
# (clock_trunk_nets in flow/clock_trunks.tcl). Wiring off M5 and M6
# is accepted only as the via stack over one of the net's own pins: a shape
# within 80 nm of the pin, which holds the vias' enclosures and no jog.
set pin_reach [expr {round(0.08 * $dbu)}]
proc near_pin {x1 y1 x2 y2 pins} {
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    if {$x1 >= $px1 - $::pin_reach && $x2 <= $px2 + $::pin_reach
        && $y1 >= $py1 - $::pin_reach && $y2 <= $py2 + $::pin_reach} { return 1 }
  }
  return 0
}

set trunk_layers {M5 M6}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set trunks 0

puts "Rule 1: clock trunks on M5-M6"
foreach net [clock_trunk_nets] {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  incr trunks
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach rect [wire_rects $wire] {
    lassign $rect layer x1 y1 x2 y2
    if {$layer ni $routing_layers || $layer in $trunk_layers} continue
    if {$layer in {M7 M8 M9} || ![near_pin $x1 $y1 $x2 $y2 $pins]} {
      miss trunk "[$net getName] $layer ([microns $x1] [microns $y1]) ([microns $x2] [microns $y2])"
    }
  }
}
puts "  $trunks trunk nets checked"

# ------------------------------------------------------------------------------
# Rule 2: padding of pin-dense cells
# ------------------------------------------------------------------------------

puts "Rule 2: one free site each side of cells with five or more signal pins"
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr count }
  }
  return $count
}

# Rows cut by macros come in several segments at one height.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set row_bottom  [tcl::mathfunc::min {*}[dict keys $rows]]

# Occupied spans of each row. Fillers do not count, since the padding they
# sit in is still free for placement.
set spans [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set first [expr {$row_bottom + max(0, ([$box yMin] - $row_bottom) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend spans $y [list [$box xMin] [$box xMax] $inst]
    }
  }
}

set padded_masters [dict create]
set padded 0
dict for {y list} $spans {
  set list [lsort -integer -index 0 $list]
  set count [llength $list]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $list $i] x1 x2 inst
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
      dict set padded_masters $name [expr {[signal_pins $master] >= 5}]
    }
    if {![dict get $padded_masters $name]} continue
    incr padded
    set row_left  $x1
    set row_right $x2
    foreach segment [dict get $rows $y] {
      lassign $segment left right
      if {$x1 >= $left && $x2 <= $right} {
        set row_left  $left
        set row_right $right
      }
    }
    set left_free  [expr {$x1 - $site_width >= $row_left}]
    set right_free [expr {$x2 + $site_width <= $row_right}]
    if {$i > 0 && [lindex $list [expr {$i - 1}] 1] > $x1 - $site_width} { set left_free 0 }
    if {$i < $count - 1 && [lindex $list [expr {$i + 1}] 0] < $x2 + $site_width} { set right_free 0 }
    if {!$left_free || !$right_free} {
      set side [expr {$left_free ? "right" : ($right_free ? "left" : "both sides")}]
      miss padding "[$inst getName] ($name) at ([microns $x1] [microns $y]) has no free site on the $side"
    }
  }
}
puts "  $padded pin-dense instances checked"

# ------------------------------------------------------------------------------
# Rule 3: reserved M7 tracks
# ------------------------------------------------------------------------------

# The reserved tracks are the gaps that the floorplan left in the M7 track
# grid. Where the block also records them, the two must agree.
set m7         [$tech findLayer $reserved_layer]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing    [$m7 getSpacing]
set reach      [expr {$half_width + $spacing}]

set tracks {}
set grid [$block findTrackGrid $m7]
if {$grid ne "NULL"} {
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lassign [$grid getGridPatternX $i] first count step
    for {set k 0} {$k < $count} {incr k} { lappend tracks [expr {$first + $k * $step}] }
  }
}
set tracks [lsort -integer -unique $tracks]
set track_pitch 0
foreach left [lrange $tracks 0 end-1] right [lrange $tracks 1 end] {
  set gap [expr {$right - $left}]
  if {$track_pitch == 0 || $gap < $track_pitch} { set track_pitch $gap }
}
set gaps {}
foreach left [lrange $tracks 0 end-1] right [lrange $tracks 1 end] {
  for {set x [expr {$left + $track_pitch}]} {$x < $right} {incr x $track_pitch} { lappend gaps $x }
}
if {[llength $gaps] < 2} {
  puts "rule_report.tcl: the M7 track grid of $layout has no reserved tracks"
  exit 1
}
set pitch  [expr {[lindex $gaps 1] - [lindex $gaps 0]}]
set offset [expr {([lindex $gaps 0] - [$die xMin]) % $pitch}]
puts [format "Reserved M7 tracks every %s um from %s um" [microns $pitch] [microns [expr {[$die xMin] + $offset}]]]

set property [odb::dbStringProperty_find $block reserved_m7_tracks]
if {$property ne "NULL"} {
  lassign [$property getValue] recorded_origin recorded_pitch period phase
  set recorded_offset [expr {($recorded_origin + $phase * $recorded_pitch - [$die xMin]) % $pitch}]
  if {$period * $recorded_pitch != $pitch || $recorded_offset != $offset} {
    miss m7_block "the track grid's gaps differ from the reservation recorded on the block"
  }
}

# A shape breaks the rule when a reserved track centre lies strictly within
# half a wire plus one spacing of it, so a wire on the neighbouring track
# just passes.
proc on_reserved_track {origin x1 x2} {
  set first [expr {int(floor(double($x1 - $::reach - $origin - $::offset) / $::pitch))}]
  set track [expr {$origin + $::offset + $first * $::pitch}]
  while {$track <= $x1 - $::reach} {
    incr track $::pitch
  }
  expr {$track < $x2 + $::reach}
}

proc is_reservation {box} {
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  expr {[$box xMax] - [$box xMin] <= 2 * $::half_width
        && ($centre - [$::die xMin] - $::offset) % $::pitch == 0}
}

puts "Rule 3: no block shape on a reserved M7 track or within its spacing"
set origin [$die xMin]
set m7_shapes 0
foreach net [$block getNets] {
  set rects [special_rects $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} { lappend rects {*}[wire_rects $wire] }
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {$layer ne "M7"} continue
    incr m7_shapes
    if {[on_reserved_track $origin $x1 $x2]} {
      miss m7_block "[$net getName] at x [microns $x1] to [microns $x2], y [microns $y1]"
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      incr m7_shapes
      if {[on_reserved_track $origin [$box xMin] [$box xMax]]} {
        miss m7_block "pin [$bterm getName] at x [microns [$box xMin]] to [microns [$box xMax]]"
      }
    }
  }
}

set reservations 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$obstruction getInstance] eq "NULL" && [is_reservation $box]} {
    incr reservations
    continue
  }
  incr m7_shapes
  if {[on_reserved_track $origin [$box xMin] [$box xMax]]} {
    miss m7_block "obstruction at x [microns [$box xMin]] to [microns [$box xMax]]"
  }
}

# Cell and macro geometry on M7, placed by each instance's transform.
set m7_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $m7_masters $name]} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m7} { lappend boxes [$box getBox] }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m7} { lappend boxes [$box getBox] }
        }
      }
    }
    dict set m7_masters $name $boxes
  }
  foreach rect [dict get $m7_masters $name] {
    set placed [odb::Rect]
    $placed init [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    [$inst getTransform] apply $placed
    incr m7_shapes
    if {[on_reserved_track $origin [$placed xMin] [$placed xMax]]} {
      miss m7_block "[$inst getName] ($name) at x [microns [$placed xMin]] to [microns [$placed xMax]]"
    }
  }
}
puts "  $m7_shapes M7 shapes checked, $reservations reservation obstructions"

# ------------------------------------------------------------------------------
# Rule 3 on the abstract LEF
# ------------------------------------------------------------------------------

puts "Rule 3 on $abstract"
read_lef $abstract
set lef_shapes 0
set lef_master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster [$block getName]]
  if {$found ne "NULL"} { set lef_master $found }
}
if {$lef_master eq ""} {
  miss m7_lef "$abstract has no macro named [$block getName]"
} else {
  set boxes [$lef_master getObstructions]
  foreach mterm [$lef_master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $m7} continue
    incr lef_shapes
    if {[on_reserved_track 0 [$box xMin] [$box xMax]]} {
      miss m7_lef "shape at x [microns [$box xMin]] to [microns [$box xMax]]"
    }
  }
}
puts "  $lef_shapes M7 shapes checked"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts ""
puts "Rule report, $layout and $abstract"
puts [format "%-34s %8s" rule misses]
puts [format "%-34s %8d" "clock trunk off M5-M6"      [dict get $misses trunk]]
puts [format "%-34s %8d" "pin-dense cell without padding" [dict get $misses padding]]
puts [format "%-34s %8d" "block shape on reserved M7"  [dict get $misses m7_block]]
puts [format "%-34s %8d" "LEF shape on reserved M7"    [dict get $misses m7_lef]]

set total [tcl::mathop::+ {*}[dict values $misses]]
if {$total} {
  puts "rule_report.tcl: $total misses"
  exit 1
}
puts "rule_report.tcl: clean"
exit 0
