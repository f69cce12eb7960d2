# Flat timing of the cluster with every engine linked in, one corner and mode per session (sta)

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    puts "flat_timing: FAIL, no file $path"
    exit 1
  }
  return $path
}

set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
set out_dir [setting FLAT_OUT]
set engine_v [input_file [setting FLAT_ENGINE_V]]
set top_v [input_file [setting FLAT_TOP_V]]
set sdc [input_file [setting FLAT_SDC]]
set parasitics [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1" ? "none" : "spef"}]
if {$parasitics eq "spef"} {
  set engine_spef [input_file [setting FLAT_ENGINE_SPEF]]
  set top_spef [input_file [setting FLAT_TOP_SPEF]]
}
file mkdir $out_dir
set tag ${corner}_$mode

# Port reference of the top's own run
source [file join [file dirname [info script]] port_reference.tcl]
if {[catch {port_reference [setting FLAT_PORT_REFERENCE_DIR] $mode $corner} ::port_reference]} {
  puts "flat_timing: FAIL, $::port_reference"
  exit 1
}

# Reference pin and design points of the engine
# The engine's own constraints give every port its delays against one
# register clock pin, which the engine's own run chose at each corner and
# wrote into its effective SDC. The same register sits in every placement, so
# each placement is judged against its own copy of it, with the engine's own
# design points.
set engine_sdc [input_file [setting FLAT_ENGINE_TIMING_DIR]/$mode/$corner/effective.sdc]
set engine_file [open $engine_sdc]
set engine_text [read $engine_file]
close $engine_file
set engine_reference {}
set design_point [dict create]
if {![regexp -line {^set_clock_uncertainty -hold (\S+) clk$} $engine_text -> value]} {
  puts "flat_timing: FAIL, no hold uncertainty of clk in $engine_sdc"
  exit 1
}
set hold_uncertainty [expr {$value * 1000.0}]
foreach line [split $engine_text "\n"] {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] (.*) \[get_ports \{([^\}]+)\}\]$} \
      $line -> side value options port]} {
    continue
  }
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin]} {
    puts "flat_timing: FAIL, $port has a delay without a reference pin in $engine_sdc"
    exit 1
  }
  lappend engine_reference $pin
  if {![regexp {(^| )-min( |$)} $options]} {
    continue
  }
  # An input may change min after the reference, and an output hold check
  # asks for a change no earlier than the negated min plus the uncertainty.
  set point [expr {$side eq "input" ? $value * 1000.0 : -$value * 1000.0 + $hold_uncertainty}]
  if {![dict exists $design_point $port] || $point > [dict get $design_point $port]} {
    dict set design_point $port $point
  }
}
set engine_reference [lsort -unique $engine_reference]
if {[llength $engine_reference] != 1 || ![dict size $design_point]} {
  puts "flat_timing: FAIL, $engine_sdc gives [llength $engine_reference] reference pins and\
    [dict size $design_point] min delays"
  exit 1
}

# Libraries of the corner
# The kit's cell views give timing groups on some output pins, which the
# timer ignores with warning 1212 many times over.
suppress_msg 1212
source [file join [file dirname [info script]] corner_libs.tcl]
if {[catch {corner_libs $corner} cell_libs]} {
  puts "flat_timing: FAIL, $cell_libs"
  exit 1
}
foreach lib $cell_libs {
  read_liberty $lib
}

# The SRAMs have a typical view only, which is read at every corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [input_file $lib_dir/fakeram7_128x64.lib]
read_liberty [input_file $lib_dir/fakeregfile_128x64.lib]

# Netlists of both levels
read_verilog $engine_v
read_verilog $top_v
link_design jps_cluster

set engine_cells [get_cells -filter "ref_name == jps_engine" *]
if {[llength $engine_cells] == 0} {
  puts "flat_timing: FAIL, no jps_engine instance in $top_v"
  exit 1
}
set engine_names {}
foreach engine $engine_cells {
  lappend engine_names [get_full_name $engine]
}

# Parasitics, the top's own and one copy of the engine's for each instance
# The top's file must come first. A net that leaves an engine is owned by the
# top's net, and each engine file adds its own part to the network that the
# top's file made. Every read warning is a name that did not map.
set spef_nets 0
if {$parasitics eq "spef"} {
  proc spef_net_count {path} {
    set file [open $path]
    set count 0
    while {[gets $file line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr count
      }
    }
    close $file
    return $count
  }
  set spef_log $out_dir/$tag.spef_log
  log_begin $spef_log
  read_spef $top_spef
  foreach name $engine_names {
    read_spef -path $name $engine_spef
  }
  log_end
  set log_file [open $spef_log]
  set warnings [regexp -all -line {^(Warning|Error)} [read $log_file]]
  close $log_file
  if {$warnings} {
    puts "flat_timing: FAIL, $warnings warnings while reading parasitics, see $spef_log"
    exit 1
  }
  set spef_nets [expr {[spef_net_count $top_spef] + [llength $engine_names] * [spef_net_count $engine_spef]}]

  # Every net that reaches an engine pin carries the top's part and the
  # engine's part of its wire capacitance (flow/checks/boundary_caps.py gives
  # the sum from the two files); a part lost while reading fails here.
  set caps_path [input_file [setting FLAT_BOUNDARY_CAPS]]
  set scene [sta::cmd_scene]
  set compared 0
  set mismatched {}
  set caps_file [open $caps_path]
  while {[gets $caps_file line] >= 0} {
    if {[llength $line] != 3} {
      puts "flat_timing: FAIL, unread line in $caps_path: $line"
      exit 1
    }
    lassign $line name expected top_net
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      puts "flat_timing: FAIL, boundary net $name (top net $top_net) is not in the linked design"
      exit 1
    }
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {abs($wire - $expected) > 0.01 + 0.005 * $expected} {
      lappend mismatched [format "%s %.3f fF read, %.3f fF in the files" $name $wire $expected]
    }
    incr compared
  }
  close $caps_file
  if {$compared == 0} {
    puts "flat_timing: FAIL, no boundary net in $caps_path"
    exit 1
  }
  puts "flat_timing: $compared boundary nets compared with the two files, [llength $mismatched] differ"
  if {[llength $mismatched]} {
    puts "flat_timing: FAIL, boundary nets whose wire capacitance differs from the files, first:\
      [join [lrange $mismatched 0 4] {; }]"
    exit 1
  }
}

# Reference pins, checked before the constraints use them
dict for {clock pin} $::port_reference {
  if {[llength [get_pins -quiet $pin]] != 1} {
    puts "flat_timing: FAIL, reference pin $pin of $clock is not in the linked design"
    exit 1
  }
}

foreach name $engine_names {
  if {[llength [get_pins -quiet $name/[lindex $engine_reference 0]]] != 1} {
    puts "flat_timing: FAIL, the engine's reference pin $name/[lindex $engine_reference 0] is not in the linked design"
    exit 1
  }
}

# Constraints, against the built tree
set ::clock_tree_built 1
read_sdc $sdc

# The cluster's constraints give the SRAMs their doubled derate only where
# their views are loaded, as here. It is set again so that flat timing
# does not depend on that test.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
if {[llength $typical_only] != 2} {
  puts "flat_timing: FAIL, the SRAM views are not loaded"
  exit 1
}
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Nets the parasitics missed
# Drivers of unloaded nets (clock-tree dummy loads, unused SRAM outputs) are
# listed too, but have no timing to lose. Any other listed driver, any
# partially annotated one and any name that can't be looked up fails.
set unannotated "none read"
set partial "none read"
if {$parasitics eq "spef"} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set annotation_file [open $out_dir/$tag.annotation w]
  puts $annotation_file $annotation
  close $annotation_file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "flat_timing: FAIL, no count in the parasitic annotation report"
    exit 1
  }

  set unannotated 0
  set unloaded 0
  set examples {}
  set section [lindex [split [string map [list "Found $listed unannotated drivers." "\x01" "Found $partial partially" "\x01"] $annotation] "\x01"] 1]
  foreach line [split $section "\n"] {
    set name [string map {"\\" ""} [string trim $line]]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
      puts "flat_timing: FAIL, unannotated driver $name is not a pin of the linked design"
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
      if {[llength $examples] < 5} {
        lappend examples $name
      }
    } else {
      incr unloaded
    }
  }
  if {$unloaded + $unannotated != $listed} {
    puts "flat_timing: FAIL, $listed unannotated drivers listed, [expr {$unloaded + $unannotated}] parsed"
    exit 1
  }
  puts "flat_timing: $spef_nets nets read from parasitics, $unannotated loaded drivers without parasitics\
    ($listed listed, $unloaded unloaded), $partial partially annotated"
  if {$unannotated || $partial} {
    puts "flat_timing: FAIL, loaded drivers without parasitics, first $examples, see $out_dir/$tag.annotation"
    exit 1
  }
}

# Abutment jumpers
# A jumper is a top net that joins an output pin of one engine to an input
# pin of another and nothing else.
set jumper_pins [dict create bc {} res {}]
set jumper_count 0
foreach net [get_nets *] {
  set pins [get_pins -of_objects $net]
  if {[llength $pins] != 2} {
    continue
  }
  set ends {}
  foreach pin $pins {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {$owner ni $engine_names} {
      break
    }
    lappend ends [get_full_name $pin]
  }
  if {[llength $ends] != 2} {
    continue
  }
  foreach pin $pins {
    if {[get_property $pin direction] eq "input"} {
      set name [lindex [split [get_full_name $pin] /] end]
      set group [expr {[string match bc_* $name] ? "bc" : "res"}]
      dict lappend jumper_pins $group $pin
      incr jumper_count
    }
  }
}
puts "flat_timing: $jumper_count jumpers, [llength [dict get $jumper_pins bc]] broadcast, [llength [dict get $jumper_pins res]] result"

# Slack
proc worst {path_delay args} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Path groups
# Register cells inside an engine have a hierarchical name, the top's own do
# not. Engine to engine paths are taken from the engines' registers through
# the input pins, because a jumper crosses the output pin and the input pin
# on one wire, which an ordered pair of through points never matches.
set top_registers {}
set engine_registers [dict create]
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set owner [lindex [split $name /] 0]
  if {$owner eq $name} {
    lappend top_registers $register
  } else {
    dict lappend engine_registers $owner $register
  }
}
set engine_inputs {}
set engine_outputs {}
foreach engine $engine_cells {
  foreach pin [get_pins -of_objects $engine] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend engine_inputs $pin
    } elseif {$direction eq "output"} {
      lappend engine_outputs $pin
    }
  }
}
set all_engine_registers [concat {*}[dict values $engine_registers]]
set top_inputs [all_inputs -no_clocks]
set top_outputs [all_outputs]

# Each group's worst path goes to its own report, for the run records.
# Its slack is taken before the report, which ends the search that found it.
set group_report $out_dir/${tag}_groups.rpt
file delete $group_report
proc group_worst {path_delay args} {
  set slack [worst $path_delay {*}$args]
  if {$slack ne "none"} {
    report_checks -path_delay $path_delay -group_path_count 1 {*}$args -format full_clock_expanded -digits 1 \
      >> $::group_report
  }
  return $slack
}

set groups [dict create]
foreach path_delay {max min} {
  set kind [dict get {max setup min hold} $path_delay]
  set inside {}
  dict for {owner registers} $engine_registers {
    lappend inside [group_worst $path_delay -from $registers -to $registers]
  }
  set timed [lsort -real [lsearch -all -inline -not $inside none]]
  dict set groups inside_engines_$kind [expr {[llength $timed] ? [lindex $timed 0] : "none"}]
  dict set groups engine_to_engine_$kind [group_worst $path_delay -from $all_engine_registers -through $engine_inputs]
  dict set groups engine_to_top_$kind [group_worst $path_delay -through $engine_outputs -to $top_registers]
  dict set groups top_to_engine_$kind [group_worst $path_delay -from $top_registers -through $engine_inputs]
  dict set groups inside_top_$kind [group_worst $path_delay -from $top_registers -to $top_registers]
  dict set groups from_ports_$kind [group_worst $path_delay -from $top_inputs]
  dict set groups to_ports_$kind [group_worst $path_delay -to $top_outputs]
}

# Edges at the engine bus inputs
# A hierarchical pin has no slew of its own (the timer gives -INF there), so
# each bc_in and res_in pin is measured at the engine's own cells that load
# it, at the end of the engine's part of the wire, with both files' couplings
# grounded. Row 0 is nearest the strip, g_engine[0..3] the west column.
proc load_edge {pin owner} {
  set edge ""
  set edge_load -
  set cells 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf] || ![$other is_load] || [string first $owner/ [get_full_name $other]] != 0} {
      continue
    }
    incr cells
    if {[sta::pin_sim_logic_value $other] in {0 1}} {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $other $property]
      if {![string is double -strict $slew] || abs($slew) > 1e9} {
        return [list none [get_full_name $other]]
      }
      if {$edge eq "" || $slew > $edge} {
        set edge $slew
        set edge_load [get_full_name $other]
      }
    }
  }
  $connected finish
  if {$cells == 0} {
    return [list unloaded -]
  }
  if {$edge eq ""} {
    return [list const -]
  }
  return [list $edge $edge_load]
}

set edges [open $out_dir/edges_$tag.txt w]
puts $edges [format "%-20s %3s %4s %5s %-22s %9s %s" engine row side group pin edge load]
set edge_count 0
foreach engine $engine_cells {
  set owner [get_full_name $engine]
  if {![regexp {g_engine\[(\d+)\]} $owner -> index]} {
    puts "flat_timing: FAIL, no engine index in $owner"
    exit 1
  }
  set row [expr {$index % 4}]
  set side [expr {$index < 4 ? "west" : "east"}]
  foreach pin [get_pins -of_objects $engine] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![regexp {^(bc|res)_in_} $port -> group] || [get_property $pin direction] ne "input"} {
      continue
    }
    lassign [load_edge $pin $owner] edge edge_load
    if {$edge in {none unloaded}} {
      puts "flat_timing: FAIL, no edge at $owner/$port ($edge at $edge_load)"
      exit 1
    }
    set shown [expr {$edge eq "const" ? "const" : [format %.1f $edge]}]
    puts $edges [format "%-20s %3d %4s %5s %-22s %9s %s" $owner $row $side $group $port $shown $edge_load]
    incr edge_count
  }
}
close $edges
puts "flat_timing: $edge_count engine bus input edges in $out_dir/edges_$tag.txt"

# Results
set results [open $out_dir/$tag.result w]
puts $results "corner $corner"
puts $results "mode $mode"
puts $results "parasitics $parasitics"
puts $results "spef_nets $spef_nets"
puts $results "engines [llength $engine_names]"
puts $results "jumpers $jumper_count"
puts $results "unannotated $unannotated"
puts $results "partially_annotated $partial"
puts $results "input_edges $edge_count"
puts $results "reference_clk [dict get $::port_reference clk]"
puts $results "reference_ring_clk [dict get $::port_reference ring_clk]"
puts $results "setup [worst max]"
puts $results "hold [worst min]"
puts $results "setup_tns [format %.1f [total_negative_slack -max]]"
puts $results "hold_tns [format %.1f [total_negative_slack -min]]"
foreach group {bc res} {
  set pins [dict get $jumper_pins $group]
  if {![llength $pins]} {
    puts $results "jumper_${group}_setup missing"
    puts $results "jumper_${group}_hold missing"
    continue
  }
  puts $results "jumper_${group}_setup [worst max -through $pins]"
  puts $results "jumper_${group}_hold [worst min -through $pins]"
}
dict for {name slack} $groups {
  puts $results "group_$name $slack"
}
close $results

# Partition budgets
# OpenSTA starts an input's early arrival at the reference pin's early clock
# arrival plus the min delay. The required time of an output hold check is
# the same early arrival plus the hold uncertainty and the negated min delay,
# with no pessimism removal for an ungenerated clock. A hierarchical pin has
# no arrival, so an input is taken at the engine's own cells that load it and
# an output at the engine's own cell that drives it. The wire inside the
# engine lies between them and the pin.
proc pin_change {pin owner side} {
  set earliest ""
  set constant 0
  set cells 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf] || [string first $owner/ [get_full_name $other]] != 0} {
      continue
    }
    if {!(($side eq "input" && [$other is_load]) || ($side eq "output" && [$other is_driver]))} {
      continue
    }
    incr cells
    if {[sta::pin_sim_logic_value $other] in {0 1}} {
      incr constant
      continue
    }
    foreach edge {rise fall} {
      set arrival [get_property $other arrival_min_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9
          && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  $connected finish
  if {$cells == 0} {
    return unloaded
  }
  if {$earliest eq "" && $constant == $cells} {
    return const
  }
  if {$earliest eq ""} {
    return none
  }
  return $earliest
}

set port_groups {
  bc_in {^bc_in_} input
  bc_out {^bc_out_} output
  res_in_ready {^res_in_ready} output
  res_out_ready {^res_out_ready} input
  res_in {^res_in_} input
  res_out {^res_out_} output
  bar_done {^bar_done$} output
  bar_advance {^bar_advance$} input
  rst_n {^rst_n$} input
  scan_in {^scan_in} input
  scan_out {^scan_out} output
  test {^(scan_en|test_mode)$} input
}

sta::worst_slack_cmd max
set lowest [dict create]
set reference_registers {}
set budgets [open $out_dir/budgets_$tag.txt w]
set pin_table [open $out_dir/budget_pins_$tag.txt w]
puts $budgets [format "%-22s %-14s %-6s %5s %9s %9s %9s %9s %6s %s" \
  engine group side pins setup hold reference margin point worst_pin]
puts $pin_table [format "%-22s %-28s %-6s %6s %9s %9s %9s" engine pin side point change reference margin]
foreach engine $engine_cells {
  set owner [get_full_name $engine]
  set reference_name $owner/[lindex $engine_reference 0]
  set reference_pin [get_pins -quiet $reference_name]
  if {[llength $reference_pin] != 1} {
    puts "flat_timing: FAIL, reference pin $reference_name is not in the linked design"
    exit 1
  }
  set early {}
  dict for {key seconds} [::clock_arrival::edges [lindex [$reference_pin vertices] 0] rise min] {
    lassign $key clock scene source
    if {$clock eq "clk" && $source eq "rise"} {
      lappend early [expr {$seconds * 1e12}]
    }
  }
  if {![llength $early]} {
    puts "flat_timing: FAIL, no rising clk arrival at $reference_name"
    exit 1
  }
  set reference [tcl::mathfunc::min {*}$early]
  lappend reference_registers [get_cells -of_objects $reference_pin]

  set members [dict create]
  foreach pin [get_pins -of_objects $engine] {
    set port [lindex [split [get_full_name $pin] /] end]
    foreach {group pattern side} $port_groups {
      if {[regexp $pattern $port]} {
        dict lappend members $group $pin
        break
      }
    }
  }
  foreach {group pattern side} $port_groups {
    if {![dict exists $members $group]} {
      puts "flat_timing: FAIL, $owner has no pin of group $group"
      exit 1
    }
    set pins [dict get $members $group]
    set worst ""
    set worst_pin -
    foreach pin $pins {
      set port [lindex [split [get_full_name $pin] /] end]
      if {![dict exists $design_point $port]} {
        puts "flat_timing: FAIL, $port has no min delay in $engine_sdc"
        exit 1
      }
      set point [dict get $design_point $port]
      set change [pin_change $pin $owner $side]
      if {$change eq "none"} {
        puts "flat_timing: FAIL, $owner/$port is neither timed nor constant"
        exit 1
      }
      if {$change in {const unloaded}} {
        puts $pin_table [format "%-22s %-28s %-6s %6.1f %9s %9.1f %9s" $owner $port $side $point $change $reference -]
        continue
      }
      set margin [expr {$change - $reference - $point}]
      puts $pin_table [format "%-22s %-28s %-6s %6.1f %9.1f %9.1f %9.1f" $owner $port $side $point $change $reference $margin]
      if {$worst eq "" || $margin < $worst} {
        set worst $margin
        set worst_pin $port
        set worst_point $point
      }
      if {![dict exists $lowest $group] || $margin < [lindex [dict get $lowest $group] 0]} {
        dict set lowest $group [list $margin $pin]
      }
    }
    if {$worst eq ""} {
      set shown const
      set worst_point [dict get $design_point [lindex [split [get_full_name [lindex $pins 0]] /] end]]
    } else {
      set shown [format %.1f $worst]
    }
    puts $budgets [format "%-22s %-14s %-6s %5d %9s %9s %9.1f %9s %6.1f %s" $owner $group $side [llength $pins] \
      [worst max -through $pins] [worst min -through $pins] $reference $shown $worst_point $worst_pin]
  }
}
close $pin_table
close $budgets

# Reports
set report $out_dir/$tag.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
foreach group {bc res} {
  set pins [dict get $jumper_pins $group]
  if {[llength $pins]} {
    report_checks -path_delay max -through $pins -digits 1 >> $report
    report_checks -path_delay min -through $pins -digits 1 >> $report
  }
}
# The earliest path through each group's lowest pin, and the early clock
# path of every placement's reference register
set budget_report $out_dir/${tag}_budgets.rpt
file delete $budget_report
dict for {group entry} $lowest {
  report_checks -path_delay min -through [lindex $entry 1] -format full_clock_expanded -digits 1 >> $budget_report
}
foreach register $reference_registers {
  report_checks -path_delay min -from $register -format full_clock_expanded -digits 1 >> $budget_report
}
# The worst path of each boundary group, to set beside the views session's
set boundary_report $out_dir/${tag}_boundary.rpt
file delete $boundary_report
foreach path_delay {max min} {
  report_checks -path_delay $path_delay -from $top_registers -through $engine_inputs -format full_clock_expanded \
    -digits 1 >> $boundary_report
  report_checks -path_delay $path_delay -from $all_engine_registers -through $engine_inputs \
    -format full_clock_expanded -digits 1 >> $boundary_report
  report_checks -path_delay $path_delay -through $engine_outputs -to $top_registers -format full_clock_expanded \
    -digits 1 >> $boundary_report
}
check_setup -verbose > $out_dir/$tag.check_setup
puts "flat_timing: wrote $out_dir/$tag.result and $out_dir/budgets_$tag.txt"
