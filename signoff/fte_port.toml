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
