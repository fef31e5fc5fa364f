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
mid-symbol, and is built as an ECO on the routed `base` layouts. Both
levels carry spare cells for a fix in metal alone: 212 in each partition
and 424 in the top. A second speed grade closes the `filler` netlist at
1.2 GHz in the same outline, with the same pins, partition positions and
supply pins, so that the chip can take either grade without changing its
floorplan (configurations `osb_port_1200` and `osb_top_1200`); only the
grade's partition draws its VDD straps on M5, below its supply pins, apart
from the VSS straps.

![osb_top routed, with its four osb_port copies](doc/images/osb_top_routed.png)

The picture is the routed top of `base` as the clean `make signoff` run of
record `runs/flat-budgets.rst` built it: the three partitions of the south
row, `u_port0` in the north-east corner, the codeword queues at the west
edge of the top region, the PLC queue beside `u_port0`, and the keep-out of
the process and thermal monitor between them. The 1.2 GHz grade's routed
partition is pictured in `doc/images/osb_port_1200_routed.png`, and the
static drop of its partition in release 1.2.1 in `runs/release-1.2.1.rst`.

## Targets and results

Figures come from the `make signoff` run on a fresh clone of 2596355
(record `runs/flat-budgets.rst`), which built all six levels from the
mended RTL, unless a row names another run. Timing is the sign-off's, at SS (0.63 V, 100 C) for setup and
at SS and FF for hold, in both modes, with 5% OCV and the specification's
uncertainty. Every figure that involves the SRAMs rests on their
typical-only timing view and estimated power, and is an estimate. Spare
cells are counted apart from the function's cells.

| target | limit | `base` | `filler` | 1.2 GHz grade |
|---|---|---|---|---|
| sign-off, `osb_port` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (with `frozen`) | `osb_port_1200`: SIGNOFF PASS, 28 checks |
| sign-off, `osb_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (with `frozen`) | `osb_top_1200`: SIGNOFF PASS, 29 checks |
| clock, partition | 1.125 GHz (888.9 ps); 1.2 GHz (833.3 ps) for the grade | setup +23.7 ps (SS), hold +6.7 ps (FF) | setup +20.6 ps, hold +2.8 ps (FF) | setup +6.1 ps (SS), hold +8.3 ps (FF) |
| clock, top | as above | setup +30.1 ps, hold +4.9 ps (FF) and +12.8 ps (SS) | setup +30.2 ps, hold +4.8 ps (FF) and +12.9 ps (SS) | setup +5.9 ps, hold +8.0 ps (FF) and +12.5 ps (SS) |
| flat timing, both levels | as above | setup +17.9 ps (SS); hold +14.1 ps (SS), +6.3 ps (FF) | setup +7.6 ps (SS); hold +14.1 ps (SS), +6.3 ps (FF) | setup +14.2 ps (SS); hold +13.4 ps (SS), +7.9 ps (FF) |
| cells, `osb_port` | 22,548 planned in `base`, 22,800 in `filler`; 48,000 ceiling | 22,618 synthesized, 25,776 placed | 22,883 synthesized, 26,474 placed | 22,912 synthesized, 26,501 placed |
| cells, `osb_top` own | 12,000 planned, 24,000 ceiling | 13,717 synthesized, 21,423 placed (859 hold buffers); 104,189 synthesized in all levels | 13,694 synthesized, 21,420 placed | 13,817 synthesized, 20,819 placed (622 hold buffers) |
| spare cells | a plan in the specification (Spare cells); partition within the 54% sizing | partition 212 cells in 16 clusters (20.8 um², 4 flops), top 424 in 32 (41.5 um², 8 flops) | the same, none changed by the ECO | the same plan and counts |
| ECO size | at most 2,000 cells added at the partition, 22 at the top; none moved | | partition 1,715 added, 1,017 removed, 0 moved, 2,465 nets rerouted; top 9 added, 12 removed, 0 moved, 76 nets rerouted | built from synthesis, no ECO |
| frozen items | outline, pins, macros, partitions, grid as `base` | | unchanged at both levels (sign-off `frozen`; `make compare-layouts-port`, `-top`) | outline, pins and supply pins, macros, partitions and grid as `filler`, but the partition's VDD straps on M5 and their via stacks, listed with their reason (`make compare-layouts-grade-port`, `-top`) |
| symbol period, six channels (the sign-off's bench run `test=workload` at seed 1, load in the specification, Budgets) | at most 23,554 cycles; 25,125 for the grade | 18,917; 20,295 at the largest data load (`make workload-peak`, in the simulator) | 18,917 | 18,917 (limit 25,125 at the grade) |
| testbench coverage | 90% of lines and branches | partition 100% and 98.1%, top 100% and 98.7% | partition 100% and 98.2%, top 100% and 98.7% | partition 100% and 98.2%, top 100% and 98.7% |
| testbench mutants | 85%, and 70% in control logic | partition 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | partition 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | partition 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20 |
| utilization, partition | 54% of the free area | 52.8% at placement, spares included | 53.7% at placement, spares included (`make floorplan-check-filler` at 210ec29, the same RTL) | 53.4% at global placement, spares included |
| outline | 1.4:1, channels at most 12 um | die 412.176 x 294.3 um (1.4005), partitions 121.392 x 137.16 um | the same (goal `die_area_um2` met at both levels) | the same |
| SLVT share | at most 28% per level | partition 6.1%, top 3.5% at placement; 2.8% and 6.8% routed | partition 2.9%, top 6.8% routed | partition 6.2%, top 4.1% at placement; 10.0% and 11.9% routed |
| scan chains | at most 600 flops (540 in `base`) | partition 12 of at most 451, top 8 of at most 516; all 56 chains shift; spare flops (4 and 8) off the chains | the same; all 56 chains shift | partition 12 of at most 457, top 8 of at most 516; all 56 chains shift |
| clock skew at port registers | 5% of the period or 30 ps of the mean | partition 10.8 ps, top 23.9 ps (FF) | partition 11.4 ps; top 23.9 ps | partition 10.8 ps, top 15.9 ps |
| power, workload at TT | estimate | partition 66.4 mW, block 306.5 mW | partition 66.5 mW; block 307.1 mW | partition 71.0 mW, block 327.7 mW |
| static IR drop | 1.5% per level and rail | partition 0.94%, top 0.84% | partition 0.94%; top 0.84% | partition 0.84%, top 0.90% |
| power density around the keep-out | reported | 0.47 W/mm² within 20 um, top region 0.75, partition 3.99 | the same to two digits | 0.39 W/mm² within 20 um, top region 0.80, partition 4.26 |
| DRC, LVS | as a stock block | 0 router violations, 0 judged deck markers, LVS passes at both levels | the same | the same |
| hand-off constraints | stand alone | per corner and mode, budgets in numbers; port slacks equal to the project's constraints within 0.0001 ps (12 of 12; `make -j2 handoff` after the run) | within 0.0010 ps (12 of 12) | within 0.0003 ps (12 of 12) |

## Changes since release 1.2.1

Four faults of the RTL, found at the ports of `osb_top`, are mended in
every configuration, and all six levels were laid out again from the
mended RTL in the same floorplan: `base` from synthesis, `filler` as the
ECO on the new `base`, and the grade from synthesis (record
`runs/rtl-mends.rst`; design review D7 to D10).

- A class-map or zone write to the context being built no longer waits for
  its symbol to end, which held the whole register interface and could
  deadlock a map write followed by the context's `CREDIT_START` bit. Zone
  writes go straight to the memory. The first class-map write of a build
  copies that context's map into the zone memory's upper half, which
  serves its accesses until the build ends and is then written back, so
  the builder reads one content throughout (specification, Count pass).
  Such a write is answered within 400 cycles (282 in the bench).
- The pointer loading of a context is taken when its symbol starts, so a
  `CTX_CFG` write during the symbol applies from its next symbol.
- A remembered strobe counts as building, so a strobe in the cycle in
  which it starts sets `STATUS.overrun`.
- A transfer held in the AXI4-Lite slave behind another when a core reset
  begins is answered SLVERR, reads return 0, and a held write changes
  nothing.
- The bench run `races` shows the four faults: each of its cases fails on
  the RTL before the mends and passes after. `make workload-peak`
  measures the symbol period at the largest data load.
- The grade's two levels read their constraints again after detailed
  routing and swap threshold voltages on paths short of their margins
  (`flow/scripts/route_swap.tcl`), and the grade's partition keeps 5 ps of
  setup in its repair. `base` and `filler` keep their flow.
- The interface specification gives the reset latencies at the ports,
  the definition of `STATUS.building`, when `CTX_CFG` fields are read, and
  other rules that were open; the specification names `tx_ready` as the
  partition's one port not registered at its pin.
- Flat timing counts each port budget as the sign-off does: from the
  reference register's late arrival for the maximum delay and its early
  arrival for the minimum (design review D11). It had captured outputs at
  the early arrival, which read `filler`'s `scan_out[45]` 65 ps short.
- No ECO or metal-change script became unneeded: the ECO of `filler` runs
  on the new `base` as it did on the old.

Before the mends, and with no layout changed, flat timing was corrected
to count port budgets from the top's own registers with the wires read
(df770a2), `filler`'s layouts had a second DRC draw at seed 23, and source
files that rules read directly are followed by their content
(`runs/release-1.2.1.rst`).

## Changes in release 1.2.1

Release 1.2 is commit 6230ad6 (record `runs/release-1.2.rst`). Release
1.2.1 changes the 1.2 GHz grade's partition grid and adds checks; `base`
and `filler` stay as released in 1.1.

- The grade's static drop was local, not the memories' power: 84 um of
  the partition's top VDD rail had one via stack, because 15 of the 16 VDD
  straps on M5 east of the profile-zone macro ran in line with a north pin
  and stopped short of it (9.51 mV, 1.36%). The grade's VDD straps now
  start at 0.924 um (`PORT_M5_VDD_OFFSET`; specification, Speed grades,
  Grid), every one reaches the rail, and the partition drops 0.91%, at the
  memory clock buffers by the clock trunk. Its supply pins and every VSS
  shape stay; the grade's layouts were laid out again from the same
  netlists (`runs/drop-grade.rst`, three tries).
- `scripts/drop_map.py` (`make drop-map-port`, `drop-map-port-filler`,
  `drop-picture-port`) reports, from the sign-off's own outputs, the worst
  pin of each rail with its rail section, the via stacks that feed it, the
  straps, macros and cells around it, and draws the drop map. In `base`
  and `filler` the worst point lies in the inner pin channel west of the
  writer memories, whose rails are fed from one side; which tree buffers
  stand there made release 1.0's 1.03% and 1.1's 0.82%.
- `make equiv-plc-grade` proves one netlist of the grade's `osb_plc` equal
  to the grade's RTL and to `filler`'s, so the PLC ingress patch is tied to
  `filler` by proof; `make equiv-plc-fault` shows a wrong copy rejected.
  Both run in `make signoff` and CI.
- The layout comparison takes a listed change of the grid with its reason
  (`--grid-change`), and still fails on a removed rail
  (`make compare-layouts-fault`).
- The grade's layouts have had a second DRC draw at seed 23, as `base`
  has.

## Changes in release 1.2

Release 1.1 is commit 6de0051 (record `runs/release-1.1.rst`). Release 1.2
adds the 1.2 GHz grade and leaves `base` and `filler` as released: their
layouts rebuild to the figures of release 1.1.

- The grade has its own designs, constraints, flow and sign-off
  configurations (suffix `_1200`), which `make g1200-TARGET` builds in
  `build/g1200`, and the limits of the specification's lock. Its flow
  configurations include the 1.125 GHz ones and change only paths and
  constraints. The port budgets outside the block stay in absolute time;
  the partition keeps 233 ps of each cycle and the top 600 ps
  (specification, Speed grades).
- On the present scripts the partition closed at 833.333 ps, and the top
  missed only at the PLC capture path (-32.1 ps on the flow's parasitics):
  its register `msg_words` stood between that input path and the
  `plc_ready` output path, both across the channel to the south pins, so no
  clock of its own could close both (`runs/grade-first.rst`). The grade's
  RTL patch (`eco/g1200/rtl.patch`) looks up the fills of both candidate
  channels ahead of the handshake; function and cycle counts are those of
  `filler`, all eleven testbench runs pass, and the routed top is proven
  equal to the patched RTL.
- `make signoff` and `make release` run all six configurations, and
  `make handoff` writes the grade's views as revision `g1200`. CI runs the
  grade's lock, design and bench checks and its early sign-off.
- New project checks and reports: slack by path class
  (`scripts/path_classes.tcl`, `make path-classes-port`, `-top`), and the
  layout comparison of the grade with `filler`, pins and supply pins
  frozen (`make compare-layouts-grade-port`, `-top`), which rejects a moved
  pin (`make compare-layouts-fault`).

## Changes in release 1.1

Release 1.0 is commit 17d589b (record `runs/signoff-clean.rst`), and stays
buildable from that commit. Release 1.1 changes no function, RTL,
testbench, outline, pin, macro or partition position, or power grid:

- Both levels carry spare cells in clusters, placed after global placement
  and after the chains are stitched, fixed, with inputs tied and outputs
  open (`flow/scripts/spares.tcl`; specification, Spare cells). Spare flops
  are sinks of the clock tree and stay off the chains. The scripts that
  count or edit registers and gates leave the `spare_` prefix out: the
  ECO's cone copy and edit, the stitch, the floorplan check, the scan shift
  check and the netlist for equivalence (`runs/spares.rst`).
- The top's register trunk stops once the placement estimate reads the
  registers at least 10 ps late, since the routed layout clocks them about
  20 ps earlier than that estimate. Flat setup of `base` went from -0.6 to
  +16.0 ps on the layout with spares; the top's hold at its inputs fell to
  +3.4 ps (`runs/spares.rst`).
- The hand-off constraints stand alone: one file per level, mode and
  corner, with every port budget as a number, and no file of the sign-off
  sourced (integration notes, Hand-off views).
- An earlier clock for the top's input capture registers was tried and not
  kept: it took the top from 817 to 1,076 hold buffers
  (`runs/hold-buffers.rst`).

Against release 1.0, the partition's setup is 3.2 ps lower and the top's
14.2 ps; the top's hold buffers fell from 817 to 744.

## Status

The mended RTL is laid out and signed off at every level. `make signoff`
ran on a fresh clone of 2596355 with an empty build folder and an empty
home folder, in 86 minutes, and ended with none of its 48 steps failed:
SIGNOFF PASS for all six configurations (`osb_port`, `osb_top`,
`osb_port_filler`, `osb_top_filler`, `osb_port_1200`, `osb_top_1200`), and
every project script passed: scan shift through all 56 chains of each
level, the four-state reset check, flat timing across both levels of each
configuration with its faults, the floorplan and scan check, the clock
arrivals, the power density and the worst drop points, equivalence of the
routed tops with the RTL (and of the revision's routed levels), the proof
of the grade's `osb_plc` against `filler`'s, and the layout comparisons of
`filler` with `base` and of the grade with `filler`. `runs/signoff.csv`
holds the figures that it recorded (record `runs/flat-budgets.rst`). No
`make release` followed it.

Release 1.2.1 (commit d033420, `runs/release-1.2.1.rst`) is superseded:
its RTL carries the four faults of design review D7 to D10.

The RTL of `base` is a500f2a with the mends of 210ec29 and c63a503, and the
outline is that of 99aec98 (partition 121.392 x 137.16 um, die 412.176 x
294.3 um). `filler` is `base` with the patches in `eco/filler/`, brought
into the routed `base` databases of both levels by the ECO stages in
`eco/filler/filler.mk`; its changes are compared in `doc/revisions.rst`.
The grade is `filler` with the patch in `eco/g1200/`, laid out from
synthesis in the same floorplan.

Open:

- One mutant survives in `base`'s partition, `filler`'s two levels and the
  grade's two levels, as the sign-off lists them, and none in `base`'s top;
  `tb/README.rst` (Surviving mutants) gives the reasons. Ten branches of
  the partition's map copy, each a wait for the zone memory while the build
  holds it, are not reached by any run (98.1% to 98.7% of branches).
- Thinnest margins: the partition's hold in `filler`, +2.8 ps at FF
  (`cfg_addr[1]` into its pin register); the grade's setup, +6.1 ps in the
  partition and +5.9 ps at the top; the top's hold at FF, +4.8 ps in
  `filler`.
- The top of `base` keeps 859 hold buffers and the grade's 622. An earlier
  clock for the input capture registers cost more buffers than it saved
  (`runs/hold-buffers.rst`).
- `base` and `filler` keep their grid: the inner pin channels' rails are
  fed from one side, and their top VDD rail east of the profile-zone macro
  keeps one via stack.
- The sign-off's DRC deck samples windows, and the new layouts have had
  only the sign-off's own draw. Every figure that involves the SRAMs rests
  on their typical-only timing view and estimated power, and is an
  estimate.
- No metal-only fix has been made with the spares, so the steps in the
  integration notes (Spare cells and metal-only fixes) are untried.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of both levels (testbench runs and mutants),
the testbench runs of the revision `filler`, the partition's flow through global placement with its checks, equivalence
of the placed netlist with the RTL, the early sign-off of both levels, the
floorplan and scan check, the checks that the abstract's pin cut, the
register renaming, the flat-timing verdict, the layout comparison and the
ECO's cone copy refuse bad input, and the registers run against two faulty
copies of the AXI4-Lite slave, which it must fail (`make bench-faults`). A fourth lane runs the 1.2 GHz grade's
lock, design and bench checks of both levels, its early sign-off, and the
proof of its `osb_plc` against `filler`'s with its fault.

`make signoff` builds and signs off both revisions from the RTL: synthesis,
layout and the whole sign-off of each level of `base`, the partition first,
then the project's own checks (scan shift through every chain, the reset
check, flat timing across both levels, the floorplan and scan check, the
top's clock arrivals, the power density around the keep-out and the worst
drop points of the top and the partition, equivalence of the routed top),
then the `filler` revision as
an ECO on the routed `base` of each level with its own whole sign-off and
checks, and the layout comparison of the two revisions, and then the
1.2 GHz grade from synthesis with the steps of `base`, the comparison
of its layouts with `filler` and the proof of its `osb_plc` against
`filler`'s. Every step runs, and the log ends with the
steps that failed. `make signoff-base` runs the `base` part and
`make signoff-grade` the grade's, and `make release` runs the six
configurations with the sign-off's release bars, after a recorded run.
`make handoff` builds the hand-off views of both revisions into
`build/handoff`, and those of the grade into `build/g1200/handoff`, with stand-alone
constraints for each mode and corner, and compares their port slacks with
the project's constraints (`doc/integration.rst`); `make handoff-check-fault`
and `make handoff-compare-fault` show its checks rejecting faulty views.

Other targets: `make bench`, `make bench-faults`, `make synth`, `make place-port-full`,
`make place-top`, `make views-port`, the back-end stages `cts-`, `grt-`,
`route-` and `finish-port` or `-top`, `make filler` (the revision's patched
copy, its testbench runs and synthesis), `make filler-bench` (its
testbench runs alone), `make eco-port` and `make eco-top`
(the ECO), `make flat-timing`, `make workload-peak` (the symbol period at the largest data load), `make g1200-port-path-terms` (the terms of
the grade's thinnest flat port paths on both extractions), `make equiv-top-final`, `make pictures`,
`make spare-pictures` (each level with its spare clusters framed),
`make scan-shift-port`, `make scan-shift-top`, `make reset-check`,
`make hold-buffers` (the top's hold buffers by path class),
`make compare-layouts-port` and `-top`, `make path-classes-port` and `-top`
(slack by path class), `make drop-map-port` and `drop-picture-port` (where
the partition's static drop is worst, and its map), and `make -C model`
for the protocol models. Any
target runs on the 1.2 GHz grade as `make g1200-TARGET`, in `build/g1200`;
`make g1200-pictures-grade` draws the grade's routed partition.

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
- `doc/revisions.rst`: the two revisions' layouts compared, and the
  1.2 GHz grade's with `filler`.
- `doc/design_review.rst`: the review findings, their fixes and the tests
  that cover them.
- `doc/protocol_model.rst`: the model check of the fetch protocol.
