include = "signoff/mre_chunk.limits.toml"
design = "designs/mre_chunk.json"

[files]
synth = "build/mre_chunk/synth/mre_chunk.v"
def = "build/mre_chunk/place.def"
gds = "build/mre_chunk/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_chunk.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_chunk.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
