# Routing check of the whole block after an ECO's detailed route, and a
# reroute of the nets that it marks
#
# The router's last iteration can report no violation while its own checker,
# run over the finished block, still marks one: the clean checkout of 6f6be4c
# left an M3 corner spacing between the scan enable net net3553 and
# u_update.u_normal.c0_e2[13] in the engine after its ECO route, and
# sign-off's routing check failed on it.
#
# The checker works in windows and marks shapes that a window's edge cuts,
# so each round writes the database, checks it in two processes with windows
# of 9 and 13 um, and keeps the markers (type, layer and box) that both give;
# their edges meet only at the die's origin within 117 um. Every signal net
# that a kept marker names loses its wires and is routed again on its
# guides; other nets keep their wires. A kept marker that names no signal
# net, a check that fails or writes no count, or any marker left after the
# last round stops the stage.
#
# Call inside the engine ECO's session (engine_eco.tcl), whose global router
# holds the block's guides, after its detailed route: route_drc_repair LABEL
# ROUNDS. The ECO's eco_route routes, and its eco_access_nets gives the nets
# of pins that stopped an earlier attempt with DRT-1231.

set ::route_drc_scripts [file dirname [file normalize [info script]]]

proc route_drc_markers {report} {
  set markers [dict create]
  set in [open $report]
  set type ""
  while {[gets $in line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set srcs ""
      continue
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
      continue
    }
    if {[regexp {^\s*bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      dict set markers "$type|$layer|$box" [string trim $srcs]
    }
  }
  close $in
  return $markers
}

proc route_drc_window {odb window report} {
  set log [file rootname $report].log
  set status [catch {
    exec env ROUTE_DRC_ODB=$odb ROUTE_DRC_WINDOW_UM=$window ROUTE_DRC_REPORT=$report \
      [info nameofexecutable] -exit -no_splash -threads $::env(NUM_CORES) \
      $::route_drc_scripts/route_drc_window.tcl > $log 2>@1
  } message]
  if {$status} {
    utl::error FLW 981 "route_drc_repair: the check in $window um windows failed ($message), see $log"
  }
  set count ""
  set in [open $log]
  while {[gets $in line] >= 0} {
    regexp {^ROUTE_DRC_MARKERS (\d+)$} $line -> count
  }
  close $in
  if {$count eq ""} {
    utl::error FLW 982 "route_drc_repair: the check in $window um windows wrote no marker count, see $log"
  }
  if {$count == 0} {
    return [dict create]
  }
  if {![file exists $report]} {
    utl::error FLW 983 "route_drc_repair: $count markers and no report $report"
  }
  set markers [route_drc_markers $report]
  if {[dict size $markers] == 0} {
    utl::error FLW 984 "route_drc_repair: $count markers, none read from $report"
  }
  return $markers
}

proc route_drc_repair {label rounds} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set stem $::env(REPORTS_DIR)/${label}_drc_$round
    set odb $stem.odb
    odb::write_db [ord::get_db] $odb
    set first [route_drc_window $odb 9 ${stem}_w9.rpt]
    set second [route_drc_window $odb 13 ${stem}_w13.rpt]
    file delete -force $odb
    set kept [dict create]
    dict for {key srcs} $first {
      if {[dict exists $second $key]} {
        dict set kept $key $srcs
      }
    }
    set nets [dict create]
    set out [open $stem.rpt w]
    dict for {key srcs} $kept {
      puts $out "$key: $srcs"
      set named 0
      foreach src [split $srcs " "] {
        if {![regexp {^net:(.+)$} $src -> name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\[ [ \\] ]} $name]]
        }
        if {$net eq "NULL"} {
          close $out
          utl::error FLW 985 "route_drc_repair: marker $key names net $name, which the block does not hold"
        }
        if {[$net isSpecial]} {
          continue
        }
        dict set nets [$net getName] $net
        incr named
      }
      if {$named == 0} {
        close $out
        utl::error FLW 986 "route_drc_repair: marker $key ($srcs) names no signal net to route again"
      }
    }
    close $out
    utl::info FLW 987 "route_drc_repair $label round $round: [dict size $first] and [dict size $second] markers in 9 and 13 um windows, [dict size $kept] in both, [dict size $nets] nets"
    if {[dict size $kept] == 0} {
      return
    }
    if {$round > $rounds} {
      utl::error FLW 988 "route_drc_repair $label: [dict size $kept] markers left after $rounds rounds, see $stem.rpt"
    }
    set nets [dict merge $nets [eco_access_nets]]
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWireType] eq "FIXED"} {
        utl::error FLW 989 "route_drc_repair $label: marked net $name has fixed wires"
      }
      utl::info FLW 990 "route_drc_repair $label: routing $name again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    eco_route ${stem}_route.rpt
  }
}
