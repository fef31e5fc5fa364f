include = "signoff/osb_top.limits.toml"
design = "designs/osb_top_filler.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/filler/top/synth.v"
def = "build/filler/top/final.def"
gds = "build/filler/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/osb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osb_top.shift.sdc"]

[[macro]]
name = "osb_port"
lef = "build/filler/port/views/osb_port.lef"
gds = "build/filler/port/final.gds"
lib = { slow = "build/filler/port/views/osb_port_slow.lib", typical = "build/filler/port/views/osb_port_typical.lib", fast = "build/filler/port/views/osb_port_fast.lib" }
report = "build/signoff/osb_port_filler/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/cells/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.sv"]

# The register file decodes whole 32-bit words, and the interface
# specification (Registers) says that address bits [1:0] are ignored.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole 32-bit words, and the interface specification (Registers) says that address bits [1:0] are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after global placement"

# both resets are asynchronous pins, each with a two-stage synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous pins from outside the block"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive while the chains shift"

# The top's own chain ends stand anywhere in its region, and the partitions'
# scan ports pass straight through, so the chains keep 200 ps outside.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# the functional budgets also hold while the chains shift
[[timing.port]]
name = "cw_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "tx*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "plc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "sym_strobe"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[coverage.exclude]]
module = "osb_sequencer"
text = ["default: begin"]
reason = "state codes 6 and 7 are never assigned, so no input reaches the default arm that returns them to IDLE"

# The revision is an ECO on the routed base top, whose outline and pins it keeps.
[frozen]
start = "build/osb_top/final.def"
keep = ["pins", "pin_order", "outline"]

# The top's own change is one constant, BLOCK_ID, whose two low bits flip.
# Each bit reaches one input of the answer register through the register
# multiplexer, and the two old cones hold 11 cells in the routed base, so
# the copy and its repair are bounded at twice that. Base cells are held.
[[goal]]
figure = "cells_added"
max = 22

[[goal]]
figure = "cells_moved"
max = 0

# the workload run of the revision in Verilator (record filler-synth, Bench)
[[goal]]
figure = "bench_symbol_cycles"
max = 18917
