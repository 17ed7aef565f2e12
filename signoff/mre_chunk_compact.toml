include = "signoff/mre_chunk_compact.limits.toml"
design = "designs/mre_chunk_compact.json"

[files]
synth = "build/mre_chunk_compact/synth/mre_chunk.v"
def = "build/mre_chunk_compact/final.def"
gds = "build/mre_chunk_compact/final.gds"


# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_chunk.sdc"]
vars = { SIGNOFF_MODE = "func", PKT_PERIOD_PS = "1025.6", ACK_SHARE = "0.65", COMPLETION_READY_SHARE = "0.65", TEST_SHARE = "0.70" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_chunk.sdc"]
vars = { SIGNOFF_MODE = "shift", PKT_PERIOD_PS = "1025.6" }

# PORT BUDGETS
# Derived from the compact floorplan in the partition timing budgets of the plan
[[timing.port]]
name = ["txr_valid", "txr_slot*"]
modes = ["func"]
input_pct = [10, 75]

[[timing.port]]
name = ["txr_valid", "txr_slot*"]
modes = ["shift"]
input_pct = [1, 50]

[[timing.port]]
name = "txr_data*"
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["ack_valid", "ack_data*"]
modes = ["func"]
input_pct = [5, 65]

[[timing.port]]
name = ["ack_valid", "ack_data*"]
modes = ["shift"]
input_pct = [0.5, 50]

[[timing.port]]
name = ["ack_ready", "cmpl_ready"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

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
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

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
names = ["ack_data[0]", "ack_data[1]", "ack_data[2]", "ack_data[3]", "ack_data[4]", "ack_data[5]",
         "post_desc[116]", "post_desc[117]", "post_desc[118]", "post_desc[119]"]
reason = "reserved fields of the ack message and the post descriptor, which the interface specification ignores"

# MACROS OF THE OTHER LEVELS
# The testbench runs the whole top, so the slices' macros need their models here too.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
