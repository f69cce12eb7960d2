# Timing ECO on the routed top, round one: slew, capacitance and hold repair
# against extracted parasitics, then a new detailed route of every signal
# wire. Round two is cluster_eco_slew.tcl.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLUSTER_ECO_SOURCE)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(CLUSTER_FLOW)/layer_rc.tcl

# The flow mode holds the functional setup and the shift hold checks
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The kit has one set of RC rules, so one extraction is read into both
# corners.
proc extracted_slack {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_$label.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "cluster_eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
extracted_slack before

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup_margin 0 -hold_margin 10 -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose
source $::env(CLUSTER_FLOW)/route_rules.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
source $::env(CLUSTER_FLOW)/bus_layers_release.tcl

# Every signal wire but the fixed abutment jumpers is routed again on the new
# guides, as in the engine's ECO.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] eq "FIXED"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
# The slew round (cluster_eco_slew.tcl) starts from this database and its
# extraction, in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/6_1_eco1.odb
extracted_slack round1
