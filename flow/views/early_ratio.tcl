# Early against late arrival at the engine's outputs, at one corner
#
# The engine views hold one clock-to-output arc per edge, from the late
# paths, and the top gives the view cells an early derate (constraints of the
# top, engine views). Flat timing instead derates every cell and net of the
# engine by the top's early derate. The views are no more optimistic than flat
# timing for hold while, at every output and edge,
#   view_derate * late <= early * flat_derate
# with late and early the arrivals from the clk pin without derates.
# This script reports, per corner, the smallest early/late ratio over all
# outputs and the derate it asks of the views, and fails when the views'
# derate is above it.
#
# Both derates are read from the top's constraints (CLUSTER_SDC): the global
# early cell derate, and the early cell derate of $engine_views.
#
# Environment: PROJECT_DIR, FLOW_HOME, CORNER (SS, TT or FF), ENGINE_ODB,
# ENGINE_SPEF, ENGINE_SDC, CLUSTER_SDC

foreach name {PROJECT_DIR FLOW_HOME CORNER ENGINE_ODB ENGINE_SPEF ENGINE_SDC CLUSTER_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "early_ratio: FAIL, $name is not set"
    exit 1
  }
}
foreach name {ENGINE_ODB ENGINE_SPEF ENGINE_SDC CLUSTER_SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "early_ratio: FAIL, no file $::env($name)"
    exit 1
  }
}
set sdc_in [open $::env(CLUSTER_SDC)]
set cluster_sdc [read $sdc_in]
close $sdc_in
set view_derates [regexp -all -inline -line {^\s*set_timing_derate -early ([0-9.]+) -cell_delay \$engine_views\s*$} $cluster_sdc]
set flat_derates [regexp -all -inline -line {^\s*set_timing_derate -early ([0-9.]+) -cell_delay\s*$} $cluster_sdc]
if {[llength $view_derates] != 2 || [llength $flat_derates] != 2} {
  puts "early_ratio: FAIL, the top's constraints hold [expr {[llength $view_derates] / 2}] early derates of the engine views and [expr {[llength $flat_derates] / 2}] global early cell derates, one each expected"
  exit 1
}
set view_derate [lindex $view_derates 1]
set flat_derate [lindex $flat_derates 1]
set corner $::env(CORNER)
source $::env(PROJECT_DIR)/flow/checks/corner_libs.tcl
if {[catch {corner_libs $corner} cell_libs]} {
  puts "early_ratio: FAIL, $cell_libs"
  exit 1
}
suppress_message STA 1212
foreach lib $cell_libs {
  read_liberty $lib
}
foreach sram {fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
}
read_db $::env(ENGINE_ODB)

# The engine's constraints as the views are written: without the driving
# cell, which write_timing_model would count into every arc, with the tree
# built and no source latency
set sdc_in [open $::env(ENGINE_SDC)]
set kept {}
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    lappend kept $line
  }
}
close $sdc_in
set sdc_tmp [file join [pwd] early_ratio_$corner.sdc]
set out [open $sdc_tmp w]
puts $out [join $kept "\n"]
close $out
set ::clock_tree_built 1
read_sdc $sdc_tmp
read_spef $::env(ENGINE_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# No derates: both arrivals are the cells' and nets' own delays
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach sram {fakeregfile_128x64 fakeram7_128x64} {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$sram]
}

# Arrival at an output by the worst path of one edge: for a fixed output
# delay the latest arrival sets the setup slack and the earliest the hold slack
# The launching cell of each path is kept: the SRAMs take another derate in
# flat timing, so a path launched by one is reported.
set ::sram_launched {}
proc port_arrival {port edge side} {
  set ends [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  if {[get_property $start is_port] == 0} {
    set master [get_property [get_cells -of_objects $start] ref_name]
    if {[string match fake* $master]} {
      lappend ::sram_launched "[get_full_name $port] ($side $edge)"
    }
  }
  return [get_property [lindex [get_property $end points] end] arrival]
}

set worst_ratio 2.0
set worst_port ""
set worst_edge ""
set worst_pair {}
set counted 0
set unclocked {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set late [port_arrival $port $edge max]
    set early [port_arrival $port $edge min]
    # A constant output, or one without a path from the clock, has no arc
    if {$late eq "" || $early eq ""} {
      lappend unclocked "$name ($edge)"
      continue
    }
    if {![string is double -strict $late] || ![string is double -strict $early] || $late <= 0} {
      puts "early_ratio: FAIL, $corner: unreadable arrival at $name ($edge): early '$early', late '$late'"
      exit 1
    }
    incr counted
    set ratio [expr {$early / $late}]
    if {$ratio < $worst_ratio} {
      set worst_ratio $ratio
      set worst_port $name
      set worst_edge $edge
      set worst_pair [list $early $late]
    }
  }
}
puts "early_ratio: $corner: [llength $unclocked] output edges without a timed path: [join $unclocked {, }]"
puts "early_ratio: $corner: [llength $::sram_launched] output arrivals launched by an SRAM: [join $::sram_launched {, }]"
if {$counted == 0} {
  puts "early_ratio: FAIL, $corner: no output with an arrival"
  exit 1
}
set need [expr {$worst_ratio * $flat_derate}]
puts [format "early_ratio: %s: %d output edges timed; smallest early/late %.4f at %s (%s, early %.1f, late %.1f); views' early derate may be at most %.4f, is %s" \
  $corner $counted $worst_ratio $worst_port $worst_edge {*}$worst_pair $need $view_derate]
if {$view_derate > $need} {
  puts "early_ratio: FAIL, $corner"
  exit 1
}
puts "early_ratio: PASS, $corner"
