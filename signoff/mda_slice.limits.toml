# Matheson-MDA slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_64x64 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
min = 11000
max = 11700
