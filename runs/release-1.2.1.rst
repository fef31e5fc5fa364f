===============================================
Release 1.2.1: clean sign-off and release runs
===============================================

Release 1.2.1 changes the 1.2 GHz grade's partition grid below its supply
pins: its VDD straps on M5 start at 0.924 um, so that each reaches the top
VDD rail (specification, Speed grades, Grid; record ``drop-grade``). The
grade's partition and top are laid out again from the same netlists in the
same floorplan. ``base`` and ``filler`` stay as released in 1.1: the grid
script draws their straps as before, and their layouts and records are
unchanged.

``make signoff`` was run on a fresh clone of 397f8fe with an empty build
folder and an empty home folder. It ended with exit status 0 after 104
minutes (6,269 s) on 15 cores, with no failed step, and ``runs/signoff.csv``
is the file that its recorded runs wrote (d033420): only the rows of
``osb_port_1200`` and ``osb_top_1200`` changed. The release runs and the
hand-off followed on the same build at d033420, which differs from 397f8fe
in records and documents only.

Verdicts
========

::

    SIGNOFF PASS osb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_filler: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_filler: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Steps
=====

==================================  =======  ================================================
steps                               minutes  result
==================================  =======  ================================================
``base``, sign-off and checks       38.6     as in release 1.1; new: ``drop-map-port``
                                             and ``drop-map-fault``
``filler``, ECO, sign-off, checks   31.9     as in release 1.1; new:
                                             ``drop-map-port-filler``
``g1200-signoff-port``              9.9      synthesis, layout and views; PASS
``g1200-signoff-top``               20.1     synthesis and layout of the top; PASS
the grade's checks                  3.8      below
``compare-layouts-grade-port``,     0.2      frozen items unchanged, the partition's VDD
``-top``                                     straps on M5 listed apart with their reason
``equiv-plc-grade``, ``-fault``     0.2      the grade's ``osb_plc`` equal to ``filler``'s;
                                             the wrong copy rejected
==================================  =======  ================================================

``base`` and ``filler``
=======================

Every figure that the sign-off recorded for ``osb_port``, ``osb_top``,
``osb_port_filler`` and ``osb_top_filler`` equals the record of release
1.1 (5447318): the clean run left their rows of ``runs/signoff.csv``
unchanged. Their project checks gave the results of release 1.1, and their
drop maps locate the worst points given in record ``drop-grade``: 5.75 mV
(0.82%) and 5.86 mV (0.84%) in the inner pin channel west of the writer
memories.

The 1.2 GHz grade
=================

The grade's layouts equal those of try 2 of record ``drop-grade``: the
partition's and the top's final DEF files have the same SHA-256 as those
built there, and their sign-off figures are the same.

=====================================  ===================  ===================  ===================  ===================
figure                                 partition, 1.2       partition, 1.2.1     top, 1.2             top, 1.2.1
=====================================  ===================  ===================  ===================  ===================
setup slack, SS                        +16.9 ps             +12.1 ps             +23.2 ps             +15.5 ps
hold slack, SS                         +25.4 ps             +22.5 ps             +11.6 ps             +12.8 ps
hold slack, FF                         +6.2 ps              +9.0 ps              +7.7 ps              +8.8 ps
clock latency, SS                      236.1 ps             227.3 ps             490.7 ps             470.1 ps
port skew, worst corner                8.1 ps               8.7 ps               18.1 ps              20.7 ps
placed cells, fill excluded            26,222               26,579               21,022               21,021
SLVT, routed                           3.9%                 5.4%                 7.4%                 10.4%
power, workload at TT                  71.2 mW              71.2 mW              328.6 mW             328.6 mW
static IR drop, worst rail             1.36% (VDD)          0.91% (VSS)          0.90%                0.90%
router violations, judged DRC markers  0, 0                 0, 0                 0, 0                 0, 0
mutants caught, control logic          29 of 30, 19 of 20   29 of 30, 19 of 20   29 of 30, 20 of 20   29 of 30, 20 of 20
symbol period, six channels            18,917 cycles        18,917 cycles        18,917 cycles        18,917 cycles
=====================================  ===================  ===================  ===================  ===================

The partition's worst setup path is now ``tx_ready`` to its pin register
``tx_data[31]``; its worst drop, 6.35 mV on VSS, lies at the memory clock
buffers beside the clock trunk (record ``drop-grade``). The SLVT shares
are counted over the standard cells of each routed DEF, fill and taps
excluded.

.. image:: ../doc/images/osb_port_1200_drop.png

The grade's partition in this run (``make g1200-drop-picture-port``): no
rail section stands out any more; the squares mark the memory clock
buffers, a tree buffer in the inner channel between the writer memories
and a register in the channel west of them.

The grade's project checks in the same run:

=====================================  ===============================================================
check                                  result
=====================================  ===============================================================
scan shift                             12 chains of the routed partition and all 56 of the top shift,
                                       no mismatch
reset check                            every control output known after both resets
flat timing, both levels               setup +2.8 ps (SS) at the top's ``u_slice0.fill[1]`` from
                                       ``tx0_ready``, +14.9 ps inside the partitions; hold +23.7 ps
                                       (SS) and +8.9 ps (FF)
floorplan and scan                     partition 53.7% at global placement with 212 spares, SLVT
                                       6.5%, 12 chains of at most 466; top 5.7%, SLVT 4.5%, 8 chains
                                       of at most 516
clock arrivals, routed top, SS         registers 487.8 ps mean, partitions' flops 487.6 ps,
                                       ``axi_clk`` registers 486.3 ps
worst drop points, top                 VDD 0.83% and VSS 0.90% over all pins; 0.41% and 0.39%
                                       within 20 um of the keep-out
equivalence, routed top                equal to the grade's RTL, partitions as black boxes
``osb_plc`` against ``filler``'s       one netlist equal to both RTL versions (57 inputs, 45
                                       outputs); the wrong copy differs at ``plc_ready``
layouts against ``filler``             partition and top: macros, die, rows and pins, the supply
                                       pins among them, unchanged; the grid unchanged but for the
                                       partition's VDD straps on M5 and their via stacks
                                       (13,176 shapes gone, 13,345 added, listed with their reason)
=====================================  ===============================================================

The top's flat setup, +2.8 ps, is the thinnest of the grade's margins: the
top's own sign-off, through the partitions' views, reads that path at
+15.5 ps.

Further DRC draws
=================

The sign-off's DRC deck runs on a sample of windows. One further draw of
each of the grade's levels, at seed 23 as for ``base`` in release 1.1, ran
on the layouts of try 2 of record ``drop-grade``, whose DEF files this run
rebuilt bit for bit:

::

    signoff run signoff/osb_port_1200.toml --only drc --seed 23 --out build/g1200/drc-seed23-osb_port_1200
    PASS  drc          3 of 3 items passed, 158 s
            note: the deck ran on 37 of the die's 182 windows; --seed draws others
            note: 15611 markers lie in 14 rules that stock blocks break too, and are not judged
    signoff run signoff/osb_top_1200.toml --only drc --seed 23 --out build/g1200/drc-seed23-osb_top_1200
    PASS  drc          3 of 3 items passed, 1053 s
            note: the deck ran on 252 of the die's 1260 windows; --seed draws others
            note: 95161 markers lie in 16 rules that stock blocks break too, and are not judged

Both found no judged marker, and the GDS matched the database in wires,
vias, pins and cells. The sign-off's own draw in this run judged none
either (16,138 and 95,659 stock markers). Whether the draws share windows
is not reported. Each of the grade's levels has now had two draws, as
``base`` has.

``filler``'s layouts had had only the sign-off's own draw. Its partition is
an ECO on the routed ``base`` (1,661 cells added, 2,233 nets rerouted), so
``base``'s further draw does not stand for it. They were rebuilt on a fresh
clone of 5be7ebd with an empty build folder and an empty home folder, in
two make runs one after the other (the flow's own make stopped at the
floorplan when a first try ran the targets with ``make -j3``):

::

    make finish-port build/osb_port/views/osb_port.lef finish-top
    make build/filler/port/final.def build/filler/port/final.gds build/filler/top/final.def build/filler/top/final.gds

Both ended with exit status 0, after 438 s together. The final DEF files of
``base`` and ``filler``, at both levels, are byte for byte those of this
record's clean run; the GDS files differ only in the dates of their library
and structure headers, and are equal record for record with those dates
set aside (4,502,307 and 9,525,920 records; compared by a one-off reading
of the GDS records, not kept in the project). The sign-off's DRC item then
ran on each level at seed 23, each with its own output folder:

::

    signoff run signoff/osb_port_filler.toml -j 4 --only drc --seed 23 --out build/filler/drc-seed23-osb_port_filler
    PASS  drc          3 of 3 items passed, 533 s
            note: the deck ran on 37 of the die's 182 windows; --seed draws others
            note: 16890 markers lie in 11 rules that stock blocks break too, and are not judged
    signoff run signoff/osb_top_filler.toml -j 8 --only drc --seed 23 --out build/filler/drc-seed23-osb_top_filler
    PASS  drc          3 of 3 items passed, 2206 s
            note: the deck ran on 252 of the die's 1260 windows; --seed draws others
            note: 97827 markers lie in 15 rules that stock blocks break too, and are not judged

Both found no judged marker (``drc_violations`` 0), no wire, via or pin of
the database missing from the GDS and no cell differing. The sign-off's
own draw of this record's clean run had judged none either (16,731 stock
markers in 12 rules and 94,899 in 15). Every level of all three
configurations has now had two draws; no ECO stage was changed and no
release follows from this draw.

Hand-off
========

``make -j2 handoff`` built the views of ``base``, ``filler`` and the grade
from this run's layouts at d033420, beside the release runs, in 21 minutes
(1,286 s), and all three view sets passed their check, 32 files each. All
36 comparisons of the stand-alone constraints with the project's
constraints passed (integration notes, Hand-off views), 12 for each: the
worst difference was 0.0003 ps for ``base``, 0.0020 ps for ``filler`` and
0.0010 ps for the grade. The grade's clock insertion delays are given in
the integration notes (The 1.2 GHz grade): at SS ``clk`` reaches its
registers 314.0 to 436.9 ps after its pin, 19.0 ps sooner at the latest
than in release 1.2.

Release runs
============

``make release`` applies the sign-off's release bars, which compare the
figures with the committed record and let nothing stay open. It ran the
six configurations one at a time on this run's build at d033420, once the
record was committed, and ended with exit status 0 after 67 minutes
(4,018 s), while the hand-off views shared the machine for the first 21:

::

    SIGNOFF PASS osb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS osb_port_filler: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_filler: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS osb_port_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osb_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check found the figures within bounds (15 items at each
partition and 16 at each top), so the release runs read the same layouts
as the recorded ones, and so did the ``goals`` checks of all six.

The grade's top holds 772 hold buffers (``make g1200-hold-buffers`` at FF
on this build), 451 of them on input ports and 153 on paths from the
partitions, against 646, 464 on input ports, in release 1.2 and 744 in
``base``.

Not checked
===========

- The sign-off times the partitions at the top through their Liberty views.
  Flat timing covers both levels of each configuration at SS and FF only.
- Static drop, like every figure that involves the SRAMs, rests on their
  typical-only views and estimated power, and is an estimate.
- The trial with the memory clock buffers spread (try 3 of record
  ``drop-grade``) was not carried to a closed top; its figures stand as
  measured there.
