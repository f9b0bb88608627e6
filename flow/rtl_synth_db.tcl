# ==============================================================================
# rtl_synth_db.tcl  Database of a synthesized netlist alone
# ==============================================================================

# For the stand-in of the sign-off rtl check (make rtl_synth), which reads a
# netlist through a database. RTL_SYNTH_NETLIST names the netlist and
# RTL_SYNTH_DB the database to write.
source flow/common.tcl
read_verilog $::env(RTL_SYNTH_NETLIST)
link_design $design_name
write_db $::env(RTL_SYNTH_DB)
