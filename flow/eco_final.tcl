# ==============================================================================
# eco_final.tcl  Last electrical repair on the ECO database, on its own parasitics
# ==============================================================================

# The ECO (eco.tcl) repairs on the routed input's parasitics and estimates
# the nets that it changes, then reroutes them and their neighbours. A net
# rerouted so can come out slower than its estimate: in run R6 one pin
# reached 0.3202 ns of slew at SS against the limit of 0.32. This stage
# extracts the ECO's database, repairs slew, capacitance and fanout with the
# margins of the ECO, and reroutes what it changed in the same way.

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

set snapshot [eco_snapshot]

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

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
