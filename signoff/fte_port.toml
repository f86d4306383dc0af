include = "signoff/fte_port.limits.toml"
design = "designs/fte_port.json"
patience = 2

[files]
synth = "build/flow/fte_port/1_2_yosys.v"
odb = "build/flow/fte_port/6_final.odb"
gds = "build/flow/fte_port/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/fte_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fte_port/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# port budgets: the register side of each boundary path, the top's PIPE budget plus its port
# buffer, and the register port's share of its 4 ns period
[[timing.port]]
name = "pipe_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
