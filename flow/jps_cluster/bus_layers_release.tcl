# Planned bus runs back to signal nets after global routing
#
# Repair during global routing adds buffers to the runs. The resizer gives a
# new net the type of the net that it splits, so these nets are normally in
# the clock range already. Any net of a run that is still a signal net here is
# typed by bus_layers.tcl and routed again before every run is typed SIGNAL.

source $::env(CLUSTER_FLOW)/bus_layers.tcl

# A net is rerouted only once a pin of it has changed, so one load of each is
# disconnected and connected again.
if {[llength $bus_new]} {
  global_route -start_incremental
  foreach net $bus_new {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_bus_layers.rpt
}

foreach net [dict values $bus_nets] {
  $net setSigType SIGNAL
}
utl::info FLW 943 "bus_layers: [dict size $bus_nets] nets typed SIGNAL again, [llength $bus_new] routed again"

# The detailed router keeps close to a net's guides but has no layer range of
# its own. Where a run's guide lay on M4 alone, it made the run's short
# vertical jogs between M4 tracks on M3 (59 of the 76 pieces below M4 on run
# 13's top were such jogs, 0.01 to 0.5 um, the rest stubs from a pin past its
# 1 um). Each run net therefore also gets a guide on M5 over each of its M4
# guides and one on M4 under each of its M5 guides, so that the jogs have a
# guided layer inside the plan. A copy that the net already has is not made
# again, as this script runs after every global route of the top.
set bus_m4 [$bus_tech findLayer M4]
set bus_m5 [$bus_tech findLayer M5]
set bus_guides_added 0
foreach net [dict values $bus_nets] {
  set have [dict create]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set have [list [[$guide getLayer] getName] {*}$coords] 1
    lappend guides [list [[$guide getLayer] getName] $coords $box]
  }
  foreach item $guides {
    lassign $item layer coords box
    if {$layer eq "M4"} {
      set other $bus_m5
    } elseif {$layer eq "M5"} {
      set other $bus_m4
    } else {
      continue
    }
    set key [list [$other getName] {*}$coords]
    if {[dict exists $have $key]} {
      continue
    }
    odb::dbGuide_create $net $other $other $box 0
    dict set have $key 1
    incr bus_guides_added
  }
}
utl::info FLW 947 "bus_layers: $bus_guides_added guides added, on M5 over M4 guides and on M4 under M5 guides of the runs"
