include = "signoff/osb_top_1200.limits.toml"
design = "designs/osb_top_1200.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/g1200/osb_top/synth.v"
def = "build/g1200/osb_top/final.def"
gds = "build/g1200/osb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/osb_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osb_top_1200.shift.sdc"]

[[macro]]
name = "osb_port"
lef = "build/g1200/osb_port/views/osb_port.lef"
gds = "build/g1200/osb_port/final.gds"
lib = { slow = "build/g1200/osb_port/views/osb_port_slow.lib", typical = "build/g1200/osb_port/views/osb_port_typical.lib", fast = "build/g1200/osb_port/views/osb_port_fast.lib" }
report = "build/g1200/signoff/osb_port_1200/report.json"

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

# the workload run of the revision in Verilator (record filler-synth, Bench)
[[goal]]
figure = "bench_symbol_cycles"
max = 18917
