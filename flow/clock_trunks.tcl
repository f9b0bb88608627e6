# ==============================================================================
# clock_trunks.tcl  Which clock nets are trunks, for the rule report and the
#                   trunk routing stage
# ==============================================================================

# A clock trunk is a clock net that clocks no register or macro directly:
# every load is an input of a clock buffer, inverter or gate, and no port
# takes it out. The global router's clock layer range (flow/rules.tcl) draws
# the same line. Needs the Liberty that flow/common.tcl reads.
proc is_leaf_load {iterm} {
  if {![info exists ::register_clock]} { set ::register_clock [dict create] }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::register_clock $key]} {
    set found 0
    foreach lib_pin [get_lib_pins -quiet */$key] {
      if {[get_property $lib_pin is_register_clock]} { set found 1 }
    }
    dict set ::register_clock $key $found
  }
  dict get $::register_clock $key
}

proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      incr loads
      if {[is_leaf_load $iterm]} { set leaf 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set leaf 1 }
    }
    if {$leaf || $loads == 0} continue
    lappend trunks $net
  }
  return $trunks
}
