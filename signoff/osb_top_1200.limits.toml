# osb_top at the 1.2 GHz speed grade: four osb_port_1200 partitions, codeword
# and PLC queues, registers, in the outline of the 1.125 GHz grade
kind = "block"
kit = "asap7"

# planned 12,000 cells of its own; ceiling at twice that
cells = 24000

# 3% static drop per rail, shared equally with osb_port_1200
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# estimated power of the top's own memories at 1.125 GHz, scaled by
# 1.2 / 1.125; the 256x128 memories stand only inside osb_port_1200
[power]
macro_mw.fakeram_256x64 = 3.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.027]

# divided by two from clk outside the block, edges aligned
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The budgets outside the block are those of the 1.125 GHz grade, since the
# encoders across the die, the interleavers and the AXI4-Lite master are not
# timed again for this grade.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# codeword stream and credits, from encoders across the die
[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# port streams to the abutting time interleavers
[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "plc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.400]

# against axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# six channels in the shortest 4K symbol: 4288 samples at 204.8 MHz is
# 25125 cycles at 1.2 GHz
[[goal]]
figure = "bench_symbol_cycles"
max = 25125

# the outline of the 1.125 GHz grade: 412.176 x 294.3 um
[[goal]]
figure = "die_area_um2"
max = 121304
