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
