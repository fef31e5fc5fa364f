=============================================
Release 1.2: clean sign-off and release runs
=============================================

Release 1.2 adds the 1.2 GHz grade, the ``filler`` netlist closed at
833.333 ps in the outline of release 1.1 (specification, Speed grades;
records ``grade-first`` and ``grade-plc``). ``base`` and ``filler`` at
1.125 GHz stay as released: their RTL, scripts and layouts are those of
release 1.1 (commit 6de0051, record ``release-1.1``).

``make signoff`` was run on a fresh clone of 5fdbe43 with an empty build
folder. It ended with exit status 0 after 108 minutes
(6,471 s) on 15 cores, with no failed step, and ``runs/signoff.csv`` is
the file that its recorded runs wrote (6230ad6). The release runs
followed on the same build at 6230ad6, which differs from 5fdbe43 in that
record only.

A first clean run, of e99d4e6, rebuilt ``base`` and ``filler`` and their
sign-offs to the figures of release 1.1, and then failed
``osb_port_1200`` in its design, bench, coverage, mutants, gatesim, power,
ir and goals checks: the grade's sign-off reads its testbench copy, which
only the testbench targets made in a clean build. It was stopped there, and
5fdbe43 makes both copies ahead of the grade's sign-off runs.

Verdicts
========

::

    SIGNOFF PASS osb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_filler: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_filler: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``base`` and ``filler`` give the verdicts and checks of release 1.1.

Steps
=====

===============================  =======  ====================================================
step                             minutes  result
===============================  =======  ====================================================
``signoff-port``                 11.2     synthesis, layout and views of the partition; PASS
``signoff-top``                  18.0     synthesis and layout of the top; PASS
``scan-shift-port-final``        0.1      12 chains of the routed partition, no mismatch
``scan-shift-top``               0.1      56 chains of the routed top, no mismatch
``reset-check``                  0.0      every control output known after both resets
``flat-timing-check``            0.3      setup +16.0 ps (SS), hold +9.2 ps (SS), +5.9 ps (FF)
``floorplan-check``              0.2      every floorplan and scan target met at placement
``clock-final``                  0.1      as in release 1.1
``power-density``, ``ir-worst``  0.2      as in release 1.1
``equiv-top-final``              1.4      the routed top equals its RTL
``filler``, ``eco-port``         1.4      the revision's testbench runs, synthesis, ECO
``equiv-port-filler``            0.1      the ECO'd partition equals the revision's RTL
``signoff-port-filler``          8.6      PASS
``eco-top``                      0.7      the top's ECO
``equiv-top-filler``             2.8      the ECO'd top equals the revision's RTL
``signoff-top-filler``           19.7     PASS
the revision's checks            0.8      drop points; 56 chains; flat setup +0.9 ps, hold
                                          +5.9 ps (FF); layouts of the revisions compared
``g1200-signoff-port``           11.5     synthesis, layout and views of the grade's
                                          partition; PASS
``g1200-signoff-top``            27.9     synthesis and layout of the grade's top; PASS
the grade's checks               2.8      below
``compare-layouts-grade-port``   0.1      frozen items and pins unchanged against
                                          ``filler``
``compare-layouts-grade-top``    0.1      the same
===============================  =======  ====================================================

Release 1.1's clean run took 79 minutes on the steps of ``base`` and
``filler``; these took 66 here, and the grade 42.

``base`` and ``filler``
=======================

Every figure that the sign-off recorded for ``osb_port``, ``osb_top``,
``osb_port_filler`` and ``osb_top_filler`` equals the record of release
1.1 (5447318): the clean run left their rows of ``runs/signoff.csv``
unchanged. Their project checks gave the results of release 1.1: flat
timing +16.0 ps setup and +5.9 ps hold for ``base``, +0.9 ps and +5.9 ps
for ``filler``, all 56 chains of each revision shifting, and the layout
comparison of the revisions with every frozen item unchanged.

The 1.2 GHz grade
=================

The grade's layouts equal those of run ``grade-plc``: the partition's
sign-off recorded the same figures to the last digit, and so did the
top's. Against ``filler`` of release 1.1:

=====================================  ===================  ===================  ===================  ===================
figure                                 ``osb_port_filler``  ``osb_port_1200``    ``osb_top_filler``   ``osb_top_1200``
=====================================  ===================  ===================  ===================  ===================
period                                 888.9 ps             833.3 ps             888.9 ps             833.3 ps
setup slack, SS                        +7.3 ps              +16.9 ps             +28.3 ps             +23.2 ps
hold slack, SS                         +29.2 ps             +25.4 ps             +3.2 ps              +11.6 ps
hold slack, FF                         +9.0 ps              +6.2 ps              +5.1 ps              +7.7 ps
clock latency, SS                      251.7 ps             236.1 ps             515.3 ps             490.7 ps
synthesized cells                      22,800               22,943               13,683               13,769
placed cells, fill excluded            26,505               26,222               21,472               21,022
SLVT, routed                           2.1%                 3.9%                 6.0%                 7.4%
power, workload at TT                  66.8 mW              71.2 mW              308.1 mW             328.6 mW
static IR drop, worst rail             0.84%                1.36%                0.85%                0.90%
router violations, judged DRC markers  0, 0                 0, 0                 0, 0                 0, 0
testbench lines and branches           100%, 100%           100%, 100%           100%, 100%           100%, 100%
mutants caught, control logic          29 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 20 of 20   29 of 30, 20 of 20
symbol period, six channels            18,917 cycles        18,917 cycles        18,917 cycles        18,917 cycles
=====================================  ===================  ===================  ===================  ===================

The grade's project checks in the same run:

=====================================  ===============================================================
check                                  result
=====================================  ===============================================================
scan shift                             12 chains of the routed partition and all 56 of the top shift,
                                       no mismatch
reset check                            every control output known after both resets
flat timing, both levels               setup +16.0 ps (SS, inside the partitions), hold +11.1 ps
                                       (SS) and +8.2 ps (FF)
floorplan and scan                     partition 53.7% at global placement with 212 spares, SLVT
                                       6.5%, 12 chains of at most 466; top 5.7%, SLVT 3.7%, 8 chains
                                       of at most 516
clock arrivals, routed top, SS         registers 503.1 ps mean, partitions' flops 504.2 ps,
                                       ``axi_clk`` registers 508.7 ps
worst drop points                      VDD 0.83% and VSS 0.90% over all pins; 0.27% and 0.28%
                                       within 20 um of the keep-out
equivalence, routed top                equal to the grade's RTL, partitions as black boxes
layouts against ``filler``             partition and top: macros, grid, die, rows and pins, the
                                       supply pins among them, unchanged
=====================================  ===============================================================

The top of the grade holds 646 hold buffers (``make g1200-hold-buffers``
at FF, on run ``grade-plc``'s layout, which this run rebuilt), 464 of them
on input ports, against 744 in ``base`` of release 1.1.

Hand-off
========

``make handoff`` (at ``-j2``, beside the release runs) built the views of
``base``, ``filler`` and the grade from this run's layouts in 24 minutes,
and all three view sets passed their check, 32 files each. All 36
comparisons of the stand-alone constraints with the project's constraints
passed (integration notes, Hand-off views), 12 for each: the worst
difference was 0.0003 ps for ``base``, 0.0020 ps for ``filler`` and
0.0010 ps for the grade, those of ``base`` and ``filler`` as in release
1.1.

Release runs
============

``make release`` applies the sign-off's release bars, which compare the
figures with the committed record and let nothing stay open. It ran the
six configurations one at a time on this run's build at 6230ad6, once the
record was committed, and ended with exit status 0 after 75
minutes (4,482 s), while the hand-off views and a CI run shared the
machine for part of that time:

::

    SIGNOFF PASS osb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osb_port_filler: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_filler: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS osb_port_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check found the figures within bounds (15 items at each
partition and 16 at each top), so the release runs read the same layouts
as the recorded ones. The revision's ``frozen`` checks passed again, and
the ``goals`` checks of all six (the grade's: 2 items at the partition and
3 at the top, the symbol period and the outline among them).

Not checked
===========

- The sign-off's DRC deck ran on its own sample of windows of the grade's
  layouts, 37 of the partition's 182 and 252 of the top's 1,260; no
  further draw was made on them.
- The sign-off times the partitions at the top through their Liberty views.
  Flat timing covers both levels of each configuration at SS and FF only.
- The grade's partition drops 1.36% statically against the limit of 1.5%,
  with its memories' power scaled with the clock; like every figure that
  involves the SRAMs, it rests on their typical-only views and estimated
  power, and is an estimate.
