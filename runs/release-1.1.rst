=============================================
Release 1.1: clean sign-off and release runs
=============================================

Release 1.1 adds spare cells to both levels (specification, Spare cells),
stand-alone hand-off constraints, and a register trunk at the top that
stops once the estimate reads the registers 10 ps late (record
``spares``). Function, RTL, testbench, outline, pins, macro and partition
positions and the power grid are those of release 1.0 (commit 17d589b).
This record compares every figure with release 1.0, whose figures are in
record ``signoff-clean``.

``make signoff`` was run on a fresh clone of b21979c with an empty build
folder. It ended with exit status 0 after 79 minutes (4,746 s) on 15 cores,
with no failed step, and ``runs/signoff.csv`` is the file that its
recorded runs wrote (5447318). While it ran, the same build folder also
served runs that only read its layouts and wrote to folders of their own:
one further DRC draw of each level, the hand-off views of both revisions,
and the top's hold buffers by class. The release runs followed on the same
build at 6de0051, which differs from b21979c in the hand-off scripts, the
records, the documents and the prerequisites of ``make release``, and in no
input of the build.

Verdicts
========

::

    SIGNOFF PASS osb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_filler: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_filler: 30 passed; not applicable: antenna, rebuilt, faults, record

The verdicts and the checks that have nothing to judge are those of
release 1.0.

Steps
=====

=============================  =======  ============================================================
step                           minutes  result
=============================  =======  ============================================================
``signoff-port``               12.7     synthesis, layout and views of the partition; SIGNOFF PASS
``signoff-top``                22.0     synthesis and layout of the top; SIGNOFF PASS
``scan-shift-port-final``      0.1      12 chains of the routed partition shift, no mismatch
``scan-shift-top``             0.1      56 chains of the routed top shift, no mismatch
``reset-check``                0.0      every control output known after both resets
``flat-timing-check``          0.4      setup +16.0 ps (SS), hold +9.2 ps (SS) and +5.9 ps (FF)
``floorplan-check``            0.2      every floorplan and scan target met at placement
``clock-final``                0.1      the routed top's clock arrivals at SS and FF
``power-density``              0.1      around the keep-out, as in release 1.0
``ir-worst``                   0.1      worst drop points, see below
``equiv-top-final``            2.3      the routed top equals its RTL, partitions as black boxes
``filler``                     0.4      the revision's testbench runs pass; its synthesis
``eco-port``                   1.4      the partition's ECO, GDS and views
``equiv-port-filler``          0.2      the ECO'd partition equals the revision's RTL
``signoff-port-filler``        15.7     SIGNOFF PASS
``eco-top``                    1.4      the top's ECO and GDS
``equiv-top-filler``           2.9      the ECO'd top equals the revision's RTL
``signoff-top-filler``         18.2     SIGNOFF PASS
``ir-worst-filler``            0.1      the revision's worst drop points
``scan-shift-port-filler``     0.1      12 chains of the ECO'd partition shift, no mismatch
``scan-shift-top-filler``      0.1      56 chains of the ECO'd top shift, no mismatch
``flat-timing-filler-check``   0.4      setup +0.9 ps (SS), hold +7.3 ps (SS) and +5.9 ps (FF)
``compare-layouts-port``       0.1      macros, grid, die and rows unchanged
``compare-layouts-top``        0.1      macros, partitions, grid, die and rows unchanged
=============================  =======  ============================================================

Release 1.0's clean run took 158 minutes on the same steps.

``base``
========

=====================================  ==================  ==================  ==================  ==================
figure                                 ``osb_port`` 1.0    ``osb_port`` 1.1    ``osb_top`` 1.0     ``osb_top`` 1.1
=====================================  ==================  ==================  ==================  ==================
setup slack, SS                        +11.6 ps            +8.4 ps             +42.8 ps            +28.6 ps
hold slack, FF                         +9.2 ps             +9.0 ps             +8.4 ps             +5.1 ps
hold slack, SS                         +19.0 ps            +29.2 ps            +16.5 ps            +3.4 ps
clock latency, SS                      246.9 ps            250.7 ps            491.6 ps            515.3 ps
clock skew, SS                         17.5 ps             21.2 ps             25.5 ps             20.8 ps
skew at port registers, SS             9.6 ps              11.6 ps             13.6 ps             13.8 ps
synthesized cells                      22,548              22,548              13,676              13,676
placed cells, fill excluded            25,247              25,809              20,804              21,470
of them spares                         none                212                 none                424
function cells placed                  25,247              25,597              20,804              21,046
hold buffers of the top                                                        817                 744
power, workload at TT                  66.6 mW             66.6 mW             307.6 mW            307.5 mW
static IR drop, worst rail             1.03%               0.82%               0.84%               0.84%
router violations, judged DRC markers  0, 0                0, 0                0, 0                0, 0
testbench lines and branches           100%, 100%          100%, 100%          100%, 100%          100%, 100%
mutants caught, control logic          29 of 30, 19 of 20  29 of 30, 19 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
=====================================  ==================  ==================  ==================  ==================

The partition's setup is 3.2 ps lower. Its worst path is the input
``fetch_rsp_data[20]`` to its capture register against the port budget;
inside the partition, flat timing reads +16.0 ps (below). The top's setup is
14.2 ps lower: its worst path is still ``plc_valid`` to
``u_plc.msg_words[1]``, now with the registers 6.1 ps after the
partitions' flops where they were 1.6 ps ahead (record ``spares``). The
top's worst hold, +3.4 ps at SS, is ``cw_chan[2]`` to
``u_cw_ingress.pin_chan[2]``: its budget counts from a reference register
whose clock path shares the trunk's three delay buffers with the capture
register, and the sign-off removes no pessimism between the two, so each
buffer adds OCV to the path (record ``spares``, Timing). At FF the worst
hold is +5.1 ps, from ``u_cw_ingress.write_data[0]`` into the codeword
queue of ``g_fetch[2]``.

The top's project checks on the same build:

=====================================  ==================================  ==================================
check                                  release 1.0                         release 1.1
=====================================  ==================================  ==================================
scan shift                             12 and 56 chains, no mismatch       12 and 56 chains, no mismatch;
                                                                           4 and 8 spare flops off the chains
reset check                            every control output known          every control output known
flat timing, both levels               setup +8.9 ps (SS), hold +15.4 ps   setup +16.0 ps (SS), hold +9.2 ps
                                       (SS) and +9.2 ps (FF)               (SS) and +5.9 ps (FF)
floorplan and scan, partition          52.6%, SLVT 4.9%, 12 chains of at   52.9% with 212 spares (20.8 um²),
                                       most 460                            SLVT 4.8%, 12 chains of at most 460
floorplan and scan, top                SLVT 2.9%, 8 chains of at most 516  5.8% with 424 spares (41.5 um²),
                                                                           SLVT 2.7%, 8 chains of at most 516
top registers against partition flops  1.6 ps ahead (SS)                   6.1 ps after (SS): 536.4 against
                                                                           530.3 ps
worst drop, ``VSS``, all pins          5.91 mV at ``u_port3``              5.91 mV at ``u_port3``
worst drop within 20 um of keep-out    2.30 mV                             1.25 mV (``VDD``)
equivalence, routed top                equal to its RTL                    equal to its RTL
=====================================  ==================================  ==================================

The hold buffers of the routed top by class (``make hold-buffers``, FF,
sign-off parasitics), against release 1.0's count in record
``hold-buffers``:

=================================  ===========  ===========
class                              release 1.0  release 1.1
=================================  ===========  ===========
input port to top                  473          487
  of them from ``cw_*``            361          341
  of them from ``s_axi_*``         91           110
  of them from ``tx*_ready``       21           33
  of them from ``plc_*``           0            3
memory inputs, from a register     91           29
scan shift, top to top             79           64
partition to top                   114          101
function, top to top               60           63
total                              817          744
=================================  ===========  ===========

The input ports keep their buffers, since the input capture registers are
still clocked at the mean: the try of an earlier clock for them was not
kept (record ``hold-buffers``, runs ``grt-top-inputs-early`` and
``grt-top-inputs-lifted``). The memory inputs took 62 fewer with the
rebuilt register tree.

``filler``
==========

=====================================  ==================  ==================  ==================  ==================
figure                                 partition 1.0       partition 1.1       top 1.0             top 1.1
=====================================  ==================  ==================  ==================  ==================
setup slack, SS                        +11.9 ps            +7.3 ps             +41.5 ps            +28.3 ps
hold slack, FF                         +9.4 ps             +9.0 ps             +8.4 ps             +5.1 ps
hold slack, SS                         +15.5 ps            +29.2 ps            +15.4 ps            +3.2 ps
placed cells, fill excluded            25,940              26,505              20,805              21,472
cells added, removed, moved            1,657, 964, 0       1,661, 965, 0       12, 11, 0           12, 10, 0
nets rerouted                          2,276               2,233               74                  92
spares changed by the ECO              none placed         0 of 212            none placed         0 of 424
power, workload at TT                  66.8 mW             66.8 mW             308.3 mW            308.1 mW
static IR drop, worst rail             1.03%               0.84%               0.85%               0.85%
router violations, judged DRC markers  0, 0                0, 0                0, 0                0, 0
mutants caught, control logic          29 of 30, 19 of 20  29 of 30, 19 of 20  29 of 30, 18 of 20  29 of 30, 20 of 20
flat timing, both levels                                                       setup +9.1 ps,      setup +0.9 ps,
                                                                               hold +9.2 ps (FF)   hold +5.9 ps (FF)
=====================================  ==================  ==================  ==================  ==================

Each ECO step reported its spares unchanged after the edit and after
routing (``eco: 212 spare cells unchanged by routing``, and 424 at the
top). The ``[frozen]`` checks and the goals held at both levels
(``cells_added`` at most 2,000 and 22, ``cells_moved`` 0), and
``make compare-layouts-port`` and ``-top`` found the macros, partitions,
rows, die and all 31,401 and 157,968 grid shapes unchanged, and no base
cell moved. The revision's top lists 20 of 20 control mutants caught, as in
release 1.0's release run with the cases of d9c6065.

The revision's flat setup, +0.9 ps at SS, is a path inside the partition,
to ``u_builder.u_bit_extractor.remaining[12]`` of each copy, which the
partition's own sign-off reads at +7.3 ps or more. Flat timing clocks the
partition through the top's tree, and the path loses 6.4 ps there. It
passes, but with the least margin of any figure of this release. In
``base`` the flat worst is the bit extractor's ``buffer[47]`` at +16.0 ps.

Further DRC draws
=================

The sign-off's DRC deck runs on a sample of windows. One further draw of
each level, with a seed of its own, ran on this build's ``base`` layouts:

::

    signoff run signoff/osb_port.toml --only drc --seed 23 --out build/drc-seed23-osb_port
    PASS  drc          3 of 3 items passed, 292 s
            note: the deck ran on 37 of the die's 182 windows; --seed draws others
    signoff run signoff/osb_top.toml --only drc --seed 23 --out build/drc-seed23-osb_top
    PASS  drc          3 of 3 items passed, 1473 s
            note: the deck ran on 252 of the die's 1260 windows; --seed draws others

Whether the draws share windows with the sign-off's own draw is not
reported. On the layouts of this release each level has had two draws;
release 1.0's further draw of the partition, at seed 11, was on its own
layout.

Hand-off
========

``make handoff-base`` and ``make handoff-filler`` built the views of both
revisions from this run's layouts, at 054351e, whose hand-off scripts
6de0051 holds unchanged, and both view sets passed their check (32 files
each). Every one of the 24 comparisons of the stand-alone constraints with
the project's constraints passed (integration notes, Hand-off views), with
a worst difference of 0.0020 ps. ``make handoff-check-fault`` and
``make handoff-compare-fault`` rejected each of their faulty copies for the
planted fault.

Release runs
============

``make release`` applies the sign-off's release bars, which compare the
figures with the committed record and let nothing stay open. It ran the
four configurations one at a time on this run's build at 6de0051, once the
record was committed (5447318), and ended with exit status 0 after 53
minutes (3,196 s):

::

    SIGNOFF PASS osb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osb_port_filler: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_filler: 31 passed; not applicable: antenna, rebuilt, faults

Each ``record`` check found the figures within bounds (15 and 16 items at
the partition and the top), and every figure agreed with the recorded one
to the digits printed, so the release runs read the same layouts as the
recorded ones. The revision's ``frozen`` and ``goals`` checks passed
again. Release 1.0's release runs gave the same counts of checks.

The first ``make release`` stopped at once, before any run: its
prerequisites named the revision's copies through a variable that the
Makefile sets further down, so they read ``/patched``. 6de0051 names them
by the build folder.

Not checked
===========

- The sign-off's DRC deck ran on samples of windows, two draws of 37 of
  the partition's 182 windows and two of 252 of the top's 1,260, not on
  the whole die.
- The sign-off times the partitions at the top through their Liberty views.
  Flat timing covers both levels of each revision at SS and FF only.
- The input capture registers of the top are clocked at the mean, and the
  input ports keep 487 hold buffers (above).
- Every figure that involves the memories rests on their typical-only
  timing view and their estimated power, and is an estimate.
