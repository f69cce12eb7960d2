# Timing ECO on the routed engine, round two: setup and hold repair on round
# one's extraction, and only the nets that it changed are routed again
#
# Round one (engine_eco.tcl) repairs against the extraction of the routed
# database and then routes every signal wire again, which moves the long
# nets. On the engine of 42847af, whose input buffers sit at their pins, its
# repair left the feedthrough stations' inputs at +6.9 ps of hold before that
# route and at -0.7 ps after it (-3.1 ps at sign-off, res_in_data[4] at FF):
# the buffer at the pin drives the station's long input wire, and the route
# changed that wire. This round repairs on round one's extraction, so the
# long wires it sees are the ones that stay, and routes again only the nets
# of cells that it added, resized or moved.

set ::eco_round2_script [file normalize [info script]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_eco1.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
source $::env(ENGINE_SDC)
# Output edge budgets of the outputs that drive a neighbour through a jumper.
# On the engine of ef4f952 res_in_ready[0] reached the engine above with
# 90.0 ps at SS against its 80 ps (top sign-off of that run): its BUFx2
# drives 59 um of M3, whose capacitance rose from 5.7 to 9.8 fF once the
# input buffers sat at the north pins.
source $::env(PROJECT_DIR)/constraints/jps_engine_outputs.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc read_extraction {spef} {
  if {![file exists $spef]} {
    utl::error FLW 961 "engine_eco_round2: no extraction $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extracted_slack {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_$label.spef
  write_spef $spef
  read_extraction $spef
  puts "engine_eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

read_extraction $::env(RESULTS_DIR)/6_eco_round1.spef
puts "engine_eco round two starts from:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# What each cell is and where it stands, and which pins each net joins
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set block [ord::get_db_block]
remove_fillers
set cells_before [cell_states $block]
set pins_before [net_pins $block]

global_route -start_incremental
source $::env(PROJECT_DIR)/flow/scripts/jumper_outputs.tcl
jumper_output_buffers
repair_timing -setup_margin 5 -hold_margin 10 -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose

# Cells that are new, resized or moved; nets whose pins changed or that
# join such a cell lose their wires and are routed again.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
  }
}
set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set pins_after [net_pins $block]
dict for {name list} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
    dict set touched $name [$block findNet $name]
  }
}
# Pins that the router found without an access point in an earlier attempt
# of this round (DRT-1231, on nets the round had not touched): their nets
# lose their wires as well.
set ::eco2_access_nets [dict create]
if {[info exists ::env(ENGINE_ECO2_ACCESS_PINS)] && [file exists $::env(ENGINE_ECO2_ACCESS_PINS)]} {
  set pins_in [open $::env(ENGINE_ECO2_ACCESS_PINS)]
  foreach pin_name [split [read $pins_in] "\n"] {
    set pin_name [string trim $pin_name]
    if {$pin_name eq ""} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 962 "engine_eco_round2: no pin $pin_name in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 963 "engine_eco_round2: pin $pin_name has no signal net"
    }
    utl::info FLW 964 "engine_eco_round2: net [$net getName] of $pin_name, which had no access point, is routed again"
    dict set touched [$net getName] $net
    dict set ::eco2_access_nets [$net getName] $net
  }
  close $pins_in
}

set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 965 "engine_eco_round2: [llength $changed_cells] cells added, resized or moved; $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco2_congestion.rpt

# The router can stop with DRT-1231, a pin without an access point, on a net
# that the round did not touch. The round then runs again in a new session
# of this script, from round one's database, with those pins' nets routed
# again as well; at most three attempts, and any other router error stops
# the round.
if {$rerouted} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco2_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  set attempt 1
  if {[info exists ::env(ENGINE_ECO2_ATTEMPT)]} {
    set attempt $::env(ENGINE_ECO2_ATTEMPT)
  }
  utl::teeStringBegin
  set route_failed [catch {detailed_route {*}$route_args} route_error]
  set route_log [utl::teeStringEnd]
  if {$route_failed} {
    set no_access {}
    foreach {line pin_name} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (.*) does not have access point$} $route_log] {
      lappend no_access $pin_name
    }
    if {![llength $no_access]} {
      utl::error FLW 966 "engine_eco_round2: detailed_route failed in attempt $attempt: $route_error"
    }
    if {$attempt >= 3} {
      utl::error FLW 967 "engine_eco_round2: attempt $attempt stopped on DRT-1231 at [join $no_access {, }]; no attempt left"
    }
    set pins_file $::env(RESULTS_DIR)/6_eco2_access_pins.txt
    set pins_out [open $pins_file [expr {$attempt == 1 ? "w" : "a"}]]
    puts $pins_out [join $no_access "\n"]
    close $pins_out
    utl::info FLW 968 "engine_eco_round2: attempt $attempt stopped on DRT-1231 at [join $no_access {, }]; attempt [expr {$attempt + 1}] starts"
    set ::env(ENGINE_ECO2_ACCESS_PINS) $pins_file
    set ::env(ENGINE_ECO2_ATTEMPT) [expr {$attempt + 1}]
    # The flow's own command line (OPENROAD_CMD) and this script
    if {[catch {exec $::env(OPENROAD_EXE) -exit {*}$::env(OPENROAD_ARGS) -no_splash $::eco_round2_script >@ stdout 2>@ stderr} child_error]} {
      utl::error FLW 969 "engine_eco_round2: attempt [expr {$attempt + 1}] failed: $child_error"
    }
    utl::info FLW 970 "engine_eco_round2: attempt [expr {$attempt + 1}] finished the round"
    exit 0
  }
}

# The router's checker over the whole block; nets that it marks are routed
# again (route_drc_repair.tcl), with the two procedures that it calls: the
# nets of pins that stopped an earlier attempt go with every reroute, and a
# reroute that fails stops the round.
proc eco_access_nets {} {
  return $::eco2_access_nets
}
proc eco_route {report} {
  set route_args [list -output_drc $report -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  if {[catch {detailed_route {*}$route_args} route_error]} {
    utl::error FLW 960 "engine_eco_round2: detailed_route failed in a repair reroute: $route_error"
  }
}
source [file dirname $::eco_round2_script]/route_drc_repair.tcl
route_drc_repair 6_eco2 3

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extracted_slack after
