include = "signoff/jps_engine.limits.toml"
design = "designs/jps_engine.json"
patience = 3

[files]
synth = "build/jps_engine/results/asap7/jps_engine/base/1_2_yosys.v"
odb = "build/jps_engine/results/asap7/jps_engine/eco/6_final.odb"
gds = "build/jps_engine/results/asap7/jps_engine/eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/jps_engine.sdc", "constraints/jps_engine_outputs.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jps_engine.sdc", "constraints/jps_engine_outputs.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Partition port budgets, one set for every placement of the engine: 300 ps
# from an input pin to its first register and from a register to an output
# pin, and, as rebudgeted from flat timing, inputs designed for data that
# changes at the mean clock arrival and outputs that change at least 32 ps
# after it (the specification's partition budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [-0.032, 0.95]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift the outside share is a quarter of the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after floorplan"

[[allow]]
what = "constant_output"
names = ["res_out_data[91]", "res_out_data[92]", "res_out_data[93]", "res_out_data[94]", "res_out_data[95]"]
reason = "bits 95:91 of a result are zero (interface, Results); bus 0 carries the engine's own results, the other buses pass on what the engine above sends"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no asynchronous reset or clock mux for test_mode to bypass; its clock gates take scan_en, and the port keeps one partition interface with the top, which reads test_mode"
