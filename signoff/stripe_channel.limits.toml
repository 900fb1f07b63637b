kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline fixed at base RTL freeze: 105.408 x 146.880 um, for both revisions
[[goal]]
figure = "die_area_um2"
min = 15482.0
max = 15482.7
