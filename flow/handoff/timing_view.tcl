# Liberty view of a hardened level at one corner (openroad)

source [file join [file dirname [info script]] session.tcl]

set design [setting HANDOFF_DESIGN]
set corner [setting HANDOFF_CORNER]
set view [setting HANDOFF_VIEW]
load_level $corner

# write_timing_model counts the driving cell of the clock port into every
# arc, so the view is written from a copy of the constraints without it.
#
# A load session puts its load where the constraints set theirs. The timer
# keeps the constraints' load for a port whose load set_load lowers later,
# and a load set after the derates gives other delays than sign-off's reading
# of the same file, so a load set only by port_view.tcl measured columns that
# the netlist does not give.
set phase [setting HANDOFF_VIEW_PHASE]
set sdc_in [open [input_files HANDOFF_SDC]]
set kept {}
set dropped 0
set loads_replaced 0
foreach line [split [read $sdc_in] "\n"] {
  if {[string match "*set_driving_cell*" $line]} {
    incr dropped
  } elseif {$phase eq "load" && [regexp {^\s*set_load\s} $line]} {
    if {!$loads_replaced} {
      lappend kept "set_load [setting HANDOFF_VIEW_LOAD] \[all_outputs\]"
    }
    incr loads_replaced
  } else {
    lappend kept $line
  }
}
close $sdc_in
if {$dropped == 0} {
  puts "handoff: FAIL, no set_driving_cell in $::env(HANDOFF_SDC), so the copy would not differ"
  exit 1
}
if {$phase eq "load" && $loads_replaced == 0} {
  puts "handoff: FAIL, no set_load in $::env(HANDOFF_SDC) to put the session's load in place of"
  exit 1
}
set sdc_copy [setting HANDOFF_WORK]/[file rootname [file tail $view]]_views.sdc
if {$phase eq "load"} {
  set sdc_copy [setting HANDOFF_WORK]/[file rootname [file tail $view]]_views_load_[setting HANDOFF_VIEW_LOAD].sdc
}
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# The chip's tree carries the clock to the pin, so no source latency
# belongs in the model.
set_clock_latency -source 0 [all_clocks]

set work [setting HANDOFF_WORK]/${design}_$corner
file mkdir $work
source $::env(PROJECT_DIR)/flow/views/port_view.tcl
set clock_slews {5 20 40 80 160}
set loads [setting HANDOFF_VIEW_LOADS]

# The view carries the scan and test inputs' checks for shift as well.
unset_case_analysis [get_ports {scan_en test_mode}]

# The model's pins and buses, written first
if {$phase eq "model"} {
  foreach clock [all_clocks] {
    puts [format "handoff: %s %s mean arrival of %s at its registers %.1f ps" \
      $design $corner [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  write_timing_model -library_name ${design}_$corner $work/model.lib
  exit 0
}

# Each data port against the clocks of its delays in the constraints.
# write_timing_model gives no arc to outputs that the engines' views launch,
# so the model alone does not name every timed port.
set clock_of [dict create]
set effective $work/effective.sdc
write_sdc -no_timestamp $effective
set file [open $effective]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> side clock name]} {
    if {![dict exists $clock_of $name]} {
      dict set clock_of $name {}
    }
    if {$clock ni [dict get $clock_of $name]} {
      dict lappend clock_of $name $clock
    }
  }
}
close $file
set clock_order {}
foreach clock [all_clocks] {
  lappend clock_order [get_name $clock]
  dict unset clock_of [get_name $clock]
}
dict for {pin clocks} $clock_of {
  dict set clock_of $pin [lsort -command [list apply {{order a b} {expr {[lsearch $order $a] - [lsearch $order $b]}}} $clock_order] $clocks]
}
if {![dict size $clock_of]} {
  puts "handoff: FAIL, no port delay in $effective"
  exit 1
}

# Outputs at one load, in a session of their own
if {$phase eq "load"} {
  set load [setting HANDOFF_VIEW_LOAD]
  set file [open $work/load_$load.txt w]
  puts $file [port_view_measure_outputs $clock_of $clock_slews $load]
  close $file
  puts "handoff: $design $corner outputs at $load fF"
  exit 0
}

# Checks, then the view
set limit [setting HANDOFF_INPUT_MAX_TRANSITION]
set limits [dict create]
foreach port [all_inputs -no_clocks] {
  dict set limits [get_name $port] $limit
}
set data_slews [lsort -real -unique [list 5 20 40 $limit]]
set measured [port_view_measure_inputs $clock_of $clock_slews $data_slews]
set load_files {}
foreach load $loads {
  lappend load_files $work/load_$load.txt
}
foreach path $load_files {
  if {![file isfile $path]} {
    puts "handoff: FAIL, no output table $path"
    exit 1
  }
}
set measured [dict merge $measured [port_view_merge_outputs $load_files]]
if {![regexp -line {^set_timing_derate -late (\S+) -cell_delay$} [join $kept "\n"] -> late_derate]} {
  puts "handoff: FAIL, no global late cell derate in $::env(HANDOFF_SDC)"
  exit 1
}
lassign [port_view_write [input_files HANDOFF_MODEL] $view $clock_of $measured $clock_slews $data_slews $loads \
  $limits $late_derate] ratio ratio_at timed
puts [format "handoff: %s %s, %d ports with measured arcs, largest early derate that covers every output %.4f (%s)" \
  $design $corner $timed $ratio $ratio_at]
puts "handoff: wrote $view"
