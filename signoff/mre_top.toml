include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"

[files]
synth = "build/mre_top/synth/mre_top.v"
def = "build/mre_top/final.def"
gds = "build/mre_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mre_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "mre_chunk"
lef = "build/mre_chunk/views/mre_chunk.lef"
gds = "build/mre_chunk/final.gds"
lib = { slow = "build/mre_chunk/views/mre_chunk_slow.lib", typical = "build/mre_chunk/views/mre_chunk_typ.lib", fast = "build/mre_chunk/views/mre_chunk_fast.lib" }

[[macro]]
name = "mre_slice"
lef = "build/mre_slice/views/mre_slice.lef"
gds = "build/mre_slice/final.gds"
lib = { slow = "build/mre_slice/views/mre_slice_slow.lib", typical = "build/mre_slice/views/mre_slice_typ.lib", fast = "build/mre_slice/views/mre_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["pkt_rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously; each reaches its domains only through a reset synchronizer, and the APB side synchronizes the packet reset to fail accesses during it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.acknowledge_q"]
reason = "the four-phase APB handshake: the request crosses into the packet domain and the acknowledge back, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_q", "u_apb.data_q", "u_apb.write_q"]
reason = "the access is held stable from one APB cycle before the request rises until the acknowledge returns, and is read only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data_q", "u_regs.response_error_q"]
reason = "the response is held while the acknowledge is high and is read only behind the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
