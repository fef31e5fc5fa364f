# ijssel-osb

ijssel-osb is the downstream OFDM symbol builder of a remote-PHY CMTS
modulator, in ASAP7 at 1.125 GHz. It takes LDPC codewords on one 64-bit
credit-based stream and builds the 4K-FFT symbols of up to eight channels on
each of four RF ports: codeword bits on the data subcarriers at each
profile's loading, coded next-codeword pointers from the top of the symbol
down, pilots, excluded subcarriers and BCH-coded PLC cells. One hardened
partition, `osb_port` (seven SRAMs), serves one port and is placed four times
in the top, `osb_top` (five SRAMs: four codeword queues and the PLC queue,
the AXI4-Lite registers and the distribution of reset and strobe).

![osb_top placed, with its four osb_port copies](doc/images/osb_top_placed.png)

The picture is the top after placement (run `place-top-slices`): the three
partitions of the south row, `u_port0` in the north-east corner, the
codeword queues at the west edge of the top region and the keep-out of the
process and thermal monitor in the middle of it.

## Targets and results

Figures come from the runs named, at the commit given; `runs/` holds the
table of runs and a record of each. Timing at placement and global route is
at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, scan flops and
clock gates in, 5% OCV and 27 ps of setup uncertainty. Every figure that
involves the SRAMs rests on their typical-only timing view, derated by 10%,
and is an estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock | 1.125 GHz (888.9 ps) | partition +36.6 ps setup at placement, +8.4 ps at global route; top +32.1 ps and +22.2 ps | `place-pipelined`, `place-top-slices`, b50d771 |
| hold (ideal clocks) | 8 ps uncertainty | partition +4.4 ps, top +21.6 ps at global route, slow corner only | as above |
| cells, `osb_port` | 24,000 planned, 48,000 ceiling | 22,555 synthesized, 27,763 placed with taps and scan | `place-pipelined`, b50d771 |
| cells, `osb_top` own | 12,000 planned, 24,000 ceiling | 13,685 synthesized | `synth`, b50d771 |
| symbol period, six channels | at most 23,554 cycles | 18,917 cycles | bench run `workload` in the function check, a500f2a |
| testbench mutants | 26 of 30, and 14 of 20 in control logic | partition 29 of 30 and 17 of 20, top 29 of 30 and 19 of 20 | function checks `signoff-port-mutants2`, `signoff-top-mutants2`, a500f2a |
| utilization, partition | 54% with the `filler` netlist | 50.2% of the free area placed (`base`), 53.8% with the estimated `filler` cells; 76.9% with the macros counted | `place-pipelined` |
| outline | 1.4:1, channels at most 12 um | die 412.176 x 294.3 um (1.4005), partitions 121.392 x 140.4 um | `place-size`, `place-top-slices` |
| SLVT share | at most 28% per level | partition 3.9%, top 4.6% | `place-pipelined`, `place-top-slices` |
| scan chains | at most 600 flops (540 in `base`) | 12 chains of at most 460 flops per partition, 8 at the top | floorplan check, `place-pipelined` |
| static IR drop | 1.5% per level and rail | not yet measured | |
| DRC, LVS, antennas | as a stock block | not yet routed | |

## Status

Closed: the specification, the reference model, the RTL of both levels at
full size (33 SRAMs), the self-checking testbench, constraints of both modes
and levels, synthesis, floorplan, power grid, scan insertion and placement
of both levels with positive setup slack at the slow corner, the partition's
LEF and Liberty views, and CI.

Open: the clock trees, routing, GDS and the whole sign-off of both levels,
flat timing across the hierarchy, coverage in CI, the `filler` revision and
the RTL freeze. The design is not signed off. `signoff/pending` lists what
the sign-off command still finds failing, with its figure.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of both levels (testbench runs and mutants),
the partition's flow through global placement with its checks, equivalence
of the placed netlist with the RTL, the early sign-off of both levels and
the floorplan and scan check. Other targets: `make bench` (all testbench
runs), `make synth`, `make place-port-full`, `make place-top`,
`make views-port`, `make pictures`, `make scan-shift-port`,
`make reset-check`, and `make -C model` for the protocol models.

Required tools beside the open ones that the machine provides
(OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout): the sign-off command `signoff`, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools that `tools/`
names with their versions (`tools/README.rst`). Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst`: the design, its clocking and floorplan.
- `doc/interface.rst`: ports, registers, formats and resets, as verified.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings, their fixes and the tests
  that cover them.
- `doc/protocol_model.rst`: the model check of the fetch protocol.
