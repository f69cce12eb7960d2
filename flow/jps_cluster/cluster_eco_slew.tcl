# Timing ECO on the routed top, round two: slew and capacitance only
#
# Round one (cluster_eco.tcl) routes every signal wire again, which moves the
# long nets. In the clean-checkout run of 7944c44 its repair had met the
# slew limit on the parasitics before that route, and after it the inverters
# that drive bc_in_data[632] and bc_in_data[106] into row 0 reached 342.8 ps
# against 320 ps at SS (the flow's extraction and sign-off's agreed). This
# round repairs slew and capacitance on round one's extraction, and routes
# again only the nets of cells that the repair added, resized or moved, so
# that no other long net moves.

set ::eco_slew_script [file normalize [info script]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_eco1.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(CLUSTER_FLOW)/layer_rc.tcl

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) flow
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc read_extraction {spef} {
  if {![file exists $spef]} {
    utl::error FLW 971 "cluster_eco_slew: no extraction $spef"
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
  puts "cluster_eco $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  utl::info FLW 972 "cluster_eco $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

read_extraction $::env(RESULTS_DIR)/6_eco_round1.spef
utl::info FLW 973 "cluster_eco_slew: round one left [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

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
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
check_placement -verbose
source $::env(CLUSTER_FLOW)/route_rules.tcl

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
# of this round (DRT-1231, on nets the round had not touched): their nets lose
# their wires as well (make rule of the top's ECO).
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set pins_in [open $::env(ECO_ACCESS_PINS)]
  foreach pin_name [split [read $pins_in] "\n"] {
    set pin_name [string trim $pin_name]
    if {$pin_name eq ""} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 976 "cluster_eco_slew: no pin $pin_name in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 977 "cluster_eco_slew: pin $pin_name has no signal net"
    }
    utl::info FLW 978 "cluster_eco_slew: net [$net getName] of $pin_name, which had no access point, is routed again"
    dict set touched [$net getName] $net
  }
  close $pins_in
}

set rerouted 0
dict for {name net} $touched {
  if {[$net getWireType] eq "FIXED"} {
    utl::error FLW 974 "cluster_eco_slew: the repair changed the fixed abutment jumper $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 975 "cluster_eco_slew: [llength $changed_cells] cells added, resized or moved; $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_slew_congestion.rpt
source $::env(CLUSTER_FLOW)/bus_layers_release.tcl

# The router can stop this round with DRT-1231, a pin without an access
# point, on a net that the round did not touch (seen in the clean-checkout
# run of 7674f46: the SE pin of a merge-station flop 30 um from every changed
# cell). The round then runs again in a new session of this script, from
# round one's database, with those pins' nets routed again as well; at most
# three attempts, and any other router error stops the round.
if {$rerouted} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_slew_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  set attempt 1
  if {[info exists ::env(ECO_SLEW_ATTEMPT)]} {
    set attempt $::env(ECO_SLEW_ATTEMPT)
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
      utl::error FLW 979 "cluster_eco_slew: detailed_route failed in attempt $attempt: $route_error"
    }
    if {$attempt >= 3} {
      utl::error FLW 980 "cluster_eco_slew: attempt $attempt stopped on DRT-1231 at [join $no_access {, }]; no attempt left"
    }
    set pins_file $::env(RESULTS_DIR)/6_eco_slew_access_pins.txt
    set pins_out [open $pins_file [expr {$attempt == 1 ? "w" : "a"}]]
    puts $pins_out [join $no_access "\n"]
    close $pins_out
    utl::info FLW 981 "cluster_eco_slew: attempt $attempt stopped on DRT-1231 at [join $no_access {, }]; attempt [expr {$attempt + 1}] starts"
    set ::env(ECO_ACCESS_PINS) $pins_file
    set ::env(ECO_SLEW_ATTEMPT) [expr {$attempt + 1}]
    # The flow's own command line (OPENROAD_CMD) and this script
    if {[catch {exec $::env(OPENROAD_EXE) -exit {*}$::env(OPENROAD_ARGS) -no_splash $::eco_slew_script >@ stdout 2>@ stderr} child_error]} {
      utl::error FLW 982 "cluster_eco_slew: attempt [expr {$attempt + 1}] failed: $child_error"
    }
    utl::info FLW 983 "cluster_eco_slew: attempt [expr {$attempt + 1}] finished the round"
    exit 0
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extracted_slack after
