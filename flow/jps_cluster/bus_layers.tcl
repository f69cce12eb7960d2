# Planned layers of the spine runs and the strip's result runs
#
# The global router of this OpenROAD keeps a layer range of its own only for
# clock nets that reach no register clock pin, and it has no per-net range
# for signal nets. Every net of a planned run is therefore typed CLOCK while
# it is globally routed, which puts it in the clock range (M4 to M7, so
# vertical wire on M5 and M7 and horizontal wire on M4 and M6), and
# bus_layers_release.tcl types it SIGNAL again before detailed routing,
# which follows its guides. Sourced ahead of every global route of the top,
# whole or incremental, so that a net that repair has added to a run is
# typed as well.

set bus_block [ord::get_db_block]

# Clock range of the floorplan (MIN_CLK_ROUTING_LAYER to MAX_ROUTING_LAYER)
set bus_tech [ord::get_db_tech]
set bus_range [list [$bus_block getMinLayerForClock] [$bus_block getMaxLayerForClock]]
if {$bus_range ne [list [[$bus_tech findLayer M4] getRoutingLevel] [[$bus_tech findLayer M7] getRoutingLevel]]} {
  utl::error FLW 944 "bus_layers: the clock layer range is levels $bus_range, the bus plan needs M4 to M7"
}

proc bus_layers_passing {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# A run is the net at the engine pin and every net joined to it through
# buffers and inverters, towards the driver for an input pin and towards the
# loads for an output pin.
proc bus_layers_run {iterm} {
  set towards_driver [$iterm isInputSignal]
  set start [$iterm getNet]
  if {$start eq "NULL"} {
    return {}
  }
  set nets [dict create [$start getName] $start]
  set pending [list $start]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach net_iterm [$net getITerms] {
      set inst [$net_iterm getInst]
      if {[[$inst getMaster] isBlock] || ![bus_layers_passing $inst]} {
        continue
      }
      if {[$net_iterm isOutputSignal] != $towards_driver} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$other isInputSignal] == $towards_driver && ![dict exists $nets [$other_net getName]]} {
          dict set nets [$other_net getName] $other_net
          lappend pending $other_net
        }
      }
    }
  }
  return [dict values $nets]
}

# Spine pins of every engine, result pins of the row 0 engines
set bus_engines {}
foreach inst [$bus_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bus_engines $inst
  }
}
if {![llength $bus_engines]} {
  utl::error FLW 940 "bus_layers: no engines in the block"
}
set bus_bottom {}
foreach inst $bus_engines {
  set y [[$inst getBBox] yMin]
  if {$bus_bottom eq "" || $y < $bus_bottom} {
    set bus_bottom $y
  }
}

set bus_runs {}
foreach inst $bus_engines {
  foreach pin {bar_done bar_advance rst_n} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 941 "bus_layers: [$inst getName]/$pin is not connected"
    }
    lappend bus_runs $iterm
  }
  if {[[$inst getBBox] yMin] == $bus_bottom} {
    foreach iterm [$inst getITerms] {
      if {[string match res_out_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend bus_runs $iterm
      }
    }
  }
}

set bus_nets [dict create]
foreach iterm $bus_runs {
  foreach net [bus_layers_run $iterm] {
    dict set bus_nets [$net getName] $net
  }
}
set bus_new {}
foreach net [dict values $bus_nets] {
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
    lappend bus_new $net
  }
}
utl::info FLW 942 "bus_layers: [llength $bus_runs] runs, [dict size $bus_nets] nets in the clock layer range, [llength $bus_new] newly typed"
