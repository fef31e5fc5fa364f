include = "signoff/osb_port_1200.limits.toml"
design = "designs/osb_port_1200.json"

[files]
synth = "build/g1200/osb_port/synth.v"
def = "build/g1200/osb_port/final.def"
gds = "build/g1200/osb_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/osb_port_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osb_port_1200.shift.sdc"]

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

# the workload run of the revision in Verilator (record filler-synth, Bench)
[[goal]]
figure = "bench_symbol_cycles"
max = 18917
