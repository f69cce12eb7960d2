# Port timing of a hardened level with sign-off's derates, and its Liberty view
#
# write_timing_model leaves out the derates, takes every check with a sharp
# edge at both pins and gives one clock-to-output arc per edge from the late
# paths. We keep its library for the pins, buses and capacitances and
# replace every port arc with tables measured here on the derated netlist:
# checks over the clock pin's and the data pin's transition, and
# clock-to-output arrivals over the clock pin's transition and the load.
#
# A check arc is written as measured, with the derates inside, since no
# level derates a check. A delay arc is the derated late arrival divided by
# the late cell derate of the level above, which that level applies to every
# cell, so the view gives back the derated arrival exactly. The early arrival
# is covered by an early derate on the view cell at the level above, and the
# largest derate that covers every arc is reported.

proc port_view_fail {message} {
  puts "port_view: FAIL, $message"
  exit 1
}

# Slack of one port pin and edge, or "" where no path is timed
proc port_view_slack {port property} {
  set value [get_property $port $property]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Measurement
# clock_of: each data port's clocks, those of its delays in the constraints.
# A port with several gets one arc set, against the first, whose slack
# covers its paths to the registers of every clock. Every port gets a delay of 0 from its
# clock's edge at the clock pin, and the uncertainty is set aside, so that a
# setup check is the period less the slack, a hold check the negated hold
# slack, and an output's late arrival the period less its slack. Every clock
# pin gets the same transition at each point.
proc port_view_setup {clock_of} {
  set period [dict create]
  dict for {name clocks} $clock_of {
    set port [get_ports $name]
    set clock [lindex $clocks 0]
    dict set period $name [get_property [get_clocks $clock] period]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  return $period
}

proc port_view_ports {clock_of direction} {
  set ports {}
  dict for {name clock} $clock_of {
    set port [get_ports $name]
    if {[get_property $port direction] eq $direction} {
      lappend ports $port
    }
  }
  return $ports
}

# Checks at every input over the clock and data transitions
proc port_view_measure_inputs {clock_of clock_slews data_slews} {
  set period [port_view_setup $clock_of]
  set inputs [port_view_ports $clock_of input]
  set clock_ports [get_ports [lsort -unique [concat {*}[dict values $clock_of]]]]
  set table [dict create]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        set name [get_name $port]
        set cycle [dict get $period $name]
        foreach edge {rise fall} {
          set setup [port_view_slack $port slack_max_$edge]
          set hold [port_view_slack $port slack_min_$edge]
          dict lappend table [list $name setup_$edge] [expr {$setup eq "" ? "" : $cycle - $setup}]
          dict lappend table [list $name hold_$edge] [expr {$hold eq "" ? "" : -$hold}]
        }
      }
    }
  }
  return $table
}

# Clock-to-output arrivals and output transitions over the clock transition,
# at one load. The timer keeps the delays of a port's first load when set_load
# changes it again on an annotated net, so each load is measured in a session
# of its own, with the load set before the first timing update.
proc port_view_measure_outputs {clock_of clock_slews load} {
  set period [port_view_setup $clock_of]
  set outputs [port_view_ports $clock_of output]
  set clock_ports [get_ports [lsort -unique [concat {*}[dict values $clock_of]]]]
  set_load $load $outputs
  set table [dict create]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port $outputs {
      set name [get_name $port]
      set cycle [dict get $period $name]
      foreach edge {rise fall} {
        set late [port_view_slack $port slack_max_$edge]
        set early [port_view_slack $port slack_min_$edge]
        dict lappend table [list $name late_$edge] [expr {$late eq "" ? "" : $cycle - $late}]
        dict lappend table [list $name early_$edge] $early
        dict lappend table [list $name slew_$edge] [get_property $port slew_max_$edge]
      }
    }
  }
  return $table
}

# Output tables of all loads, each read from its session's file, as rows
# over the clock transition and columns over the load
proc port_view_merge_outputs {files} {
  set merged [dict create]
  foreach path $files {
    set file [open $path]
    set table [read $file]
    close $file
    dict for {key values} $table {
      dict lappend merged $key $values
    }
  }
  set result [dict create]
  dict for {key columns} $merged {
    set values {}
    for {set row 0} {$row < [llength [lindex $columns 0]]} {incr row} {
      foreach column $columns {
        lappend values [lindex $column $row]
      }
    }
    dict set result $key $values
  }
  return $result
}

# Values of one figure as Liberty rows, or "" when none was timed. Every
# point must be timed, or none.
proc port_view_rows {values columns scale name figure} {
  set timed [lsearch -all -inline -not -exact $values ""]
  if {![llength $timed]} {
    return ""
  }
  if {[llength $timed] != [llength $values]} {
    port_view_fail "$name $figure is timed at [llength $timed] of [llength $values] points: $values"
  }
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $columns} {
    set row {}
    foreach value [lrange $values $start [expr {$start + $columns - 1}]] {
      lappend row [format %.3f [expr {$value * $scale}]]
    }
    lappend rows "\"[join $row {, }]\""
  }
  return [join $rows ", \\\n            "]
}

# Liberty rewrite
# base: write_timing_model's library. limits: each input pin's transition
# limit. late_derate: the late cell derate of the level above.
proc port_view_write {base output clock_of measured clock_slews data_slews loads limits late_derate} {
  set file [open $base]
  set lines [split [read $file] "\n"]
  close $file

  set index_clock [join $clock_slews ", "]
  set index_data [join $data_slews ", "]
  set index_load [join $loads ", "]
  set templates [list \
    "  lu_table_template(port_view_check) \{" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    "    index_1(\"$index_clock\");" \
    "    index_2(\"$index_data\");" \
    "  \}" \
    "  lu_table_template(port_view_delay) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"$index_clock\");" \
    "    index_2(\"$index_load\");" \
    "  \}"]

  set result {}
  set pin ""
  set pin_depth 0
  set depth 0
  set skip_depth -1
  set base_arcs [dict create]
  set written [dict create]
  set clock_pins [lsort -unique [concat {*}[dict values $clock_of]]]
  set smallest_ratio 1e9
  set smallest_at ""
  foreach line $lines {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]

    if {[regexp {^\s*cell\s*\(} $line]} {
      lappend result {*}$templates
    }

    # Arcs of write_timing_model are dropped
    if {$skip_depth >= 0} {
      if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        dict lappend base_arcs $pin $type
      }
      incr depth [expr {$opens - $closes}]
      if {$depth <= $skip_depth} {
        set skip_depth -1
      }
      continue
    }
    if {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      if {![dict exists $clock_of $pin]} {
        if {[lsearch -exact $clock_pins $pin] >= 0} {
          lappend result $line
          incr depth [expr {$opens - $closes}]
          continue
        }
        port_view_fail "$pin has an arc in $base but no clock to be measured against"
      }
      set skip_depth $depth
      incr depth [expr {$opens - $closes}]
      continue
    }

    if {[regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> indent name]} {
      set pin $name
      set pin_capacitance ""
      set pin_indent $indent
      set pin_depth $depth
      lappend result $line
      incr depth [expr {$opens - $closes}]
      continue
    }

    if {[dict exists $clock_of $pin] && [regexp {^\s*direction\s*:\s*input\s*;} $line]} {
      lappend result $line
      if {![dict exists $limits $pin]} {
        port_view_fail "input $pin has no transition limit"
      }
      lappend result "${pin_indent}  max_transition : [dict get $limits $pin];"
      incr depth [expr {$opens - $closes}]
      continue
    }
    if {[dict exists $clock_of $pin] && [regexp {^\s*max_transition\s*:} $line]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> capacitance]} {
      set pin_capacitance $capacitance
    }

    incr depth [expr {$opens - $closes}]
    if {$pin ne "" && $depth == $pin_depth} {
      # Closing brace of the pin: its measured arcs go in ahead of it
      if {[dict exists $clock_of $pin]} {
        set clock [lindex [dict get $clock_of $pin] 0]
        set inner "${pin_indent}    "
        foreach {type prefix} {setup_rising setup hold_rising hold} {
          if {![dict exists $measured [list $pin ${prefix}_rise]]} {
            break
          }
          set rise [port_view_rows [dict get $measured [list $pin ${prefix}_rise]] [llength $data_slews] 1.0 $pin ${prefix}_rise]
          set fall [port_view_rows [dict get $measured [list $pin ${prefix}_fall]] [llength $data_slews] 1.0 $pin ${prefix}_fall]
          if {$rise eq "" && $fall eq ""} {
            continue
          }
          lappend result "${pin_indent}  timing() \{" "${inner}related_pin : \"$clock\";" "${inner}timing_type : $type;"
          foreach {group rows} [list rise_constraint $rise fall_constraint $fall] {
            if {$rows ne ""} {
              lappend result "${inner}${group}(port_view_check) \{" "${inner}  values($rows);" "${inner}\}"
            }
          }
          lappend result "${pin_indent}  \}"
          dict lappend written $pin $type
        }
        if {[dict exists $measured [list $pin late_rise]]} {
          # The timer adds the output pin's own capacitance, the engine's
          # wire to the pin, to the load, so the loads are indexed with it.
          if {$pin_capacitance eq ""} {
            port_view_fail "output $pin has no capacitance in $base"
          }
          set totals {}
          foreach load $loads {
            lappend totals [format %.3f [expr {$load + $pin_capacitance}]]
          }
          set index "${inner}  index_1(\"[join $clock_slews {, }]\");\n${inner}  index_2(\"[join $totals {, }]\");"
          set groups {}
          foreach edge {rise fall} {
            set late [port_view_rows [dict get $measured [list $pin late_$edge]] [llength $loads] [expr {1.0 / $late_derate}] $pin late_$edge]
            if {$late eq ""} {
              continue
            }
            set slew [port_view_rows [dict get $measured [list $pin slew_$edge]] [llength $loads] 1.0 $pin slew_$edge]
            lappend groups "${inner}cell_$edge\(port_view_delay) \{" $index "${inner}  values($late);" "${inner}\}" \
              "${inner}${edge}_transition(port_view_delay) \{" $index "${inner}  values($slew);" "${inner}\}"
            foreach early [dict get $measured [list $pin early_$edge]] late [dict get $measured [list $pin late_$edge]] {
              set ratio [expr {$early / ($late / $late_derate)}]
              if {$ratio < $smallest_ratio} {
                set smallest_ratio $ratio
                set smallest_at "$pin $edge"
              }
            }
          }
          if {[llength $groups]} {
            lappend result "${pin_indent}  timing() \{" "${inner}related_pin : \"$clock\";" "${inner}timing_type : rising_edge;" \
              {*}$groups "${pin_indent}  \}"
            dict lappend written $pin rising_edge
          }
        }
      }
      set pin ""
    }
    lappend result $line
  }

  # Every arc of write_timing_model is replaced by one of the same type
  dict for {name types} $base_arcs {
    set have [expr {[dict exists $written $name] ? [lsort [dict get $written $name]] : {}}]
    if {[lsort -unique $types] ne [lsort -unique $have]} {
      port_view_fail "$name has arcs {[lsort -unique $types]} from write_timing_model and {$have} measured"
    }
  }
  set added 0
  dict for {name types} $written {
    if {![dict exists $base_arcs $name]} {
      incr added
    }
  }

  # The early derate that the view needs on its cell goes into the
  # library's comment, where the level above and the check read it.
  set text [join $result "\n"]
  set note [format "delay arcs are late arrivals over a late cell derate of %s; early arrivals need an early cell derate of at most %.4f on this cell" \
    $late_derate [expr {floor($smallest_ratio * 10000) / 10000.0}]]
  if {![regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$note\";" text]} {
    port_view_fail "no library comment in $base"
  }
  set file [open $output w]
  puts -nonewline $file $text
  close $file
  return [list $smallest_ratio $smallest_at [dict size $written] $added]
}
