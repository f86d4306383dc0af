include = "signoff/fte_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/fte_top/1_2_yosys.v"
odb = "build/flow/fte_top/6_final.odb"
gds = "build/flow/fte_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fte_port"
lef = "build/flow/fte_port/fte_port.lef"
gds = "build/flow/fte_port/6_final.gds"
lib = { slow = "build/flow/fte_port/fte_port_slow.lib", typical = "build/flow/fte_port/fte_port_typical.lib", fast = "build/flow/fte_port/fte_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/fte_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fte_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# port budgets of the scan and shift modes, and the drive and load of every port
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
