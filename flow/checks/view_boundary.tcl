# Boundary groups of the top timed with the engines as their views, one corner and mode per session (sta)

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view_boundary: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    puts "view_boundary: FAIL, no file $path"
    exit 1
  }
  return $path
}

set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
set out_dir [setting FLAT_OUT]
set top_v [input_file [setting FLAT_TOP_V]]
set parasitics [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1" ? "none" : "spef"}]
if {$parasitics eq "spef"} {
  set top_spef [input_file [setting FLAT_TOP_SPEF]]
}
set sdc [input_file [setting FLAT_SDC]]
set view_lib [input_file [setting FLAT_VIEWS_DIR]/jps_engine_$corner.lib]
file mkdir $out_dir
set tag ${corner}_$mode

# Port reference of the top's own run
source [file join [file dirname [info script]] port_reference.tcl]
if {[catch {port_reference [setting FLAT_PORT_REFERENCE_DIR] $mode $corner} ::port_reference]} {
  puts "view_boundary: FAIL, $::port_reference"
  exit 1
}

# Libraries, the same cell files as the flat session and the engine's view
suppress_msg 1212
source [file join [file dirname [info script]] corner_libs.tcl]
if {[catch {corner_libs $corner} cell_libs]} {
  puts "view_boundary: FAIL, $cell_libs"
  exit 1
}
foreach lib $cell_libs {
  read_liberty $lib
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [input_file $lib_dir/fakeram7_128x64.lib]
read_liberty [input_file $lib_dir/fakeregfile_128x64.lib]
read_liberty $view_lib

# The top alone
read_verilog $top_v
link_design jps_cluster

set engine_cells [get_cells -filter "ref_name == jps_engine" *]
if {[llength $engine_cells] == 0} {
  puts "view_boundary: FAIL, no jps_engine instance in $top_v"
  exit 1
}
foreach engine $engine_cells {
  if {[get_property $engine is_hierarchical]} {
    puts "view_boundary: FAIL, [get_full_name $engine] is linked as a netlist, not as the view"
    exit 1
  }
}

# Parasitics of the top
if {$parasitics eq "spef"} {
  set spef_log $out_dir/$tag.views.spef_log
  log_begin $spef_log
  read_spef $top_spef
  log_end
  set log_file [open $spef_log]
  set warnings [regexp -all -line {^(Warning|Error)} [read $log_file]]
  close $log_file
  if {$warnings} {
    puts "view_boundary: FAIL, $warnings warnings while reading parasitics, see $spef_log"
    exit 1
  }
}

# Constraints, as the top's own sign-off reads them
dict for {clock pin} $::port_reference {
  if {[llength [get_pins -quiet $pin]] != 1} {
    puts "view_boundary: FAIL, reference pin $pin of $clock is not in the linked design"
    exit 1
  }
}
set ::clock_tree_built 1
read_sdc $sdc

# Parasitic annotation
# Drivers of unloaded nets (clock-tree dummy loads, engine outputs that the
# top leaves open) are listed too and have no timing to lose. Any other
# listed driver and any partially annotated one fails.
set unannotated "none read"
set partial "none read"
if {$parasitics eq "spef"} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "view_boundary: FAIL, no count in the parasitic annotation report"
    exit 1
  }
  set unannotated 0
  set unloaded 0
  set section [lindex [split [string map [list "Found $listed unannotated drivers." "\x01" "Found $partial partially" "\x01"] \
    $annotation] "\x01"] 1]
  foreach line [split $section "\n"] {
    set name [string map {"\\" ""} [string trim $line]]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
      puts "view_boundary: FAIL, unannotated driver $name is not a pin of the linked design"
      exit 1
    }
    set loaded 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_top_level_port] || ([$other is_leaf] && [$other is_load])} {
        set loaded 1
      }
    }
    $connected finish
    if {$loaded} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
  puts "view_boundary: $unannotated loaded drivers without parasitics ($listed listed, $unloaded unloaded),\
    $partial partially annotated"
  if {$unloaded + $unannotated != $listed || $unannotated || $partial} {
    puts "view_boundary: FAIL, parasitics missing or unparsed, see the annotation report"
    exit 1
  }
}

# Boundary pins and registers
# A view is a register cell of its own, and its clock pin is an input.
# Paths into an engine end at the view's data pins, where its setup and hold
# arcs stand for the engine's first registers.
set top_registers {}
foreach register [all_registers -cells] {
  if {[get_property $register ref_name] ne "jps_engine"} {
    lappend top_registers $register
  }
}
set engine_inputs {}
set engine_outputs {}
foreach engine $engine_cells {
  foreach pin [get_pins -of_objects $engine] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![get_property $pin is_clock]} {
      lappend engine_inputs $pin
    } elseif {$direction eq "output"} {
      lappend engine_outputs $pin
    }
  }
}
puts "view_boundary: [llength $engine_cells] engine views, [llength $top_registers] top registers,\
  [llength $engine_inputs] engine data inputs, [llength $engine_outputs] engine outputs"

# Slack
proc worst {path_delay args} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return [list none -]
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end endpoint]]]
}

set groups [dict create]
foreach path_delay {max min} {
  set kind [dict get {max setup min hold} $path_delay]
  dict set groups engine_to_engine_$kind [worst $path_delay -from $engine_cells -to $engine_inputs]
  dict set groups engine_to_top_$kind [worst $path_delay -through $engine_outputs -to $top_registers]
  dict set groups top_to_engine_$kind [worst $path_delay -from $top_registers -to $engine_inputs]
}

# Edges at the engine bus inputs, at the view pins
# This is the edge that the top's own sign-off sees, at the pin and without
# the engine's wire behind it, for comparison with the flat session's.
set edges [open $out_dir/edges_$tag.views.txt w]
puts $edges [format "%-20s %-22s %9s" engine pin edge]
set edge_count 0
foreach engine $engine_cells {
  set owner [get_full_name $engine]
  foreach pin [get_pins -of_objects $engine] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![regexp {^(bc|res)_in_} $port] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $edges [format "%-20s %-22s %9s" $owner $port const]
      incr edge_count
      continue
    }
    set edge ""
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {![string is double -strict $slew] || abs($slew) > 1e9} {
        puts "view_boundary: FAIL, no $property at $owner/$port"
        exit 1
      }
      if {$edge eq "" || $slew > $edge} {
        set edge $slew
      }
    }
    puts $edges [format "%-20s %-22s %9.1f" $owner $port $edge]
    incr edge_count
  }
}
close $edges

# Results
set results [open $out_dir/$tag.views.result w]
puts $results "corner $corner"
puts $results "mode $mode"
puts $results "view_lib $view_lib"
puts $results "parasitics $parasitics"
puts $results "engines [llength $engine_cells]"
puts $results "unannotated $unannotated"
puts $results "partially_annotated $partial"
puts $results "input_edges $edge_count"
dict for {name entry} $groups {
  puts $results "group_$name [lindex $entry 0]"
  puts $results "endpoint_$name [lindex $entry 1]"
}
close $results

# Reports
set report $out_dir/${tag}_views.rpt
file delete $report
foreach path_delay {max min} {
  report_checks -path_delay $path_delay -from $top_registers -to $engine_inputs -format full_clock_expanded \
    -digits 1 >> $report
  report_checks -path_delay $path_delay -from $engine_cells -to $engine_inputs -format full_clock_expanded \
    -digits 1 >> $report
  report_checks -path_delay $path_delay -through $engine_outputs -to $top_registers -format full_clock_expanded \
    -digits 1 >> $report
}
puts "view_boundary: wrote $out_dir/$tag.views.result"
