# Output edge budgets of the engine (design document, Partition port budgets)
#
# An output that reaches a neighbouring engine's input does so through an
# abutment jumper, a straight M5 wire without a buffer that the top cannot
# repair, so the edge at this pin is the edge at that input. Each such output
# carries its receiving input's budget (input_edges in jps_engine.sdc):
# bc_out_* feeds bc_in_* of the engine above, res_out_* feeds res_in_* of the
# engine below, and res_in_ready feeds res_out_ready of the engine above.
# Read by the engine's ECO round two (engine_eco_round2.tcl), which repairs
# against it, and by the engine's sign-off in both modes.
set_max_transition 320 [get_ports {bc_out_*}]
set_max_transition 200 [get_ports {res_out_valid[*] res_out_data[*]}]
set_max_transition 80 [get_ports {res_in_ready[*]}]
