# ==============================================================================
# cts.tcl  Clock tree, post-tree repair and legalization
# ==============================================================================

set stage_input build/pnr/3_place.odb
set corners     {slow fast}
source flow/stage_setup.tcl
read_sdc constraints/flow.sdc

# The tree's clock edges are held to 60 ps at the slow corner, which keeps
# them well inside sign-off's limit at the typical one.
set_max_transition 60 -clock_path [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

proc first_cell {names} {
  foreach name $names {
    if {[llength [get_lib_cells -quiet */$name]] && [[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  error "cts.tcl: none of $names is in both the Liberty and the database"
}

# SLVT tree buffers took 48 ps off the mean insertion delay of the LVT tree
# (390 to 342 ps at the slow corner). They are a few hundred cells against
# the 28% SLVT budget.
set tree_buffer [first_cell {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}]
set sink_buffer [first_cell {BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R}]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts every macro on one macro tree, clocked well ahead of
# the registers. The macros' clock pins come off before the tree and go onto
# the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
    if {![get_property $lib_pin is_clock]} continue
    set iterm [$inst findITerm [get_name $lib_pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts.tcl: [llength $macro_clock_pins] macro clock pins held off the tree"

# ------------------------------------------------------------------------------
# Clock gates at their registers
# ------------------------------------------------------------------------------

# A gate that serves registers across a strip (the ingress hold register
# spans 70 um) gets one copy per cluster of at most 24 registers within
# 20 um, so that no gated leaf net is long. Each gate then drives its
# cluster without a buffer below it, which takes two buffer levels (about
# 40 ps) off every gated register. The copies are legalized with the tree
# buffers after the tree.
source flow/trees.tcl
clone_clock_gates 24 [expr {20 * $dbu}]
# The gates are SLVT and the free registers' buffers stay RVT. With RVT
# gates the gated registers came about 30 ps after the free ones, since an
# RVT ICGx3 into 16 registers takes 55 to 60 ps at SS and the free
# registers' RVT buffer 30 to 48; an SLVT gate takes 14 to 39 ps. With
# both SLVT, the two kinds moved together and the skew stayed.
size_clock_gates {{ICGx1_ASAP7_75t_SL 4.0} {ICGx2_ASAP7_75t_SL 8.0} {ICGx3_ASAP7_75t_SL 12.0} {ICGx4_ASAP7_75t_SL 16.0} {ICGx5_ASAP7_75t_SL 20.0}}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

repair_clock_inverters

# The root nets get no non-default rule, because repair_timing after the
# tree has stopped on them with ODB-0445. Only the two root nets are built,
# so the gated nets keep their gate as their one driver, and the free
# registers then get a buffer of their own to stand level with them.
#
# One tree takes the gates and the free registers alike. By default the
# builder puts every clock gate on a separate "macro" tree, clustered by 4
# within 168 um, and forks the register tree off its root: in run R7 its
# leaf nets ran up to 88 um, and a global route put the registers at 294
# to 469 ps at SS. -no_insertion_delay keeps one tree. The fanout limit
# of 8 is the H-tree's stop criterion, and it also caps the sink clusters
# at 8 (the -sink_clustering_size of 20 no longer binds): the tree then
# has one level more, and no level-two net spans 120 um with 14 loads.
# With both, the same global route put the registers at 303 to 384 ps,
# and with the SLVT gates sized above at 292 to 368 ps (clock_report.tcl
# with CLOCK_STAGE=4_1_tree CLOCK_GLOBAL_ROUTE=1, the record of run R8).
set_max_fanout 8 [current_design]
clock_tree_synthesis \
  -root_buf                     $tree_buffer \
  -buf_list                     [list $tree_buffer $sink_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr                    none \
  -clk_nets                     [list core_clk pma_clk] \
  -no_insertion_delay \
  -repair_clock_nets

buffer_free_registers {{BUFx2_ASAP7_75t_R 6.0} {BUFx3_ASAP7_75t_R 9.0} {BUFx4f_ASAP7_75t_R 16.0} {BUFx6f_ASAP7_75t_R 24.0}}

# ------------------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------------------

# The port's BUFx2 driving cell reaches the tree's first buffers through a
# long wire (57 ps, 131 ps slew). A strong buffer at the pin in front of them
# took 33 ps off every sink and left the skew as it was.
set port_buffer [first_cell {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R}]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} continue
    set port [get_full_name $source]
    set box [$bterm getBBox]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer \
      -buffer_cell $port_buffer \
      -load_pins   $loads \
      -location    [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu + 1.0}]] \
      -buffer_name ${port}_port_buffer \
      -net_name    ${port}_port_net
    foreach iterm [[$bterm getNet] getITerms] {
      [[[$iterm getInst] getFirstOutput] getNet] setSigType CLOCK
    }
  }
}

# ------------------------------------------------------------------------------
# Latency trim
# ------------------------------------------------------------------------------

# The builder's latency balancing put the free registers' branch 40 ps
# behind the gated ones. Each of its delay buffers is taken out while the
# registers below it arrive later than the rest by more than half its delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc is_register_clock {iterm} {
  set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  set lib_pin [lindex [get_lib_pins -quiet */$pin] 0]
  expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}
}

proc arrival_of {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {[get_property $pin arrival_max_rise] * 1.0}
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register_clock $iterm]} {
      lappend found $iterm
      continue
    }
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend found {*}[registers_below [$out getNet]]
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [arrival_of $iterm]}] }
  expr {$sum / max(1, [llength $iterms])}
}

set clock_root [[$block findBTerm core_clk] getNet]
set removed 1
while {$removed} {
  set removed 0
  set all [registers_below $clock_root]
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set below [registers_below [[$inst getFirstOutput] getNet]]
    if {![llength $below] || [lindex $below 0] ni $all} continue
    set rest [lmap iterm $all {expr {$iterm in $below ? [continue] : $iterm}}]
    set input [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set late [expr {[mean_arrival $below] - [mean_arrival $rest]}]
    if {$late > $delay / 2} {
      puts [format "cts.tcl: %s removed, %d registers below it %.1f ps late, its delay %.1f ps" \
        [$inst getName] [llength $below] $late $delay]
      remove_buffers [$inst getName]
      estimate_parasitics -placement
      set removed 1
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------

# Each macro gets one strong buffer at its clock pins, fed from the free
# branch net whose arrival, plus the wire to the macro and the buffer,
# comes nearest the registers' mean arrival. The wire is counted at 0.45 ps
# a micron and the buffer at 25 ps, the figures that a first trial measured
# against its prediction. A tap more than 40 um away costs 1 ps a micron
# beyond that, and a net already feeding a macro 10 ps, so that the clock
# wires stay short and no net collects them all.
set target [mean_arrival [registers_below $clock_root]]
set macro_buffer [first_cell {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L}]
set wire_ps_per_um 0.45
set buffer_ps      25.0
set reach_um       40.0
set shared_ps      10.0

# Nets of the free branches below a net, through buffers only
proc free_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![is_repeater $inst]} continue
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    lappend nets $out {*}[free_nets [$out getNet]]
  }
  return $nets
}

set taps {}
foreach out [free_nets $clock_root] {
  lassign [$out getAvgXY] ok x y
  lappend taps [list [$out getNet] [arrival_of $out] $x $y]
}

set macros [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend macros [[$iterm getInst] getName] $iterm
}

set hung [dict create]
set index 0
dict for {name iterms} $macros {
  set macro [[lindex $iterms 0] getInst]
  lassign [[lindex $iterms 0] getAvgXY] ok pin_x pin_y
  set best ""
  set best_error inf
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set shared [expr {[dict exists $hung [$net getName]] ? [dict get $hung [$net getName]] : 0}]
    set predicted [expr {$arrival + $distance * $wire_ps_per_um + $buffer_ps + $shared * $shared_ps}]
    set error [expr {abs($predicted - $target) + max(0.0, $distance - $reach_um)}]
    if {$error < $best_error} {
      set best [list $net $predicted $distance]
      set best_error $error
    }
  }
  lassign $best net predicted distance
  foreach iterm $iterms { $iterm connect $net }
  dict incr hung [$net getName]
  dict set predictions $name [list $predicted [$net getName] $distance $pin_x $pin_y]
}

# The buffers go in once every macro is connected, since insert_buffer
# refuses a net that was changed after the last parasitics estimate.
estimate_parasitics -placement
set index 0
dict for {name iterms} $macros {
  lassign [dict get $predictions $name] predicted net distance pin_x pin_y
  set pins [lmap iterm $iterms {get_pins $name/[[$iterm getMTerm] getName]}]
  incr index
  insert_buffer \
    -buffer_cell $macro_buffer \
    -load_pins   $pins \
    -location    [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name macro_clock_buffer_$index \
    -net_name    macro_clock_net_$index
  [[lindex $iterms 0] getNet] setSigType CLOCK
}

estimate_parasitics -placement
puts [format "cts.tcl: register mean arrival %.1f ps" $target]
dict for {name iterms} $macros {
  lassign [dict get $predictions $name] predicted net distance
  puts [format "cts.tcl: %-48s from %-36s %5.1f um, predicted %.1f ps, estimated %.1f ps" \
    $name $net $distance $predicted [arrival_of [lindex $iterms 0]]]
}

# The repair runs in a fresh session on the saved tree. Read again in this
# session, the SDC crashed the timer (Signal 11 in delaysInvalidFromFanin) at
# its set_load on the supply ports.
write_db build/pnr/4_1_tree.odb
