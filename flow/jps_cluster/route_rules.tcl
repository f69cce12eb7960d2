# Net rules ahead of global routing
source $::env(CLUSTER_FLOW)/clock_ndr.tcl
source $::env(CLUSTER_FLOW)/bus_layers.tcl
