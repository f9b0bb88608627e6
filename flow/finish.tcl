# ==============================================================================
# finish.tcl  Fill, hand-off views, GDS and extraction
# ==============================================================================

source flow/common.tcl

# The trunk stage's database is the declared input of this stage
set source build/pnr/6_trunks.odb
puts "finish.tcl: from $source"
read_db $source

set block  [ord::get_db_block]
set design [$block getName]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, and after routing. Their only metal is the M1 rails,
# while decap cells placed now could break spacing to the wires.
set flavors {}
foreach library [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_([A-Z]+)_} [$library getName] -> flavor]} { lappend flavors $flavor }
}
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file build/pnr/reports/antennas.rpt

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db build/pnr/final.odb
write_def build/pnr/final.def

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/pnr/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The .lyt names its LEFs by absolute path. With paths relative to some other
# folder KLayout drops every via of the DEF with only a warning.
set lefs [list [file normalize $platform_dir/lef/asap7_tech_1x_201209.lef]]
foreach library [[ord::get_db] getLibs] {
  set lef $platform_dir/lef/[$library getName].lef
  if {[file exists $lef]} { lappend lefs [file normalize $lef] }
}
set gds_files {}
foreach flavor $flavors {
  lappend gds_files [file normalize $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds]
}

exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template       $platform_dir/KLayout/asap7.lyt \
  --output         build/pnr/klayout.lyt \
  --lef-files      {*}$lefs \
  --reference-dir  [file normalize build/pnr] >@ stdout 2>@ stderr

# The kit ships no layout for the fake SRAMs, so they stay empty cells.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=[file normalize build/pnr/final.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=[file normalize build/pnr/final.gds] \
  -rd tech_file=[file normalize build/pnr/klayout.lyt] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit has one set of RC rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/pnr/final_slow.spef
file copy -force build/pnr/final_slow.spef build/pnr/final_typical.spef
file copy -force build/pnr/final_slow.spef build/pnr/final_fast.spef
