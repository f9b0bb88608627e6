# Generated for run R16's record: where the rule report's clock-trunk misses lie
# against the pins of their nets. Run as: openroad -exit -no_init -threads 4 runs/closure-r16/trunk-distance.tcl
# from the repository root, with build/pnr/final.odb in place. It reuses the rule
# report's own procedures and its test for a miss (flow/rule_report.tcl, Rule 1).
source flow/common.tcl
read_db build/pnr/final.odb
source flow/rules.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
# reuse rule_report's procs by sourcing its proc definitions
set src [open flow/rule_report.tcl]; set text [read $src]; close $src
set start [string first "set path_iterator" $text]
set stop  [string first "set trunk_layers" $text]
set misses [dict create trunk 0 padding 0 m7_block 0 m7_lef 0]
proc miss {rule text} {}
eval [string range $text $start [expr {$stop-1}]]
set routing_layers {}
foreach layer [$tech getLayers] { if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] } }
set hist [dict create]
set bylayer [dict create]
set lens [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0; set leaf 0; set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    incr loads
    if {[is_leaf_load $iterm]} { set leaf 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$bterm getIoType] eq "OUTPUT"} { set leaf 1 }
  }
  if {$leaf || $loads == 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach rect [wire_rects $wire] {
    lassign $rect layer x1 y1 x2 y2
    if {$layer ni $routing_layers || $layer in {M5 M6}} continue
    if {$layer in {M7 M8 M9} || ![near_pin $x1 $y1 $x2 $y2 $pins]} {
      set best 1e9
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        set dx [expr {max(0, max($px1 - $x2, $x1 - $px2))}]
        set dy [expr {max(0, max($py1 - $y2, $y1 - $py2))}]
        set d [expr {max($dx,$dy) / double($dbu)}]
        if {$d < $best} { set best $d }
      }
      # farthest extent beyond the pin window
      set bin [expr {$best < 0.0001 ? "overlaps pin" : $best < 0.2 ? "<0.2um" : $best < 0.5 ? "0.2-0.5um" : $best < 1.0 ? "0.5-1um" : ">=1um"}]
      dict incr hist $bin
      dict incr bylayer $layer
      set len [expr {max($x2-$x1,$y2-$y1)/double($dbu)}]
      set lb [expr {$len < 0.2 ? "<0.2" : $len < 0.5 ? "0.2-0.5" : $len < 2 ? "0.5-2" : ">=2"}]
      dict incr lens $lb
    }
  }
}
puts "distance to nearest pin of the net: $hist"
puts "layer: $bylayer"
puts "shape length um: $lens"
