# Input port buffers at their pins (engine, after global placement)
#
# buffer_ports gives each data input a buffer of its own before global
# placement, and the placer then pulls that buffer towards its loads, so the
# engine's own wire between the pin and its first cell can cross the whole
# partition (22.6 fF at res_in_data[165] of engine 1 in run 13). The views
# take the top's driver as a ramp at the pin, while flat timing carries the
# driver's edge through that wire, so a long wire there makes the views
# optimistic. Each input buffer goes back to the row point nearest its pin
# here; detailed placement then legalizes it, and the engine's own repair
# buffers the wire behind it.
#
# Inputs that feed the clock tree are left alone. An input whose only load is
# not a buffer is reported and left alone (none is expected).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Row segments, each as xMin yMin xMax yMax
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $rows]} {
  error "port_buffers: the block has no rows"
}

# The point of the rows nearest (x, y) where a cell of this width fits
proc port_buffers_row_point {rows x y width} {
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $width} {
      continue
    }
    set px [expr {min(max($x, $x0), $x1 - $width)}]
    set py $y0
    set distance [expr {abs($px - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

set moved 0
set left_alone {}
set farthest 0
set total_before 0
set total_after 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    lappend left_alone [$bterm getName]
    continue
  }
  set box [$inst getBBox]
  set before [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  set point [port_buffers_row_point $rows $pin_x $pin_y [[$inst getMaster] getWidth]]
  if {$point eq ""} {
    error "port_buffers: no row holds [[$inst getMaster] getName] for [$bterm getName]"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set after [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  set farthest [expr {max($farthest, $after)}]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
  incr moved
}

if {$moved == 0} {
  error "port_buffers: no input buffer found"
}
puts [format "port_buffers: %d input buffers moved to their pins, mean distance %.1f um before, %.1f um after, farthest %.1f um" \
  $moved [expr {$total_before / double($moved * $dbu)}] [expr {$total_after / double($moved * $dbu)}] [expr {$farthest / double($dbu)}]]
if {[llength $left_alone]} {
  puts "port_buffers: [llength $left_alone] inputs without a buffer of their own left alone: [lrange $left_alone 0 9]"
}
