# Views against the routed netlist, one corner and mode a session (sta)
#
# The netlist side times the level on sign-off's netlist and parasitics with
# sign-off's constraints, every port's delay set to 0 from its clock's edge
# at the pin, and writes those constraints and every port's slacks. The view
# side links the view alone under a wrapper, reads the same constraints and
# the rule that the level above sets on view cells, and compares. A view
# that is more optimistic than the netlist by more than the tolerance fails.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view_check: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "view_check: FAIL, no file $path or it is empty"
    exit 1
  }
  return $path
}

set side [setting VIEW_CHECK_SIDE]
set design [setting VIEW_CHECK_DESIGN]
set corner [setting VIEW_CHECK_CORNER]
set mode [setting VIEW_CHECK_MODE]
set out_dir [setting VIEW_CHECK_OUT]
set view_lib [input_file [setting VIEW_CHECK_VIEW]]
set tolerance [setting VIEW_CHECK_TOLERANCE]
set tag ${design}_${corner}_$mode
file mkdir $out_dir

# Libraries
suppress_msg 1212
source $::env(PROJECT_DIR)/flow/checks/corner_libs.tcl
if {[catch {corner_libs $corner} cell_libs]} {
  puts "view_check: FAIL, $cell_libs"
  exit 1
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib [setting VIEW_CHECK_MACRO_LIBS] {
  read_liberty [input_file $lib]
}

# Each data port's clock, from the view's arcs
set clock_of [dict create]
set limit_of [dict create]
set pin ""
set view_file [open $view_lib]
while {[gets $view_file line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value]} {
    dict set limit_of $pin $value
  } elseif {$pin ne "" && [regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] ne $clock} {
      puts "view_check: FAIL, $pin has arcs from [dict get $clock_of $pin] and $clock"
      exit 1
    }
    dict set clock_of $pin $clock
  }
}
close $view_file
set clocks [lsort -unique [dict values $clock_of]]
foreach clock $clocks {
  dict unset clock_of $clock
}
if {![dict size $clock_of]} {
  puts "view_check: FAIL, no port arc in $view_lib"
  exit 1
}

# Every port's slacks at each of the clock pins' edges and, where the
# constraints drove the data inputs by a cell, at each data edge: a number,
# or "limit" for each pin's max_transition in the view
proc port_slacks {clock_of clocks} {
  global data_ramps limit_of
  set slacks [dict create]
  set data_edges [expr {$data_ramps ? [setting VIEW_CHECK_INPUT_EDGES] : "sdc"}]
  foreach data_edge $data_edges {
    if {$data_edge eq "limit"} {
      dict for {pin limit} $limit_of {
        set_input_transition $limit [get_ports $pin]
      }
    } elseif {$data_edge ne "sdc"} {
      set_input_transition $data_edge [all_inputs -no_clocks]
    }
    foreach edge [setting VIEW_CHECK_CLOCK_EDGES] {
      set_input_transition $edge [get_ports $clocks]
      dict for {key value} [edge_slacks $clock_of] {
        dict set slacks "$key@$edge/$data_edge" $value
      }
    }
  }
  return $slacks
}

proc edge_slacks {clock_of} {
  set slacks [dict create]
  dict for {name clock} $clock_of {
    set port [get_ports $name]
    if {[llength $port] != 1} {
      puts "view_check: FAIL, no port $name"
      exit 1
    }
    set direction [get_property $port direction]
    foreach side {max min} {
      set figure [dict get {input {max setup min hold} output {max late min early}} $direction $side]
      foreach edge {rise fall} {
        set value [get_property $port slack_${side}_$edge]
        if {$value ne "" && abs($value) < 1e20} {
          dict set slacks "$name ${figure}_$edge" $value
        }
      }
    }
  }
  return $slacks
}

if {$side eq "netlist"} {
  read_verilog [input_file [setting VIEW_CHECK_NETLIST]]
  link_design $design
  set spef_log $out_dir/${tag}_spef.log
  log_begin $spef_log
  read_spef [input_file [setting VIEW_CHECK_SPEF]]
  log_end
  set log_file [open $spef_log]
  set warnings [regexp -all -line {^(Warning|Error)} [read $log_file]]
  close $log_file
  if {$warnings} {
    puts "view_check: FAIL, $warnings warnings while reading parasitics, see $spef_log"
    exit 1
  }

  # The pins get edges of their own instead of a driving cell, as a view's
  # pin sees the edge that the level above computes there, and a cell that
  # drives the view's lumped pin capacitance is slower than one that drives
  # the wire.
  set sdc_in [open [input_file [setting VIEW_CHECK_SDC]]]
  set kept {}
  set dropped 0
  set data_ramps 0
  foreach line [split [read $sdc_in] "\n"] {
    if {[regexp {^\s*set_driving_cell .*\[get_ports (clk|\{clk\})\]\s*$} $line]} {
      incr dropped
    } elseif {[regexp {^\s*set_driving_cell .*\[all_inputs\]\s*$} $line]} {
      set data_ramps 1
      incr dropped
    } else {
      lappend kept $line
    }
  }
  close $sdc_in
  set sdc_copy $out_dir/${tag}_source.sdc
  set sdc_out [open $sdc_copy w]
  puts $sdc_out [join $kept "\n"]
  close $sdc_out
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_copy
  set_propagated_clock [all_clocks]
  puts "view_check: $dropped driving cells replaced by edges at the pins, clocks [setting VIEW_CHECK_CLOCK_EDGES] ps"
  if {$data_ramps} {
    puts "view_check: data inputs at [setting VIEW_CHECK_INPUT_EDGES]"
  }

  # Port delays from the clock edge at the pin
  # Ports without an arc in the view take the first clock, since the view
  # side has no reference pin to count their delays from.
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : [lindex $clocks 0]}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  write_sdc -no_timestamp $out_dir/${tag}.sdc
  set marker [open $out_dir/${tag}.data_ramps w]
  puts $marker $data_ramps
  close $marker

  set slacks [port_slacks $clock_of $clocks]
  set table [open $out_dir/${tag}_netlist.txt w]
  dict for {key value} $slacks {
    puts $table "$key [format %.3f $value]"
  }
  close $table
  puts "view_check: netlist $tag, [dict size $slacks] figures"
  exit 0
}

if {$side ne "view"} {
  puts "view_check: FAIL, unknown side $side"
  exit 1
}

# Wrapper with the view alone
read_liberty $view_lib
set ports [dict create]
foreach name [concat $clocks [dict keys $clock_of]] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base $bit
  } else {
    dict set ports $name {}
  }
}
set view_cell [get_lib_cells */$design]
if {[llength $view_cell] != 1} {
  puts "view_check: FAIL, no cell $design in $view_lib"
  exit 1
}
set declarations {}
set connections {}
foreach {base bits} $ports {
  set port_pins [get_lib_pins */$design/$base*]
  if {[llength $bits]} {
    set port_pins [get_lib_pins */$design/$base\[*\]]
  }
  set direction ""
  foreach lib_pin $port_pins {
    set direction [get_property $lib_pin direction]
    break
  }
  # A bus takes its full width from the view, since bits without an arc
  # are left out of the port list.
  set range ""
  if {[llength $bits]} {
    set all_bits {}
    foreach lib_pin [get_lib_pins */$design/$base\[*\]] {
      if {[regexp {\[(\d+)\]$} [get_name $lib_pin] -> bit]} {
        lappend all_bits $bit
      }
    }
    set range "\[[tcl::mathfunc::max {*}$all_bits]:[tcl::mathfunc::min {*}$all_bits]\] "
  }
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set wrapper $out_dir/${tag}_wrapper.v
set file [open $wrapper w]
puts $file "module view_check_top ([join [dict keys $ports] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design u_view (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design view_check_top

read_sdc [input_file $out_dir/${tag}.sdc]
set_propagated_clock [all_clocks]
set marker [open [input_file $out_dir/${tag}.data_ramps]]
set data_ramps [string trim [read $marker]]
close $marker

# The level above's rule for view cells, from its constraints or as given
if {[info exists ::env(VIEW_CHECK_RULE_SDC)] && $::env(VIEW_CHECK_RULE_SDC) ne ""} {
  set rule_sdc [open [input_file $::env(VIEW_CHECK_RULE_SDC)]]
  set rule_text [read $rule_sdc]
  close $rule_sdc
  set rules [regexp -all -inline -line {^\s*set_timing_derate -(early|late) (\S+) -cell_delay \$engine_views$} $rule_text]
  set source $::env(VIEW_CHECK_RULE_SDC)
} else {
  # The view's own comment gives the early derate that the level above sets
  set view_text [read [set file [open $view_lib]]]
  close $file
  if {![regexp {early arrivals need an early cell derate of at most ([0-9.]+)} $view_text -> value]} {
    puts "view_check: FAIL, no early derate in the comment of $view_lib"
    exit 1
  }
  set rules [list rule early $value]
  set source "the comment of $view_lib"
}
if {![llength $rules]} {
  puts "view_check: FAIL, no derate for view cells in $source"
  exit 1
}
foreach {line side_name value} $rules {
  set_timing_derate -$side_name $value -cell_delay $view_cell
  puts "view_check: view cells take a $side_name cell derate of $value ($source)"
}

set view_slacks [port_slacks $clock_of $clocks]
set netlist_slacks [dict create]
set table [open [input_file $out_dir/${tag}_netlist.txt]]
while {[gets $table line] >= 0} {
  if {[llength $line] != 3} {
    puts "view_check: FAIL, unread line in the netlist table: $line"
    exit 1
  }
  dict set netlist_slacks "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $table

set compared 0
set missing {}
set optimistic {}
set worst -1e9
set worst_at ""
dict for {key netlist} $netlist_slacks {
  if {![dict exists $view_slacks $key]} {
    lappend missing $key
    continue
  }
  set difference [expr {[dict get $view_slacks $key] - $netlist}]
  if {$difference > $worst} {
    set worst $difference
    set worst_at $key
  }
  if {$difference > $tolerance} {
    lappend optimistic [format "%s view %.1f netlist %.1f" $key [dict get $view_slacks $key] $netlist]
  }
  incr compared
}
set view_only 0
dict for {key value} $view_slacks {
  if {![dict exists $netlist_slacks $key]} {
    incr view_only
  }
}
set report [open $out_dir/${tag}.txt w]
puts $report "# figure view_slack netlist_slack, ps"
dict for {key netlist} $netlist_slacks {
  if {[dict exists $view_slacks $key]} {
    puts $report [format "%s %.3f %.3f" $key [dict get $view_slacks $key] $netlist]
  } else {
    puts $report [format "%s none %.3f" $key $netlist]
  }
}
close $report

puts [format "view_check: %s %s %s, %d figures compared, view most optimistic by %.2f ps (%s),\
  %d timed in the netlist only, %d in the view only" $design $corner $mode $compared $worst $worst_at \
  [llength $missing] $view_only]
if {$compared == 0 || [llength $missing] || [llength $optimistic]} {
  puts "view_check: FAIL, $design $corner $mode: [llength $optimistic] figures more than $tolerance ps optimistic\
    (first: [join [lrange $optimistic 0 2] {; }]), [llength $missing] missing in the view (first: [lrange $missing 0 2])"
  exit 1
}
puts "view_check: PASS, $design $corner $mode"
