# Timing view of the engine for one corner, and its abstract
# make engine-views runs this once per corner, since with several corners in one
# session the fast view would get the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# write_timing_model counts the driving cell of the clock port into every arc,
# which would hide hold misses at the top, so the views are written from the
# constraints without set_driving_cell.
set views_dir $::env(ENGINE_VIEWS_DIR)
file mkdir $views_dir
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
foreach line [split $sdc_text "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    lappend kept $line
  }
}
set sdc_views $views_dir/jps_engine_views.sdc
set sdc_out [open $sdc_views w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
# Port budgets of a database with a clock tree count from the built tree.
if {![string match {[23]_*} $::env(STAGE_ODB)]} {
  set ::clock_tree_built 1
}
read_sdc $sdc_views

source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# The top's tree carries the clock to the pin, so no source latency belongs in
# the model.
set_clock_latency -source 0 [all_clocks]

set tag $::env(ENGINE_VIEW_CORNER)
source $::env(PROJECT_DIR)/flow/views/port_view.tcl
set clock_slews {5 20 40 80 160}
set loads $::env(ENGINE_VIEW_LOADS)

# Each data port that reaches a cell, against clk. The view carries the scan
# and test inputs' checks for shift as well, so scan_en and test_mode are free.
set clock_of [dict create]
set block [ord::get_db_block]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    dict set clock_of [get_name $port] clk
  }
}

# Outputs at one load, in a session of their own
if {[info exists ::env(ENGINE_VIEW_LOAD)] && $::env(ENGINE_VIEW_LOAD) ne ""} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set table [port_view_measure_outputs $clock_of $clock_slews $::env(ENGINE_VIEW_LOAD)]
  file mkdir $views_dir/loads
  set file [open $views_dir/loads/${tag}_$::env(ENGINE_VIEW_LOAD).txt w]
  puts $file $table
  close $file
  puts "engine_views: $tag outputs at $::env(ENGINE_VIEW_LOAD) fF"
  exit 0
}

# Mean clock arrival at the engine's registers from its clk pin, which the
# top's register tree is delayed to match
set latency [open $views_dir/jps_engine_latency_$tag.txt w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# Each data input's transition limit is the edge that the engine's layout
# flow closed it for (input_edges in its constraints).
if {![info exists ::input_edges]} {
  error "engine_views: the constraints give no input_edges"
}
set limits {}
foreach {ports edge} $::input_edges {
  foreach port [get_ports $ports] {
    dict set limits [get_name $port] $edge
  }
}
foreach port [all_inputs -no_clocks] {
  if {![dict exists $limits [get_name $port]]} {
    error "engine_views: input_edges gives [get_name $port] no edge"
  }
}

unset_case_analysis [get_ports {scan_en test_mode}]
file mkdir $views_dir/model
write_timing_model -library_name jps_engine_$tag $views_dir/model/jps_engine_$tag.lib

# Every limit is a point of the check tables, so that a check at a limit is
# read off the table rather than from a line between points.
set data_slews [lsort -real -unique [concat {5 20 40 120} [dict values $limits]]]
set measured [port_view_measure_inputs $clock_of $clock_slews $data_slews]
set load_files {}
foreach load $loads {
  lappend load_files $views_dir/loads/${tag}_$load.txt
  if {![file exists [lindex $load_files end]]} {
    error "engine_views: no output table at $load fF for $tag"
  }
}
set measured [dict merge $measured [port_view_merge_outputs $load_files]]

# The top's late cell derate, which it applies to the view cells too
set top_sdc [open $::env(PROJECT_DIR)/constraints/jps_cluster.sdc]
set top_text [read $top_sdc]
close $top_sdc
if {![regexp -line {^set_timing_derate -late (\S+) -cell_delay$} $top_text -> top_late_derate]} {
  error "engine_views: no global late cell derate in the top's constraints"
}
lassign [port_view_write $views_dir/model/jps_engine_$tag.lib $views_dir/jps_engine_$tag.lib $clock_of $measured \
  $clock_slews $data_slews $loads $limits $top_late_derate] ratio ratio_at timed
puts [format "engine_views: %s, %d ports with measured arcs, largest early derate that covers every output %.4f (%s)" \
  $tag $timed $ratio $ratio_at]
set ratio_file [open $views_dir/jps_engine_early_derate_$tag.txt w]
puts $ratio_file [format "%.4f %s" $ratio $ratio_at]
close $ratio_file

if {$tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/jps_engine.lef
}
