include = "signoff/osb_port.limits.toml"
design = "designs/osb_port_filler.json"

[files]
synth = "build/filler/synth/synth.v"
def = "build/filler/port/final.def"
gds = "build/filler/port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/osb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osb_port.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/cells/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after global placement"

# Partition budgets. Every port is registered at the pin, and the SDC gives
# the top 600 ps of each cycle across the boundary, or 300 ps on the chains.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fetch_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "plc_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "sym_strobe"
input_ns = [0.0, 0.6]

[[coverage.exclude]]
module = "osb_sequencer"
text = ["default: begin"]
reason = "state codes 6 and 7 are never assigned, so no input reaches the default arm that returns them to IDLE"

[[allow]]
what = "unread_input"
names = ["fetch_rsp_chan"]
reason = "fetch answers are matched to their requests by order, as the interface specification says under Where requests meet, so the context tag beside them has no use inside the partition and its pin registers are removed in synthesis"

# The revision is an ECO on the routed base, whose outline and pins it keeps.
[frozen]
start = "build/osb_port/final.def"
keep = ["pins", "pin_order", "outline"]

# The revision was planned at about 2,000 cells per partition (specification,
# The filler revision), and the ECO may add no more. Cone copy adds the whole
# new cone of every changed register and sweeps the old one, repair adds its
# buffers, and each register that takes the new netlist's name counts once
# as added and once as removed. Base cells are held in place through the ECO.
[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "cells_moved"
max = 0

# the workload run of the revision in Verilator (record filler-synth, Bench)
[[goal]]
figure = "bench_symbol_cycles"
max = 18917
