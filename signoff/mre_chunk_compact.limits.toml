kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# CLOCKS

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 1.0256

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# The core at 54% utilization of the netlist built for 1025.6 ps, in any rectangle that the top's outline calls for.
[[goal]]
figure = "die_area_um2"
min = 5330
max = 6000
