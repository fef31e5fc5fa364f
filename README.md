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

The picture is the routed top of `base` as `make signoff` built it for
release 1.1 (record `runs/release-1.1.rst`): the three partitions of the south row, `u_port0` in the
north-east corner, the codeword queues at the west edge of the top region,
the PLC queue beside `u_port0`, and the keep-out of the process and thermal
monitor between them. The 1.2 GHz grade's routed partition is pictured in
`runs/grade-plc.rst` (the layout of release 1.2), and the static drop of
its partition in release 1.2.1 in `runs/release-1.2.1.rst`.

## Targets and results

Figures come from `make signoff` on a clean checkout of 397f8fe with an
empty build folder, the build of release 1.2.1 (record
`runs/release-1.2.1.rst`), unless a row names another run. The figures of
`base` and `filler` equal those of release 1.1, and the grade's those of
try 2 of record `drop-grade` (`runs/drop-grade.rst`). Timing is the
sign-off's, at SS (0.63 V, 100 C) for setup and at SS and FF for hold, in
both modes, with 5% OCV and the specification's uncertainty. Every figure
that involves the SRAMs rests on their typical-only timing view and
estimated power, and is an estimate. Spare cells are counted apart from the
function's cells.

| target | limit | `base` | `filler` | 1.2 GHz grade |
|---|---|---|---|---|
| sign-off, `osb_port` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (with `frozen`) | `osb_port_1200`: SIGNOFF PASS, 28 checks |
| sign-off, `osb_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (with `frozen`) | `osb_top_1200`: SIGNOFF PASS, 29 checks |
| clock, partition | 1.125 GHz (888.9 ps); 1.2 GHz (833.3 ps) for the grade | setup +8.4 ps (SS), hold +9.0 ps (FF) | setup +7.3 ps, hold +9.0 ps | setup +12.1 ps (SS), hold +9.0 ps (FF) |
| clock, top | as above | setup +28.6 ps, hold +3.4 ps (SS) | setup +28.3 ps, hold +3.2 ps (SS) | setup +15.5 ps, hold +8.8 ps (FF) and +12.8 ps (SS) |
| flat timing, both levels (clean run of df770a2) | as above | setup +16.0 ps (SS); hold +4.3 ps (SS), +5.9 ps (FF) | setup +0.9 ps (SS); hold +2.8 ps (SS), +5.9 ps (FF) | setup +10.6 ps (SS, at the top); hold +6.5 ps (SS), +8.9 ps (FF) |
| cells, `osb_port` | 22,548 planned in `base`, 22,800 in `filler`; 48,000 ceiling | 22,548 synthesized, 25,597 placed | 22,800 synthesized, 26,293 placed | 22,943 synthesized, 26,367 placed |
| cells, `osb_top` own | 12,000 planned, 24,000 ceiling | 13,676 synthesized, 21,046 placed (744 hold buffers); 103,806 synthesized in all levels | 13,683 synthesized, 21,048 placed | 13,769 synthesized, 20,597 placed (772 hold buffers) |
| spare cells | a plan in the specification (Spare cells); partition within the 54% sizing | partition 212 cells in 16 clusters (20.8 um², 4 flops), top 424 in 32 (41.5 um², 8 flops) | the same, none changed by the ECO | the same plan and counts |
| ECO size | at most 2,000 cells added at the partition, 22 at the top; none moved | | partition 1,661 added, 965 removed, 0 moved, 2,233 nets rerouted; top 12 added, 10 removed, 0 moved, 92 nets rerouted | built from synthesis, no ECO |
| frozen items | outline, pins, macros, partitions, grid as `base` | | unchanged at both levels (sign-off `frozen`; `make compare-layouts-port`, `-top`) | outline, pins and supply pins, macros, partitions and grid as `filler`, but the partition's VDD straps on M5 and their via stacks, listed with their reason (`make compare-layouts-grade-port`, `-top`) |
| symbol period, six channels (the sign-off's bench run `test=workload` at seed 1, load in the specification, Budgets) | at most 23,554 cycles; 25,125 for the grade | 18,917 | 18,917 | 18,917 (limit 25,125 at the grade) |
| testbench coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% at both levels |
| testbench mutants | 85%, and 70% in control logic | partition 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | partition 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | partition 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 |
| utilization, partition | 54% of the free area | 52.9% at placement, spares included (52.6% without) | 53.8% at placement, spares included (run `spares-place`, `runs/spares.rst`) | 53.7% at global placement, spares included |
| outline | 1.4:1, channels at most 12 um | die 412.176 x 294.3 um (1.4005), partitions 121.392 x 137.16 um | the same (goal `die_area_um2` met at both levels) | the same |
| SLVT share | at most 28% per level | partition 4.8%, top 2.7% at placement; 1.8% and 6.0% routed | partition 2.1% routed | partition 6.5%, top 4.5% at placement; 5.4% and 10.4% routed |
| scan chains | at most 600 flops (540 in `base`) | partition 12 of at most 460, top 8 of at most 516; all 56 chains shift; spare flops (4 and 8) off the chains | the same; all 56 chains shift | partition 12 of at most 466, top 8 of at most 516; all 56 chains shift |
| clock skew at port registers | 5% of the period or 30 ps of the mean | partition 11.6 ps, top 13.8 ps (SS) | partition 11.1 ps; top 13.8 ps | partition 8.7 ps, top 20.7 ps |
| power, workload at TT | estimate | partition 66.6 mW, block 307.5 mW | partition 66.8 mW; block 308.1 mW | partition 71.2 mW, block 328.6 mW |
| static IR drop | 1.5% per level and rail | partition 0.82%, top 0.84% | partition 0.84%; top 0.85% | partition 0.91%, top 0.90% (memory power 5.34 and 3.2 mW); 1.36% in release 1.2 |
| power density around the keep-out | reported | 0.36 W/mm² within 20 um, top region 0.75, partition 4.0 | the same to two digits | 0.50 W/mm² within 20 um, top region 0.80, partition 4.28 |
| DRC, LVS | as a stock block | 0 router violations, 0 judged deck markers, LVS passes at both levels; one further DRC draw of each level (seed 23) passes | the same; the further draw (seed 23) on the layouts rebuilt from 5be7ebd: 37 of 182 and 252 of 1,260 windows, 0 judged markers | 0 router violations, 0 judged deck markers, LVS passes at both levels; one further DRC draw of each level (seed 23) passes |
| hand-off constraints | stand alone | per corner and mode, budgets in numbers; port slacks equal to the project's constraints within 0.0020 ps (24 of 24) | the same | the same; 12 of 12 within 0.0010 ps |

## Changes since release 1.2.1

No layout, constraint or setting of a released configuration changed; the
evidence did (`runs/release-1.2.1.rst`).

- Flat timing counted port budgets from a register that `sdc.tcl` picked
  before the parasitics were read and among the partitions' flops too: in
  the grade a flop of `u_port1` 7.9 ps after the top's mean, so the
  grade's flat setup from `tx0_ready` read +2.8 ps where the top's
  sign-off reads +15.5 ps. The specification counts port budgets from the
  top's own registers (integration notes, Port budgets). The script now
  reads the parasitics first and takes the mean over the top's own
  registers (df770a2); the grade's flat setup is +10.6 ps, and the rest of
  the difference, 4.9 ps, lies between the flow's extraction and the
  sign-off's. For that port path the chip should use the sign-off's
  +15.5 ps. `make g1200-port-path-terms` gives the path's terms against
  each reference on both extractions, and `make
  flat-timing-reference-fault` shows the script refusing constraints that
  ask for no mean arrival. The flat hold at the top's inputs at SS now
  reads +4.3 ps in `base` and +2.8 ps in `filler` (+9.2 and +7.3 ps
  before), within 1 ps of the top's sign-off on the same endpoint.
- `filler`'s layouts, rebuilt from 5be7ebd to the same DEF files, had a
  second DRC draw at seed 23 at both levels; it judged no marker.
- Source files that rules read directly (constraints, scripts) are
  followed by their content, as the flow stages' inputs were: before,
  the new dates of a fresh checkout rebuilt the partition's views and the
  whole top on a current build.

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

Release 1.2.1 is commit d033420. `make signoff` on a clean checkout of
397f8fe rebuilt all six configurations from the RTL, spares and ECO
included, in 104 minutes, and gave SIGNOFF PASS for each of them
(`osb_port`, `osb_top`, `osb_port_filler`, `osb_top_filler`,
`osb_port_1200`, `osb_top_1200`) with nothing pending. The figures of
`base` and `filler` equal the record of release 1.1; only the grade's rows
changed. The project's own checks passed in the same run, for each
revision and the grade: scan shift through all 56 chains, the four-state
reset check, flat timing across both levels, the floorplan and scan check,
the clock arrivals, the power density around the keep-out and the worst
drop points of the top and of the partition, equivalence with the RTL of
the routed top (and of the revision's routed partition), the proof of the
grade's `osb_plc` against `filler`'s, and the layout comparisons of
`filler` with `base` and of the grade with `filler`. Its record was
committed at d033420 (`runs/release-1.2.1.rst`).

`make release` then ran the sign-off's release bars, which compare the
figures with the committed record and let nothing stay open, on the same
build at d033420:

    SIGNOFF PASS osb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osb_port_filler: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_filler: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS osb_port_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

d033420 differs from 397f8fe only in records and documents. `make handoff`
built the hand-off views of both revisions and of the grade from that
build, and all 96 files of the three view sets passed its check. A further
DRC draw of each of the grade's levels at seed 23 passed on the same
layouts. Release 1.2 (commit 6230ad6, `runs/release-1.2.rst`) is
superseded for the grade; its `base` and `filler` are those of 1.2.1.

After the release, `make signoff` ran again on a clean checkout of
df770a2, with the corrected flat timing and the content stamps: exit
status 0 in 119 minutes, SIGNOFF PASS for all six configurations with the
same checks, `runs/signoff.csv` unchanged, the final DEF files of all six
levels unchanged, and every project check passed; the flat figures in the
table come from that run. `make -j2 handoff` on that build wrote the three view sets again, equal to
release 1.2.1's but for the GDS files' header dates, and its 36
constraint comparisons passed. `filler`'s layouts, rebuilt from
5be7ebd to the same DEF files, passed a second DRC draw at seed 23 at
both levels (`runs/release-1.2.1.rst`, Further DRC draws).

The RTL of `base` is frozen at a500f2a, and the outline at 99aec98
(partition 121.392 x 137.16 um, die 412.176 x 294.3 um). `filler` is
`base` with the patches in `eco/filler/`, brought into the routed `base`
databases of both levels by the ECO stages in `eco/filler/filler.mk`; its
changes are compared in `doc/revisions.rst`. The grade is `filler` with
the patch in `eco/g1200/`, laid out from synthesis in the same floorplan.

Open:

- Three mutants survive in each revision and in the grade, as the
  sign-off lists them: one in each configuration's 30 and one in each
  partition's 20 of control logic. None changes a cell, a credit or a
  register read; `tb/README.rst` (Surviving mutants) gives the reason for
  each. Every configuration is above its bars.
- The top of `base` keeps 744 hold buffers, 487 of them on input ports
  (zero minimum budgets, OCV, capture registers clocked at the mean), and
  the grade's top 772, 451 on input ports. An earlier clock for the input
  capture registers cost more buffers than it saved
  (`runs/hold-buffers.rst`).
- Thinnest margins: the flat setup of `filler`, +0.9 ps at SS inside the
  partition; the flat hold of `filler` at SS, +2.8 ps at the top's input
  register `u_cw_ingress.pin_chan[2]` (the top's sign-off: +3.2 ps); the
  top's hold of `base`, +3.4 ps at SS. The grade's flat setup is +10.6 ps
  at the top's `u_slice0.fill[1]` from `tx0_ready`; the top's own
  sign-off reads that path at +15.5 ps, and the 4.9 ps between them come
  from the two extractions, the flow's, which flat timing reads, and the
  sign-off's own; why those differ was not looked into
  (`runs/release-1.2.1.rst`, Flat timing against the tops' sign-off).
- The grade's partition drops 0.91% (VSS), the proportional figure that
  its power sets; its worst point is the cluster of memory clock buffers
  at the clock trunk. Spreading them cut it to 0.67% but cost the top
  7.9 ps of setup, so it was not taken (`runs/drop-grade.rst`).
- `base` and `filler` keep their grid as released: the inner pin
  channels' rails are fed from one side (their worst points, 0.82% and
  0.84%), and their top VDD rail east of the profile-zone macro keeps one
  via stack (4.96 mV in `filler`).
- The sign-off's DRC deck samples windows: every level of all three
  configurations has had two draws, the sign-off's own and one at seed 23
  (`filler`'s on the layouts rebuilt from 5be7ebd); no window has been
  checked in a third. Every figure that involves the SRAMs rests on their
  typical-only timing view and estimated power, and is an estimate.
- No metal-only fix has been made with the spares, so the steps in the
  integration notes (Spare cells and metal-only fixes) are untried.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of both levels (testbench runs and mutants),
the testbench runs of the revision `filler`, the partition's flow through global placement with its checks, equivalence
of the placed netlist with the RTL, the early sign-off of both levels, the
floorplan and scan check, and the checks that the abstract's pin cut, the
register renaming, the flat-timing verdict, the layout comparison and the
ECO's cone copy refuse bad input. A fourth lane runs the 1.2 GHz grade's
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

Other targets: `make bench`, `make synth`, `make place-port-full`,
`make place-top`, `make views-port`, the back-end stages `cts-`, `grt-`,
`route-` and `finish-port` or `-top`, `make filler` (the revision's patched
copy, its testbench runs and synthesis), `make filler-bench` (its
testbench runs alone), `make eco-port` and `make eco-top`
(the ECO), `make flat-timing`, `make g1200-port-path-terms` (the terms of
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
