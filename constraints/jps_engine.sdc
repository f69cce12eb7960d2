# jps_engine constraints, modes func and shift, in ps and fF
#
# A third mode, flow, is read by the layout flow only: the functional
# constraints with scan_en and test_mode left free and the input hold floor
# of shift, so that timing repair also sees the hold checks of shift.

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "jps_engine.sdc: unknown mode '$mode'"
}

# Core clock
set period [dict get {func 1250 shift 10000 flow 1250} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays get twice the
# cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# Test controls
# In func the tester is absent and the top holds scan_en and test_mode low,
# so scan multiplexers and clock-gate test enables stay on their functional
# inputs. In shift both are left free and timed as ordinary inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Boundary
# Sign-off drives every input from a BUFx4. The layout flow instead closes
# each data input for the slowest edge that the top may give it, and the
# engine's views limit the pin to that edge (max_transition), so that the top
# must stay within it. The broadcast inputs of row 0 are driven from under the
# strip with up to 320 ps at SS, the result inputs from the row above with up
# to 164 ps, and the controls, which the top buffers, with up to 33 ps (top of
# run 10 timed on its views). Hold is closed for a sharp edge.
set input_edges {
  {bc_in_*} 320
  {res_in_valid[*] res_in_data[*]} 200
  {res_out_ready[*]} 80
  {rst_n engine_id[*] bar_advance test_mode scan_en scan_in[*]} 60
}
if {$mode eq "flow"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  foreach {ports edge} $input_edges {
    set_input_transition -max $edge [get_ports $ports]
  }
  set_input_transition -min 10 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Each input gets 300 ps from its pin to its first register and each output
# 300 ps from its register to its pin, counted from the mean clock arrival at
# the registers. In shift the top's share is a quarter of the period.
# Hold, as rebudgeted from flat timing: every input is designed for data that
# changes right at the mean arrival (design point 0), and every output changes
# no earlier than 32 ps after it (design point 40 with the hold uncertainty).
# The first set, inputs at 25 ps and outputs at 40 ps, could not be held at
# FF: the top's registers hang on buffer chains balanced to the engines'
# registers at SS, and the engines' clock entry is a long wire whose delay
# shrinks less from SS to FF than the chains' cells do, so top registers
# launch into rst_n, bar_advance and the broadcast up to 19 ps before a 25 ps
# point at FF. The gap between the two floors (32 ps, up from 15) covers the
# spread of the engines' reference arrivals and the abutment jumpers.
# The flow mode keeps the 40 ps output floor, so that repair leaves a margin
# over the 32 ps budget at the engine's own output cells.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set outside_max [dict get {func 950 shift 2500 flow 950} $mode]
set output_floor [dict get {func 32 shift 32 flow 40} $mode]

set_input_delay {*}$outside -max $outside_max $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $outside_max [all_outputs]
set_output_delay {*}$outside -min -$output_floor [all_outputs]

# Flow mode only: scan_en and test_mode switch with the clock stopped or at
# the shift period, so their setup at the functional period is not a real
# path; their hold checks and the shift paths' hold checks stay.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
