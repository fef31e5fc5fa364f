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

The picture is the top after placement (run `route-top-final`): the three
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
| clock, partition | 1.125 GHz (888.9 ps); setup at SS, hold at SS and FF | SIGNOFF PASS: setup +11.6 ps (SS), hold +9.2 ps (FF), in both modes | `signoff-port` on `route-skew`, d6745e9 |
| clock, top | as above | sign-off slack passes: setup +39.9 ps (SS), hold +8.7 ps (FF), in both modes; flat timing of both levels +13.3 ps setup at SS, +9.2 ps hold at FF | `signoff-top` and `flat-timing` on `route-top-final`, a3e22aa |
| cells, `osb_port` | 24,000 planned, 48,000 ceiling | 22,548 synthesized; 25,247 placed without taps and fill | `signoff-port`, d6745e9 |
| cells, `osb_top` own | 12,000 planned, 24,000 ceiling | 13,676 synthesized; 22,062 placed without taps and fill; 103,806 in all levels | `signoff-top`, a3e22aa |
| symbol period, six channels | at most 23,554 cycles | 18,917 cycles | bench run `workload`, a500f2a |
| testbench coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff-port-coverage2`, `signoff-top-final-coverage2`, bc1079a |
| testbench mutants | 26 of 30, and 14 of 20 in control logic | partition 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | `signoff-port-mutants3`, `signoff-top-mutants3`, bc1079a |
| utilization, partition | 54% with the `filler` netlist | frozen outline: `base` 52.8%, `filler` 53.7% of the free area; sign-off's `utilisation_pct` 78.70% and 79.07% | `freeze-outline`, `freeze-outline-filler`, 99aec98 |
| outline | 1.4:1, channels at most 12 um | die 412.176 x 294.3 um (1.4005), partitions 121.392 x 137.16 um, channels of 12 um and 3.99 um at the north and south edges | `freeze-outline`, 99aec98 |
| SLVT share | at most 28% per level | partition 5.7%, top 4.8% at placement | `freeze-outline` |
| scan chains | at most 600 flops (540 in `base`) | partition 12 chains of at most 460, top 8 of at most 516; all 56 chains shift through the routed top | floorplan check; `make scan-shift-top` on `route-top-final` |
| clock skew at port registers | 5% of the period or 30 ps of the mean | partition 5.8 ps at SS, 9.6 ps at FF (44.4 ps allowed); top 13.8 ps at SS | `signoff-port`, d6745e9; `signoff-top`, a3e22aa |
| static IR drop | 1.5% per level and rail | partition 0.86% VDD, 1.03% VSS (estimate: the SRAM power is estimated); top not measured: its power run stops on the locked power entry for a memory the top does not hold (pending) | `signoff-port`, d6745e9; `signoff-top`, a3e22aa |
| DRC, LVS | as a stock block | both levels: 0 router violations, 0 judged deck markers, LVS passes | `signoff-port`, d6745e9; `signoff-top`, a3e22aa |

## Status

Closed: the specification, the reference model, the RTL of both levels at
full size (33 SRAMs), the self-checking testbench with mutants and coverage,
constraints of both modes and levels, synthesis, floorplan, power grid, scan
insertion, placement of both levels, the partition's clock tree, routing and
GDS, and CI. The RTL is frozen at a500f2a (the last change to `rtl/`), and
the outline at 99aec98 (partition 121.392 x 137.16 um, die 412.176 x
294.3 um). The `filler` revision stands as RTL and test patches in
`eco/filler/`, which `make filler` applies to a copy, tests and synthesizes
(22,807 cells, 252 more than `base`).

The partition signs off: its whole sign-off in the frozen outline gives
SIGNOFF PASS (record `signoff-port`).

Open: the design is not signed off, because the top is not. The top's
whole sign-off on `route-top-final` ends SIGNOFF OPEN: 27 checks pass, and
power and IR drop do not run. The top's locked limits give a power entry
for the 256x128 memory, which the top holds only inside the partitions, and
the command stops on it; the two items stand in `signoff/pending` with that
reason, and the top's power and drop are unmeasured. The records are in
`runs/` (`route-top-final`, `signoff-top`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of both levels (testbench runs and mutants),
the partition's flow through global placement with its checks, equivalence
of the placed netlist with the RTL, the early sign-off of both levels and
the floorplan and scan check, and the checks that the abstract's pin cut
and the register renaming refuse bad input. Other targets: `make bench`
(all testbench runs), `make synth`, `make place-port-full`, `make place-top`,
`make views-port`, the back-end stages `cts-`, `grt-`, `route-` and
`finish-port` or `-top`, `make flat-timing`, `make equiv-top-final`,
`make pictures`, `make scan-shift-port`, `make scan-shift-top`,
`make reset-check`, `make signoff` (the whole sign-off of both levels, the
partition first), and `make -C model` for the protocol models.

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
