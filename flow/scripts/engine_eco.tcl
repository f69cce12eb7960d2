# Timing ECO on the routed engine, round one: setup and hold repair against
# extracted parasitics, then every signal wire routed again

set ::engine_eco_script [file normalize [info script]]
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

# Attempt number and the pins that stopped earlier attempts
set ::eco_attempt 1
if {[env_var_exists_and_non_empty ENGINE_ECO_ATTEMPT]} {
  set ::eco_attempt $::env(ENGINE_ECO_ATTEMPT)
}
set ::eco_access_pins {}
if {[env_var_exists_and_non_empty ENGINE_ECO_ACCESS_PINS]} {
  set pins_in [open $::env(ENGINE_ECO_ACCESS_PINS)]
  foreach pin_name [split [read $pins_in] "\n"] {
    set pin_name [string trim $pin_name]
    if {$pin_name ne ""} {
      lappend ::eco_access_pins $pin_name
    }
  }
  close $pins_in
}

# Nets of the pins that had no access point in an earlier attempt. Each
# route of this attempt takes them up again: the main route does so anyway,
# since it routes every signal net, and route_drc_repair adds them to its
# marked nets.
proc eco_access_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin_name $::eco_access_pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 991 "engine_eco: no pin $pin_name in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 992 "engine_eco: pin $pin_name has no signal net"
    }
    utl::info FLW 993 "engine_eco: net [$net getName] of $pin_name, which had no access point, is routed again"
    dict set nets [$net getName] $net
  }
  return $nets
}

# The router can stop with DRT-1231, a pin without an access point (the
# top's second ECO round met it on a net that the round had not touched).
# The ECO then runs again in a new session of this script, from the base
# database, with those pins' nets routed again, at most three attempts.
# Any other router error stops the ECO, and so does a pin that stops an
# attempt again although that attempt routed its net again: the flow repeats
# exactly at a fixed thread count, so a further attempt would repeat it.
proc eco_route {report} {
  set route_args [list -output_drc $report -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  utl::teeStringBegin
  set route_failed [catch {detailed_route {*}$route_args} route_error]
  set route_log [utl::teeStringEnd]
  if {!$route_failed} {
    return
  }

  set no_access {}
  foreach {line pin_name} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (.*) does not have access point$} $route_log] {
    lappend no_access $pin_name
  }
  set attempt $::eco_attempt
  if {![llength $no_access]} {
    utl::error FLW 994 "engine_eco: detailed_route failed in attempt $attempt: $route_error"
  }
  foreach pin_name $no_access {
    if {$pin_name in $::eco_access_pins} {
      utl::error FLW 995 "engine_eco: attempt $attempt stopped on DRT-1231 at $pin_name again, after routing its net again"
    }
  }
  if {$attempt >= 3} {
    utl::error FLW 996 "engine_eco: attempt $attempt stopped on DRT-1231 at [join $no_access {, }]; no attempt left"
  }

  set pins_file $::env(RESULTS_DIR)/6_eco_access_pins.txt
  set pins_out [open $pins_file w]
  puts $pins_out [join [concat $::eco_access_pins $no_access] "\n"]
  close $pins_out
  set next [expr {$attempt + 1}]
  utl::info FLW 997 "engine_eco: attempt $attempt stopped on DRT-1231 at [join $no_access {, }]; attempt $next starts"
  set ::env(ENGINE_ECO_ACCESS_PINS) $pins_file
  set ::env(ENGINE_ECO_ATTEMPT) $next
  # The flow's own command line (OPENROAD_CMD) and this script
  if {[catch {exec $::env(OPENROAD_EXE) -exit {*}$::env(OPENROAD_ARGS) -no_splash $::engine_eco_script >@ stdout 2>@ stderr} child_error]} {
    utl::error FLW 998 "engine_eco: attempt $next failed: $child_error"
  }
  utl::info FLW 999 "engine_eco: attempt $next finished the ECO"
  exit 0
}

# Every signal wire is routed again on the new guides. Rerouting only the
# touched nets left the router with guides for every net over the old
# wires, and it reported hundreds of thousands of markers.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

eco_access_nets
eco_route $::env(REPORTS_DIR)/6_eco_route_drc.rpt

# The router's checker over the whole block; nets that it marks are routed
# again (route_drc_repair.tcl).
source [file dirname [file normalize [info script]]]/route_drc_repair.tcl
route_drc_repair 6_eco 3

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
# Round two (engine_eco_round2.tcl) starts from this database and extraction.
orfs_write_db $::env(RESULTS_DIR)/6_1_eco1.odb
extracted_slack round1
