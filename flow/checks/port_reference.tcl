# Port reference pins that the top's own sign-off run chose, one per clock

# The top's constraints count the port budgets from one register per clock,
# which its own sign-off run chose and wrote into its effective SDC. A
# session that reads the same constraints sets ::port_reference from it.
proc port_reference {reference_dir mode corner} {
  set reference_sdc $reference_dir/$mode/$corner/effective.sdc
  if {![file isfile $reference_sdc]} {
    set reference_sdc $reference_dir/$mode/effective.sdc
  }
  if {![file isfile $reference_sdc]} {
    error "no file $reference_sdc"
  }
  set reference_file [open $reference_sdc]
  set reference_text [read $reference_file]
  close $reference_file
  set reference_pins [dict create]
  foreach line [split $reference_text "\n"] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set reference_pins $clock $pin 1
    }
  }
  set reference [dict create]
  foreach clock {clk ring_clk} {
    if {![dict exists $reference_pins $clock]} {
      error "no reference pin for $clock in $reference_sdc"
    }
    set pins [dict keys [dict get $reference_pins $clock]]
    if {[llength $pins] != 1} {
      error "$clock has [llength $pins] reference pins in $reference_sdc: $pins"
    }
    dict set reference $clock [lindex $pins 0]
  }
  return $reference
}
