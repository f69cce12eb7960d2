# Timing ECO on the routed engine: setup and hold repair against extracted
# parasitics, then an incremental route of the touched nets

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENGINE_ECO_SOURCE)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The flow mode holds the functional setup and the shift hold checks
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The kit has one set of RC rules, so one extraction is read into both
# corners. Extracted once, it would annotate only one of them.
proc extracted_slack {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_$label.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "engine_eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
extracted_slack before

remove_fillers
global_route -start_incremental
repair_timing -setup_margin 5 -hold_margin 10 -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Every signal wire is routed again on the new guides. Rerouting only the
# touched nets left the router with guides for every net over the old
# wires, and it reported hundreds of thousands of markers.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# The router's checker over the whole block; nets that it marks are routed
# again (route_drc_repair.tcl).
source [file dirname [file normalize [info script]]]/route_drc_repair.tcl
route_drc_repair 6_eco 3

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extracted_slack after
