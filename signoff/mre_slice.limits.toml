kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# CLOCKS

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 1.0667

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# Fixed at RTL freeze: the core at 52% utilization.
[[goal]]
figure = "die_area_um2"
min = 13340
max = 13610
