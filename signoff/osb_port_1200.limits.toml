# osb_port at the 1.2 GHz speed grade: the filler netlist in the base outline
kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling at twice that
cells = 48000

# 3% static drop per rail, shared equally with osb_top_1200
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# estimated macro power at 1.125 GHz, scaled by 1.2 / 1.125 for the grade
[power]
macro_mw.fakeram_256x128 = 5.34
macro_mw.fakeram_256x64 = 3.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the outline of the 1.125 GHz grade: 121.392 x 137.16 um
[[goal]]
figure = "die_area_um2"
max = 16651
