include = "signoff/fte_port.limits.toml"
design = "designs/fte_port.json"
patience = 2

[files]
synth = "build/fte_port/synth.v"
odb = "build/fte_port/final.odb"
gds = "build/fte_port/final.gds"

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
