# Engine outputs that drive a neighbour through an abutment jumper, held to
# their edge budget (constraints/jps_engine_outputs.sdc) by the ECO's round
# two: each such output whose edge exceeds 90% of its budget on the routed
# extraction gets a BUFx4f of its own in the row nearest its pin, so that the
# engine's long wire lies behind that buffer. Upsizing the driver was tried
# first on the round-one database of ef4f952 and left res_in_ready[0] over
# 72 ps with a BUFx12f, since its 59 um of M3 set the edge.
proc jumper_output_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        lappend names $pin
      }
    }
  }
  return $names
}
proc jumper_output_row_point {x y width} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    if {$x1 - $x0 < $width} { continue }
    set px [expr {min(max($x, $x0), $x1 - $width)}]
    set distance [expr {abs($px - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $px $y0]
    }
  }
  return $best
}
proc jumper_output_buffers {} {
  set budgets {{bc_out_*} 320 {res_out_valid[*] res_out_data[*]} 200 {res_in_ready[*]} 80}
  foreach {ports budget} $budgets {
    set_max_transition [expr {0.9 * $budget}] [get_ports $ports]
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set added {}
  set over [jumper_output_violators]
  foreach pin $over {
    set bterm [$block findBTerm $pin]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set point [jumper_output_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$master getWidth]]
    set base [regsub -all {[][]} $pin _]
    set inst [odb::dbInst_create $block $master "jumper_out_buffer_$base"]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "${base}_inner"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
    lappend added $pin
  }
  source $::env(PROJECT_DIR)/constraints/jps_engine_outputs.sdc
  puts "jumper_outputs: [llength $added] outputs over 90% of their budget buffered at their pins: $added"
  return $added
}
