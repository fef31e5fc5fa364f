================================================
Sign-off of both revisions from a clean checkout
================================================

``make signoff`` was run on a fresh clone of 9dfc206 with an empty build
folder, and nothing else ran in that folder. It synthesized and laid out
both levels of ``base``, ran the whole sign-off of each with ``--record``,
the partition first, and ran the project's own checks. It then took the
``filler`` revision through its testbench and synthesis, the ECO of both
levels on the routed ``base`` databases, each level's whole sign-off and
its checks, and compared the two revisions' layouts. The run took
158 minutes on 15 cores, of which the top's sign-off of ``base`` took 49
minutes, most of it in the DRC deck. ``runs/signoff.csv`` is the file that
this run wrote.

Verdicts
========

::

    SIGNOFF PASS osb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_filler: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_filler: 30 passed; not applicable: antenna, rebuilt, faults, record

``antenna`` has nothing to judge, since the kit has no antenna rules, and
``faults`` and ``rebuilt`` have no entry. ``record`` writes the figures in a
recorded run and compares none. ``levels`` applies to the tops alone, and
``frozen`` to the revision. ``make signoff`` ended with exit status 0 and no
failed step.

Steps
=====

=============================  =======  ============================================================
step                           minutes  result
=============================  =======  ============================================================
``signoff-port``               19.8     synthesis, layout and views of the partition; SIGNOFF PASS
``signoff-top``                48.8     synthesis and layout of the top; SIGNOFF PASS
``scan-shift-port-final``      0.3      12 chains of the routed partition shift, no mismatch
``scan-shift-top``             0.3      56 chains of the routed top shift, no mismatch
``reset-check``                0.0      every control output known after both resets
``flat-timing-check``          0.6      setup +8.9 ps (SS), hold +15.4 ps (SS) and +9.2 ps (FF)
``floorplan-check``            0.3      every floorplan and scan target met at placement
``clock-final``                0.2      the routed top's clock arrivals at SS and FF
``power-density``              0.1      around the keep-out, see below
``ir-worst``                   0.2      worst drop points, see below
``equiv-top-final``            5.5      the routed top equals its RTL, partitions as black boxes
``filler``                     0.9      11 testbench runs pass on the revision; its synthesis
``eco-port``                   2.8      the partition's ECO, GDS and views
``equiv-port-filler``          0.3      the ECO'd partition equals the revision's RTL
``signoff-port-filler``        21.7     SIGNOFF PASS
``eco-top``                    1.8      the top's ECO and GDS
``equiv-top-filler``           6.7      the ECO'd top equals the revision's RTL
``signoff-top-filler``         45.9     SIGNOFF PASS
``scan-shift-port-filler``     0.2      12 chains of the ECO'd partition shift, no mismatch
``scan-shift-top-filler``      0.3      56 chains of the ECO'd top shift, no mismatch
``flat-timing-filler-check``   0.9      setup +9.1 ps (SS), hold +16.3 ps (SS) and +9.2 ps (FF)
``compare-layouts-port``       0.1      macros, grid, die and rows unchanged
``compare-layouts-top``        0.3      macros, partitions, grid, die and rows unchanged
=============================  =======  ============================================================


``base``
========

=====================================  ====================  ====================
figure                                 ``osb_port``          ``osb_top``
=====================================  ====================  ====================
setup slack, SS                        +11.6 ps              +42.8 ps
hold slack, FF                         +9.2 ps               +8.4 ps
hold slack, SS                         +19.0 ps              +16.5 ps
clock latency, SS                      246.9 ps              491.6 ps
clock skew, SS                         17.5 ps               25.5 ps
skew at port registers, SS             9.6 ps                13.6 ps
synthesized cells                      22,548                13,676
placed cells, fill excluded            25,247                20,804
all levels, synthesized                                      103,806
power, workload at TT                  66.6 mW               307.6 mW
static IR drop, worst rail             1.03%                 0.84%
router violations, judged DRC markers  0, 0                  0, 0
testbench lines and branches           100%, 100%            100%, 100%
mutants caught, control logic          29 of 30, 19 of 20    29 of 30, 20 of 20
die area (goal)                        16,650 um²            121,303 um²
=====================================  ====================  ====================

The top's own checks on the same build:

=====================================  ===========================================================
check                                  result
=====================================  ===========================================================
scan shift                             12 chains of the routed partition and all 56 of the
                                       routed top, no mismatch
reset check                            every control output known after both resets
flat timing, both levels               setup +8.9 ps at SS, hold +9.2 ps at FF (+15.4 ps at SS)
floorplan and scan                     partition 52.6% free-area utilization, SLVT 4.9%, 12
                                       chains of at most 460; top SLVT 2.9%, 8 chains of at
                                       most 516 (at placement)
equivalence, routed top                the routed top equals its RTL, partitions as black boxes
=====================================  ===========================================================

The top's power is 307.6 mW, of which the four partitions take 266.5 mW at
their own run's figure and the memories' estimate another 15 mW. The drop
peaks where the partitions draw their current from the top's M7 straps into
their own M6 pins: 5.91 mV (0.84%) on ``VSS`` at ``u_port3`` and 5.44 mV
(0.78%) on ``VDD`` at ``u_port2``. Among the top's own cells the worst point
is the codeword queue ``g_fetch[2]`` at the west edge (3.97 mV, 0.57%), and
within 20 um of the keep-out it is 2.30 mV (0.33%) at a clock buffer south
of it. The drop is within the 1.5% of the top's level at every point, so
the grid was left as it is. The power density within 20 um of the keep-out
is 0.37 W/mm², against 0.75 W/mm² over the top region and 4.0 W/mm² in a
partition (``make power-density``).

``filler``
==========

=====================================  ==============================  ==============================
figure                                 ``osb_port_filler``             ``osb_top_filler``
=====================================  ==============================  ==============================
setup slack, SS                        +11.9 ps                        +41.5 ps
hold slack, FF                         +9.4 ps                         +8.4 ps
hold slack, SS                         +15.5 ps                        +15.4 ps
synthesized cells                      22,800                          13,683
placed cells, fill excluded            25,940                          20,805
cells added, removed, moved            1,657, 964, 0                   12, 11, 0
nets rerouted                          2,276                           74
power, workload at TT                  66.8 mW                         308.3 mW
static IR drop, worst rail             1.03%                           0.85%
router violations, judged DRC markers  0, 0                            0, 0
testbench lines and branches           100%, 100%                      100%, 100%
mutants caught, control logic          29 of 30, 19 of 20              29 of 30, 18 of 20
=====================================  ==============================  ==============================

Each revision's ``[frozen]`` check, with the ``base`` DEF of its level as
the start, finds pins, pin order and outline unchanged, and each of its
goals holds (``cells_added`` at most 2,000 and 22, ``cells_moved`` 0,
``bench_symbol_cycles`` at most 18,917). The partition's 1,657 added cells
count the 677 registers that kept their place and took the revision's names
once as added and once as removed. ``make compare-layouts-port`` and
``-top`` find the macros, partitions, rows, die and all 31,401 and 157,968
grid shapes unchanged, and no base cell moved.

Release runs
============

``make release`` applies the sign-off's release bars, which compare the
figures with the committed record and let nothing stay open. The four
configurations ran on this run's build, one at a time, once the record was
committed (11a3dab):

::

    SIGNOFF PASS osb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osb_port_filler: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_filler: 31 passed; not applicable: antenna, rebuilt, faults

Each ``record`` check found the recorded figures within bounds, and the
revision's ``frozen`` and ``goals`` checks passed again. ``osb_top`` took 45
minutes, ``osb_top_filler`` 37 and ``osb_port_filler`` 19.

The base runs read the configurations and testbench of 9dfc206. The
revision's runs followed d9c6065, which adds two cases to the revision's
``filler`` testbench run for the bit extractor's dry count and PRBS. For
them the revision's testbench copy was remade from the new patch by
``make filler-bench`` (all 11 runs pass), while its RTL copy, netlists and
layouts stayed those of this run. The revision's top then lists one
surviving mutant of 50 where the recorded run listed three. A first release
run of ``osb_top_filler`` on the old testbench was stopped after its timing
checks, when the new cases had landed.

Repeat at 2add3d3
=================

``make signoff`` ran again on a fresh clone of 2add3d3 with an empty build
folder, once every input that it reads had its final content: the
revision's new testbench cases, the separate copies of its RTL and
testbench, and its power-density and drop steps. It ended with exit status
0 after 126 minutes (7,560 s), with no failed step:

::

    SIGNOFF PASS osb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_filler: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_filler: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``runs/signoff.csv`` that it wrote equals the committed one in every
figure of the four configurations, so the layouts came out the same at the
same thread count. The project's own checks gave the figures above again,
and the new step ``ir-worst-filler`` gave the revision's worst drop:

::

    VDD all pins                           5.45 mV  0.78%  u_port2 at (206.1, 72.6) um
    VDD within 20 um of the keep-out       2.30 mV  0.33%  clkbuf_4_10__f_clk_registers at (198.1, 154.2) um
    VSS all pins                           5.92 mV  0.85%  u_port3 at (339.5, 71.5) um

The revision's top listed one surviving mutant, as in its release run.
``make handoff handoff-check-fault`` then ran in the same folder at
52ff9c5, whose abstract script leaves the partition's abstract
byte-identical. Both view sets passed (48 files), with the top's abstract
open over the keep-out and nothing below M5 there in the GDS, and the
check rejected each of its faulty copies.

What failed and how it was fixed
================================

The first clean run, at b12fc08, signed off the partition and failed the
top on every timing and netlist check:

::

    ERROR slack        0 of 1 items passed, 10 s
            error run: corner TT: there is no file build/osb_port/views/osb_port_typical.lib

The top's layout reads only the partition's slow and fast views, so a clean
build never made the typical one, which the top's sign-off reads. The
top's sign-off now depends on all the partition's views (e35a84d).

The next run, with ``--record --release`` on every whole run, stopped at
once, because a release compares the figures with the committed record and
takes no ``--record``. ``make signoff`` now records, and ``make release``
runs the release bars after a recorded run whose record is committed
(9dfc206).

The power density first counted each memory at its Liberty power alone,
while the sign-off adds the limits' estimate of 3 mW to each, and gave the
die 292.6 mW against the sign-off's 307.6 mW. It now reads the limits file
(91a18ee, after this run's commit); the figures above are from the script
at 91a18ee on this run's power table.

Not checked
===========

- The DRC deck ran on a sample of windows (252 of the top's 1,260), as the
  sign-off chooses; other windows need another ``--seed``. One further draw
  of the partition's (``--only drc --seed 11``, 37 of 182 windows) passed;
  no further draw of the top's was run.
- The sign-off times the partitions at the top through their Liberty views.
  Flat timing covers both levels of each revision at SS and FF only.
- Mutants survive as the sign-off lists them: 1 of 30 in each
  configuration, and of the control logic's 20, 1 in each partition and 2
  in the revision's top. Every configuration is above its bars. The two
  survivors of the revision's top were caught by the cases of d9c6065 in
  the release run. The three that remain change no cell, credit or register
  read, for the reasons in the testbench's notes (Surviving mutants).
- Every figure that involves the memories rests on their typical-only
  timing view and their estimated power, and is an estimate.
- The top's abstract closes M1 to M7, so the keep-out does not show in it.
