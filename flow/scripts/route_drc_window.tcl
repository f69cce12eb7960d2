# The router's checker over one routed database, in windows of a given size
# (a process of its own, started by route_drc_repair.tcl)
#
# The checker works in windows of seven global-routing cells and marks
# shapes cut by a window's edge. route_drc_repair.tcl runs this twice with
# windows of different sizes and keeps the markers that both runs give.

read_db $::env(ROUTE_DRC_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
set die [$block getDieArea]
set step [expr {int($::env(ROUTE_DRC_WINDOW_UM) * [$block getDbUnitsPerMicron] / 7)}]
if {$step <= 0} {
  error "route_drc_window: window of $::env(ROUTE_DRC_WINDOW_UM) um"
}
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
file delete -force $::env(ROUTE_DRC_REPORT)
drt::check_drc -output_file $::env(ROUTE_DRC_REPORT) -marker_name window
set category [$block findMarkerCategory window]
if {$category eq "NULL"} {
  error "route_drc_window: the check wrote no marker category"
}
puts "ROUTE_DRC_MARKERS [$category getMarkerCount]"
