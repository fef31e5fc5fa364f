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
+15.5 ps. The next section gives the terms of that difference; the flat
script has since been corrected, and the flat figures of all three
configurations measured again.

Flat timing against the tops' sign-off
======================================

The grade's worst flat setup path runs from ``tx0_ready`` through its port
buffer, a full adder and four hold buffers to ``u_slice0.fill[1]``. Its
terms at SS, in ps, from the top's sign-off report of the release run
(``timing/func/SS/setup.rpt``) and from ``make g1200-port-path-terms``
(``scripts/port_path_terms.tcl``, at 1891873 on the build of the clean run
at df770a2, below, whose layouts equal this record's),
which times the same path flat, on the flow's parasitics as flat timing
reads them and on the sign-off's, against each reference register in turn:

======================================  ====================  ====================  ====================
term                                    top's sign-off        flat timing as        flat timing,
                                                              released              corrected
======================================  ====================  ====================  ====================
parasitics                              the sign-off's own    the flow's SPEF       the flow's SPEF
reference register                      ``u_plc.words``       ``u_port1/u_writer``  ``u_credits``
                                        ``[1][19]``, top      ``...held_rdata``     ``.pending[23][5]``,
                                                              ``[14]``, partition   top
reference arrival, late                 497.2                 495.7                 487.9
  of it OCV                             +23.7                 +23.6                 +23.3
input budget                            330.0                 330.0                 330.0
pin to ``D``                            380.4                 382.2                 382.2
  of it OCV                             +18.1                 +18.2                 +18.1
capture clock arrival, early            436.6                 423.9                 423.9
  of it OCV                             -22.9                 -22.3                 -22.3
setup uncertainty                       27.0                  27.0                  27.0
library setup                           19.7                  19.5                  19.5
slack                                   +15.5                 +2.8                  +10.6
======================================  ====================  ====================  ====================

The OCV of the sign-off's column comes from the flat session on the
sign-off's parasitics with the sign-off's reference register, which gives
the sign-off's slack, +15.5 ps, to the tenth; the sign-off's report gives
the derated arrivals only. OCV is the same 5% in all three, and so is the
uncertainty.

Term by term, the 12.7 ps between the top's sign-off and flat timing as
released is the capture clock arrival: the capture register's clock came
12.7 ps sooner in flat timing, while its reference arrived 1.5 ps sooner
too (in its favour), the data took 1.8 ps longer and the library setup
0.2 ps less (the terms add to 12.8 ps by rounding). Two causes lie behind it, each measured by changing one of
them (slack in ps):

=============================  ======================  ======================
parasitics                     reference as released,  corrected reference,
                               in ``u_port1``          ``u_credits.pending``
                                                       ``[23][5]``
=============================  ======================  ======================
the flow's SPEF                +2.8                    +10.6 (+10.3 at the
                                                       sign-off's register)
the sign-off's own             +7.4                    +15.6 (+15.5 at the
                                                       sign-off's register)
=============================  ======================  ======================

- The reference, 7.8 to 8.2 ps. The constraints count port budgets from
  the register clock pin nearest the mean clock arrival, which ``sdc.tcl``
  picks when they are read. Flat timing read them before the parasitics,
  so the pick was made on timing without wires, and over every register
  clock pin of the flat netlist, 22,372 of them inside the partitions. It
  fell on a flop inside ``u_port1``, which on the flow's parasitics arrives
  at 495.7 ps, 7.9 ps after the mean of the top's 3,620 registers
  (487.8 ps). The specification counts port budgets from the top's own
  registers (integration notes, Port budgets), as the top's sign-off does
  through the partitions' views, so that pick was wrong.
- The parasitics, 4.6 to 5.2 ps. On the same netlist and constraints, the
  sign-off's own extraction puts the capture register's clock 12.5 ps
  later than the flow's SPEF does and the sign-off's reference register
  8.9 ps later, and the data 1.8 ps sooner; the difference is spread over
  the tree's stages, at most 2.3 ps in any one. Why the two extractions
  differ was not measured; the sign-off's own help says that it takes via
  resistances as its drop analysis does, from the kit, which the flow's
  extraction rules need not match.

As released, the late partition flop stood in for the later reference that
the sign-off's parasitics would give, so the reference term nearly
matched and the capture term stood alone.

The flat script was corrected (df770a2): it reads the parasitics before
the constraints, and again after them as the sign-off does, and takes the
mean over the top's own registers, memories and partition flops left out;
its report names each reference register with its arrival and the mean.
``make flat-timing-reference-fault`` shows it stopping on constraints that
ask for no mean arrival, and ``make flat-timing-fault`` still rejects a
negative slack. The grade's flat setup is now +10.6 ps at the same
endpoint. The remaining 4.9 ps against the top's +15.5 ps are the
parasitics. The figure that the chip should use for this port path is the
top's sign-off's, +15.5 ps: it counts from the register that the
specification names, on the sign-off's extraction. The hand-off
constraints follow the same definition: they give the budgets as numbers
against the arrival of the top's register nearest the mean on the
hand-off's own views, and their port slacks equal the project's
constraints' within 0.0010 ps (section Hand-off). Flat timing stays the
project's cross-check across both levels; on the top's port paths it runs
about 5 ps short of the sign-off on the flow's parasitics.

The same script change moved the worst flat hold at SS, a port path in
each configuration:

=========================  ==========================  ==========  ==========  ======================
configuration              endpoint, SS hold           released    corrected   top's sign-off, same
                                                                               endpoint
=========================  ==========================  ==========  ==========  ======================
``base``                   ``u_cw_ingress.pin_chan``   +9.2        +4.3        +3.4
                           ``[2]``
``filler``                 ``u_cw_ingress.pin_chan``   +7.3        +2.8        +3.2
                           ``[2]``
grade                      ``u_plc.stage_data[4]``     +23.7 (at   +6.5        +13.8
                                                       another
                                                       endpoint)
=========================  ==========================  ==========  ==========  ======================

The grade's hold path from ``plc_data[4]`` has the same two terms: on the
sign-off's parasitics with the sign-off's reference register it reads
+13.3 ps, on the flow's +7.6 ps (``make g1200-port-path-terms``). Every
other flat figure is unchanged: the worst setup inside the partitions
(``base`` +16.0 ps, ``filler`` +0.9 ps, grade +14.9 ps) and the worst hold
at FF (+5.9, +5.9 and +8.9 ps) involve no port. Flat timing of all three
configurations ran with the corrected script on layouts rebuilt from
df770a2 (record section Clean run at df770a2, below).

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

Clean run at df770a2
====================

``make signoff`` ran again on a fresh clone of df770a2, which holds the
corrected flat script and the content stamps (design review, After
release 1.2.1), with an empty build folder and an empty home folder. It
ended with exit status 0 after 119 minutes (7,111 s) on 15 cores, with no
failed step, while the top's DRC draw of ``filler`` (its first 20 minutes)
and a CI run (12 minutes) shared the machine:

::

    SIGNOFF PASS osb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_filler: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_filler: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``runs/signoff.csv`` that its recorded runs wrote equals the committed
file in every row, and the final DEF files of all six levels equal those
of this record's clean run (the grade's) and of the rebuild from 5be7ebd
(``base`` and ``filler``). Every project check passed, with
``flat-timing-reference-fault`` after ``flat-timing-check`` for ``base`` and
the grade. Flat timing with the corrected script, in ps:

=========================  =============  ==========  ==========  =========================================
configuration              setup, SS      hold, SS    hold, FF    reference register, SS (late, mean)
=========================  =============  ==========  ==========  =========================================
``base``                   +16.0          +4.3        +5.9        ``u_regs_core.cfg_wdata[20]``
                                                                  (536.4, 536.4)
``filler``                 +0.9           +2.8        +5.9        ``u_plc.upper_half[0][3]``
                                                                  (536.4, 536.4)
grade                      +10.6          +6.5        +8.9        ``u_credits.pending[23][5]``
                                                                  (487.9, 487.8)
=========================  =============  ==========  ==========  =========================================

``make -j2 handoff`` then ran on the same build at 1891873, whose hand-off
rules follow their constraint files and scripts by content now: exit
status 0 after 11 minutes (669 s), all three view sets passed their check
(32 files each), and all 36 comparisons of the stand-alone constraints
with the project's passed, the worst difference 0.0003 ps for ``base``,
0.0020 ps for ``filler`` and 0.0010 ps for the grade, as in section
Hand-off. Every file of the three view sets equals that of the hand-off
above but the GDS files, whose header dates differ.

Not checked
===========

- The sign-off times the partitions at the top through their Liberty views.
  Flat timing covers both levels of each configuration at SS and FF only.
- Static drop, like every figure that involves the SRAMs, rests on their
  typical-only views and estimated power, and is an estimate.
- The trial with the memory clock buffers spread (try 3 of record
  ``drop-grade``) was not carried to a closed top; its figures stand as
  measured there.
- Why the flow's extraction and the sign-off's differ was not measured.
  The corrected flat script takes the mean of the late arrivals at the
  top's registers, memories left out; ``sdc.tcl``'s own measure was not
  read, and on the sign-off's parasitics the two picks differ by one
  register (``u_plc.words[1][19]`` against ``u_credits.cw_credit[1]``,
  0.2 ps on the grade's worst path).
