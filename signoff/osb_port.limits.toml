# osb_port: one port's symbol-builder partition, placed four times in osb_top
kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling at twice that
cells = 48000

# 3% static drop per rail, shared equally with osb_top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# estimated macro power
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline frozen for the filler netlist at 54%: 121.392 x 137.16 um
[[goal]]
figure = "die_area_um2"
max = 16651
