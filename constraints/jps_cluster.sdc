# jps_cluster constraints, modes func and shift, in ps and fF
#
# A third mode, flow, is read by the layout flow only: the functional
# constraints with scan_en and test_mode left free, so that timing repair
# also sees the scan paths' hold checks.

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "jps_cluster.sdc: unknown mode '$mode'"
}

# Clocks
set clk_period 1250
set ring_period 5000
if {$mode eq "shift"} {
  set clk_period 10000
  set ring_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock crossings
# clk and ring_clk come from unrelated sources, and only the ring head
# crosses between them: at the first stage of each two-flop synchronizer, and
# where the core samples the held target and data behind the synchronized
# request. Each crossing is bounded by one clk period instead of a setup
# relation, which keeps held data settled well before the request that
# samples it, and its hold is not checked. Every other path between the
# clocks stays timed.
#
# The layout flow swaps its flip-flops for scan flip-flops after it first
# reads these constraints, and the swap drops every exception that names a
# pin or a cell. Layout sessions, which set no sign-off mode or the flow
# mode, therefore bound the crossings by clock. Between the clocks they see
# only these crossings and, in shift, the scan enables of the ring head.
set layout_session [expr {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) in {"" flow}}]
if {$layout_session} {
  # Crossings bounded by clock in layout sessions
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
} else {
  set ring_sync_first [get_pins {u_ring_node.u_acknowledge_sync.stage1*/D u_ring_node.u_level_sync.stage1*/D}]
  set core_sync_first [get_pins {u_ring_control.u_request_sync.stage1*/D}]
  set held_registers [get_cells {u_ring_node.held_target* u_ring_node.held_data*}]
  # Crossings bounded at the synchronizers and held registers
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $ring_sync_first
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_first
  set_max_delay $clk_period -ignore_clock_latency -from $held_registers -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to $ring_sync_first
  set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_first
  set_false_path -hold -from $held_registers -to [get_clocks clk]
}

# Test controls
# In func the tester is absent and both pins are tied low outside the
# cluster, so scan multiplexers and clock-gate test enables stay on their
# functional inputs. In shift they are left free and timed as inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {ring_out_*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The engines are timed by their own slow and fast views. Their SRAMs have a
# typical view only, and get twice the cell derate where the engine netlists
# are linked in for flat timing. At this level alone the SRAM cells are not
# loaded, so nothing is applied.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# The engine views carry the engine's own derates. A check arc holds them as
# measured, and a delay arc holds the derated late arrival divided by the late
# cell derate above, which the global derate then gives back. A view has one
# delay arc per edge, so its early arrivals come from an early derate on the
# view cells. Each view's comment gives the largest one that keeps every
# early arrival at or before the engine's own, and 0.89 covers the three
# corners (0.8934 at SS is the smallest so far). This is the only derate that
# the view cells take beyond the global one; make check-views times the rule
# against the engine netlist at every corner.
set engine_views [get_lib_cells -quiet */jps_engine]
if {[llength $engine_views]} {
  set_timing_derate -early 0.89 -cell_delay $engine_views
}

# Engine result bits 95:91 of bus 0 are zero (interface, Results), and the
# engine's timing views give these pins no arc. Case analysis holds them at
# 0, so the merge stations and the engines below see a constant there
# instead of an unclocked input.
set constant_pins {}
foreach engine [get_cells -filter "ref_name == jps_engine" *] {
  foreach pin [get_pins -of_objects $engine] {
    if {[regexp {/res_out_data\[9[1-5]\]$} [get_full_name $pin]]} {
      lappend constant_pins $pin
    }
  }
}
if {[llength $constant_pins]} {
  set_case_analysis 0 $constant_pins
}

# Port groups
set engines [expr {[llength [get_ports {scan_in[*]}]] / 4 - 1}]
set ring_chains [list [expr {4 * $engines + 2}] [expr {4 * $engines + 3}]]
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 4 * ($engines + 1)} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set test_controls [get_ports {scan_en test_mode}]

# Port budgets
# Delays count from the mean clock arrival at the top's registers. In shift
# every port gets a quarter of the 10 ns period.
# Flat timing links the engines' netlists, whose registers would pull the
# mean away from the top's own. There port_reference names, for each clock,
# the register that the top's own run chose, so that both runs count the
# budgets from the same point.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set core_outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set ring_outside [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference ring_clk]]]
} else {
  set core_outside [at_mean_arrival clk]
  set ring_outside [at_mean_arrival ring_clk]
}

if {$mode in {func flow}} {
  set stream_in 500
  set stream_out 560
  set ring_in 2000
  set ring_out 2000
  set other_in 500
  set other_out 560
} else {
  set stream_in 2500
  set stream_out 2500
  set ring_in 2500
  set ring_out 2500
  set other_in 2500
  set other_out 2500
}

# streams
set_input_delay {*}$core_outside -max $stream_in $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_out $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# ring
set_input_delay {*}$ring_outside -max $ring_in $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_out $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
set_input_delay {*}$core_outside -max $other_in $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $other_out $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $other_in $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $other_out $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# test controls
# These are given against clk alone, as the port budgets list them. A second
# set against ring_clk would also reach every clk register as a path from
# ring_clk, and would need a crossing exception there. The ring head's
# registers see them from clk, timed at the shift period.
set_input_delay {*}$core_outside -max $other_in $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# Resets
# rst_n and ring_rst_n assert asynchronously and reach only the reset
# synchronizers, so their release has no fixed relation to either clock.
# The wire from the pin is bounded by one period of the clock it is released
# into, which keeps the specified minimum reset length valid, and removal is
# not checked.
set_input_delay {*}$core_outside -max $other_in [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max $other_in [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Flow mode only: scan_en and test_mode switch with the clocks stopped or at
# the shift period, so their setup at the functional period is not a real
# path; their hold checks and the shift paths' hold checks stay.
if {$mode eq "flow"} {
  set_false_path -setup -from $test_controls
}
