# ijssel-osb

ijssel-osb is the downstream OFDM symbol builder of a remote-PHY CMTS
modulator, in ASAP7 at 1.125 GHz. It takes LDPC codewords on one 64-bit
credit-based stream and builds the 4K-FFT symbols of up to eight channels on
each of four RF ports: codeword bits on the data subcarriers at each
profile's loading, coded next-codeword pointers from the top of the symbol
down, pilots, excluded subcarriers and BCH-coded PLC cells. One hardened
partition, `osb_port` (seven SRAMs), serves one port and is placed four times
in the top, `osb_top` (five SRAMs: four codeword queues and the PLC queue,
the AXI4-Lite registers and the distribution of reset and strobe). The
revision `filler` adds PRBS fill for a codeword queue that runs dry in
mid-symbol, and is built as an ECO on the routed `base` layouts.

![osb_top routed, with its four osb_port copies](doc/images/osb_top_routed.png)

The picture is the routed top of `base` as `make signoff` built it (record
`signoff-clean`): the three partitions of the south row, `u_port0` in the
north-east corner, the codeword queues at the west edge of the top region,
the PLC queue beside `u_port0`, and the keep-out of the process and thermal
monitor between them.

## Targets and results

Figures come from `make signoff` on a clean checkout of 9dfc206 with an
empty build folder (record `runs/signoff-clean.rst`), unless a row names
another run. A repeat on a clean checkout of 2add3d3 gave the same figures. Timing is the sign-off's, at SS (0.63 V, 100 C) for setup and
at SS and FF for hold, in both modes, with 5% OCV and the specification's
uncertainty. Every figure that involves the SRAMs rests on their
typical-only timing view and estimated power, and is an estimate.

| target | limit | `base` | `filler` |
|---|---|---|---|
| sign-off, `osb_port` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (with `frozen`) |
| sign-off, `osb_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (with `frozen`) |
| clock, partition | 1.125 GHz (888.9 ps) | setup +11.6 ps (SS), hold +9.2 ps (FF) | setup +11.9 ps, hold +9.4 ps |
| clock, top | as above | setup +42.8 ps, hold +8.4 ps | setup +41.5 ps, hold +8.4 ps |
| flat timing, both levels | as above | setup +8.9 ps (SS), hold +9.2 ps (FF) | setup +9.1 ps, hold +9.2 ps |
| cells, `osb_port` | 22,548 planned in `base`, 22,800 in `filler`; 48,000 ceiling | 22,548 synthesized, 25,247 placed | 22,800 synthesized, 25,940 placed |
| cells, `osb_top` own | 12,000 planned, 24,000 ceiling | 13,676 synthesized, 20,804 placed (817 hold buffers); 103,806 in all levels | 20,805 placed |
| ECO size | at most 2,000 cells added at the partition, 22 at the top; none moved | | partition 1,657 added, 964 removed, 0 moved, 2,276 nets rerouted; top 12 added, 11 removed, 0 moved, 74 nets rerouted |
| frozen items | outline, pins, macros, partitions, grid as `base` | | unchanged at both levels (sign-off `frozen`; `make compare-layouts-port`, `-top`) |
| symbol period, six channels | at most 23,554 cycles | 18,917 | 18,917 |
| testbench coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at the partition; top 100% and 100% |
| testbench mutants | 85%, and 70% in control logic | partition 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | partition 29 of 30 and 19 of 20; top 29 of 30 and 20 of 20 (release run after d9c6065; 18 of 20 before) |
| utilization, partition | 54% of the free area | 52.6% at placement; 79.6% with macros, routed | 80.1% with macros, routed |
| outline | 1.4:1, channels at most 12 um | die 412.176 x 294.3 um (1.4005), partitions 121.392 x 137.16 um | the same (goal `die_area_um2` met at both levels) |
| SLVT share | at most 28% per level | partition 4.9%, top 2.9% at placement | partition 4.8% routed (record `eco-filler`) |
| scan chains | at most 600 flops (540 in `base`) | partition 12 of at most 460, top 8 of at most 516; all 56 chains shift | partition 12 of at most 523; all 56 chains shift |
| clock skew at port registers | 5% of the period or 30 ps of the mean | partition 9.6 ps, top 13.6 ps (SS) | partition 9.5 ps; top 13.6 ps |
| power, workload at TT | estimate | partition 66.6 mW, block 307.6 mW | partition 66.8 mW; block 308.3 mW |
| static IR drop | 1.5% per level and rail | partition 1.03%, top 0.84% | partition 1.03%; top 0.85% |
| power density around the keep-out | reported | 0.37 W/mm² within 20 um, top region 0.75, partition 4.0 | the same (`make power-density-filler` on the same run) |
| DRC, LVS | as a stock block | 0 router violations, 0 judged deck markers, LVS passes at both levels | partition the same; top the same |

## Status

Release 1.0 is the tag `v1.0`. `make signoff` on a clean checkout of
9dfc206 rebuilt both revisions at both levels from the RTL, the ECO
included, and gave SIGNOFF PASS for all four configurations (`osb_port`,
`osb_top`, `osb_port_filler`, `osb_top_filler`) with nothing pending. The
project's own checks passed in the same run: scan shift through all 56
chains of each revision, the four-state reset check, flat timing across
both levels of each revision, the floorplan and scan check, the power
density around the keep-out, equivalence with the RTL of the routed top of
each revision and of the revision's routed partition, and the layout
comparison of the revisions, which finds the outline, rows, memories,
partitions and power grid unchanged.

`make release` then ran the sign-off's release bars, which compare the
figures with the committed record and let nothing stay open, on the same
build:

    SIGNOFF PASS osb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osb_port_filler: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_filler: 31 passed; not applicable: antenna, rebuilt, faults

The revision's two runs include the testbench cases of d9c6065, with the
revision's testbench copy remade from them (`runs/signoff-clean.rst`,
Release runs). `make signoff` was then repeated on a clean checkout of
2add3d3, which holds every input of the build at its final content: exit
status 0 in 126 minutes, the same four verdicts, and a record equal to the
committed one in every figure. The commits after 2add3d3 open the top's
hand-off abstract over the keep-out and extend the hand-off check, and
`make handoff` passed on that repeat's layouts. The tag stands on the
commit that gives these results.

The RTL of `base` is frozen at a500f2a, and the outline at 99aec98
(partition 121.392 x 137.16 um, die 412.176 x 294.3 um). `filler` is
`base` with the patches in `eco/filler/`, brought into the routed `base`
databases of both levels by the ECO stages in `eco/filler/filler.mk`; its
changes are compared in `doc/revisions.rst`. `make handoff` builds the
hand-off views of both revisions, and all 48 files pass its check.

Open:

- Three mutants survive, as the sign-off lists them: one in each
  configuration's 30 and one in each partition's 20 of control logic. None
  changes a cell, a credit or a register read; `tb/README.rst` (Surviving
  mutants) gives the reason for each. Every configuration is above its
  bars.
- The top keeps 817 hold buffers: 473 on input ports (zero minimum
  budgets, OCV, capture registers about 20 ps after the mean), 91 on memory
  inputs and 79 on scan shift, with their causes in
  `runs/hold-buffers.rst`.
- The sign-off's DRC deck samples windows of the top (252 of 1,260), and
  every figure that involves the SRAMs rests on their typical-only timing
  view and estimated power.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of both levels (testbench runs and mutants),
the testbench runs of the revision `filler`, the partition's flow through global placement with its checks, equivalence
of the placed netlist with the RTL, the early sign-off of both levels, the
floorplan and scan check, and the checks that the abstract's pin cut, the
register renaming, the flat-timing verdict, the layout comparison and the
ECO's cone copy refuse bad input.

`make signoff` builds and signs off both revisions from the RTL: synthesis,
layout and the whole sign-off of each level of `base`, the partition first,
then the project's own checks (scan shift through every chain, the reset
check, flat timing across both levels, the floorplan and scan check, the
top's clock arrivals, the power density around the keep-out and the worst
drop points, equivalence of the routed top), then the `filler` revision as
an ECO on the routed `base` of each level with its own whole sign-off and
checks, and the layout comparison of the two revisions. Every step runs,
and the log ends with the steps that failed. `make signoff-base` runs the
`base` half, and `make release` runs the four configurations with the
sign-off's release bars, after a recorded run. `make handoff` builds the
hand-off views of both revisions into `build/handoff` (`doc/integration.rst`).

Other targets: `make bench`, `make synth`, `make place-port-full`,
`make place-top`, `make views-port`, the back-end stages `cts-`, `grt-`,
`route-` and `finish-port` or `-top`, `make filler` (the revision's patched
copy, its testbench runs and synthesis), `make filler-bench` (its
testbench runs alone), `make eco-port` and `make eco-top`
(the ECO), `make flat-timing`, `make equiv-top-final`, `make pictures`,
`make scan-shift-port`, `make scan-shift-top`, `make reset-check`,
`make hold-buffers` (the top's hold buffers by path class),
`make compare-layouts-port` and `-top`, and `make -C model` for the protocol
models.

Required tools beside the open ones that the machine provides
(OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout): the sign-off command `signoff`, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools that `tools/`
names with their versions (`tools/README.rst`). Only SIGNOFF PASS counts as
signed off.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and budgets.
- `doc/interface.rst`: ports, registers, formats and resets, as verified.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/revisions.rst`: the two revisions' layouts compared.
- `doc/design_review.rst`: the review findings, their fixes and the tests
  that cover them.
- `doc/protocol_model.rst`: the model check of the fetch protocol.
