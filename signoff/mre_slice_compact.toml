include = "signoff/mre_slice_compact.limits.toml"
design = "designs/mre_slice_compact.json"

[files]
synth = "build/mre_slice_compact/synth/mre_slice.v"
def = "build/mre_slice_compact/final.def"
gds = "build/mre_slice_compact/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_slice.sdc"]
vars = { SIGNOFF_MODE = "func", PKT_PERIOD_PS = "1025.6", REPLICA_SHARE = "0.75", TEST_SHARE = "0.70" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.sdc"]
vars = { SIGNOFF_MODE = "shift", PKT_PERIOD_PS = "1025.6" }

# PORT BUDGETS
# Derived from the compact floorplan in the partition timing budgets of the plan
[[timing.port]]
name = ["rep_valid", "rep_desc*"]
modes = ["func"]
output_pct = [0, 75]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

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
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["pkt_rst_n"]
modes = ["func"]
reason = "the packet reset is asserted asynchronously and released through the level's own reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["dack_sack[15]"]
reason = "SACK bit 15 names PSN cum_psn + 16, which is always at or past the send pointer of a 16-entry ring, so it can never mark a received replica"

# MACROS OF THE OTHER LEVELS
# The testbench runs the whole top, so the chunk partition's macros need their models here too.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
