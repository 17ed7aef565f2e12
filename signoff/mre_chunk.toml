include = "signoff/mre_chunk.limits.toml"
design = "designs/mre_chunk.json"

[files]
synth = "build/mre_chunk/synth/mre_chunk.v"
def = "build/mre_chunk/final.def"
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

# PORT BUDGETS
# Derived from the top floorplan in the partition timing budgets of the plan
[[timing.port]]
name = ["txr_valid", "txr_slot*"]
modes = ["func"]
input_pct = [10, 75]

[[timing.port]]
name = "txr_data*"
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["ack_valid", "ack_ready", "ack_data*", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 80]
output_pct = [0, 80]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
