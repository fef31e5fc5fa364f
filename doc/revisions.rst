===========================
ijssel-osb revision layouts
===========================

The design has two revisions. ``base`` is the RTL frozen at a500f2a, routed
at both levels (partition ``route-skew``, top ``route-top-final``). The
partition signs off, and the top's sign-off is open on power and IR drop.
``filler`` is ``base`` with the patches in
``eco/filler``: when a context's queue runs dry in mid-symbol, the rest of
the symbol's data subcarriers take PRBS cells and the pointer list closes
with a filler entry, as the specification describes (section The filler
revision). The partition's logic changes at no pin, and the top's only in
the block identifier that its register block returns (``ID`` reads
``32'h4F53_4202``).

The revision is brought into the routed ``base`` databases of both levels as
an ECO, so that ``base`` and ``filler`` share one floorplan.

What the ECO changes
====================

The ECO may add, remove, resize and move standard cells and reroute signal
nets. The following stay exactly as in ``base``:

- the die, the core rows and the pins of each level;
- the SRAM macros, at their positions and orientations;
- the four partitions in the top, at their positions and orientations;
- the power grid of both supplies, every wire and via of it.

The synthesized partition gains 252 cells and 76 flops (22,800 standard
cells against 22,548, run ``filler-synth``): a 23-bit PRBS generator and a
16-bit dry-wait counter in the bit extractor, one more bit in the pointer
entry queue, and one register and one status flag in the register block.
At the top, two bits of the register block's answer to ``ID`` change.

Comparison
==========

``scripts/compare_layouts.py`` reads the ``base`` and ``filler`` DEF of one
level and compares them. A frozen item that differs makes it exit with 1,
and a file that cannot be read or a statement that cannot be parsed makes it
exit with 2. It writes a text report and a JSON file of all figures.

=================================  ==========================================================================
item                               compared
=================================  ==========================================================================
macros (fails)                     every ``fakeram_*`` and ``osb_port`` instance: name, master, position, orientation
power grid (fails)                 every wire, via and shape of ``VDD`` and ``VSS``, with the definitions of their vias
die (fails)                        units and die area
rows (fails)                       every row: site, origin, orientation, count and step
pins                               compared without failing; the sign-off's frozen check judges them
standard cells                     added, removed, resized (Vt swaps apart), moved, unchanged
taps, fill and decaps              the same counts, apart from the standard cells
place of added and moved cells     bounding box, and counts on a 4 x 4 grid over the die
signal nets                        added, removed, routing changed, connections changed, left unrouted
=================================  ==========================================================================

A cell is resized when it keeps its name and takes another master, and moved
when it keeps its master and takes another position or orientation. Signal
wires are compared as the layout tool wrote them. Both DEFs are read side by
side, the partition's in 4 to 7 s and the top's in 9 to 16 s.

The targets are ``make compare-layouts-port`` and ``make
compare-layouts-top``. They compare ``build/osb_port/final.def`` with
``build/filler/port/final.def`` and ``build/osb_top/final.def`` with
``build/filler/top/final.def``, and write the reports into
``build/compare``. They never rebuild a level, and a missing DEF stops them.

``make compare-layouts-fault`` shows that the comparison rejects a faulty
database. It writes copies of the partition's final DEF with the first
memory moved one site (54 nm) east and with one M6 stripe of ``VDD``
removed. Both exit with 1 and name what changed::

    macro_moved.def: rejected for macros: u_builder.u_class_reader.g_class\[0\].u_sram.u_macro at (3512 0) -> (3566 0)
    grid_shape_removed.def: rejected for the power grid: VDD shape missing from the revision: M6 288 + SHAPE STRIPE ( 0 135897 ) ( 121392 135897 )

A third copy, cut off at half its length, stops the comparison with exit 2
at the statement left open (a net at line 337,902). A DEF of the partition's
detailed placement holds the same macros and grid and, given as
``COMPARE_FAULT_BASE``, gives the same result.

Each ``base`` DEF compared with itself gives every cell and net unchanged
and exit 0. The partition's detailed placement, written from its database
``3_place.odb``, compared with its final DEF, shows what the clock tree,
the hold repair, routing and fill do between the two, with macros, grid, die
and rows unchanged:

=======================  ==================  =======================
count                    standard cells      taps, fill and decaps
=======================  ==================  =======================
placed, then final       24,239 to 25,247    3,531 to 32,246
added                    1,171               28,715
removed                  163                 0
resized                  2,023               0
of which Vt swaps        1,430               0
moved                    8,387               0
=======================  ==================  =======================

The 1,589 resized cells that also moved are counted as resized. Between the
two, 1,172 signal nets are added and 164 removed, and 25,220 of those in both
differ in routing, since none is routed at placement.

Partition
=========

Frozen items
------------

=============  ======================================  ==========  ===================================
item           ``base`` (``compare-base``)             ``filler``  judged by
=============  ======================================  ==========  ===================================
die            121.392 x 137.16 um                     not run     comparison; sign-off, ``outline``
rows           1,608                                   not run     comparison
memories       7 (six 256x128, one 256x64)             not run     comparison
power grid     31,401 shapes of ``VDD`` and ``VSS``    not run     comparison
pins           269                                     not run     sign-off, ``pins``
=============  ======================================  ==========  ===================================

Instances
---------

=====================  ===========================  ==========
count                  ``base`` (``compare-base``)  ``filler``
=====================  ===========================  ==========
standard cells         25,247                       not run
taps, fill and decaps  32,246                       not run
signal nets            26,415                       not run
=====================  ===========================  ==========

=====================================  ======================
change from ``base`` to ``filler``     count and place
=====================================  ======================
standard cells added                   not run
standard cells removed                 not run
standard cells resized, Vt swaps       not run
standard cells moved                   not run
taps, fill and decaps changed          not run
signal nets added, removed, rerouted   not run
added and moved cells, 4 x 4 grid      not run
=====================================  ======================

Figures
-------

============================  =====================================================  ==========
figure                        ``base``                                               ``filler``
============================  =====================================================  ==========
setup slack, SS               +11.6 ps (``signoff-port``)                            not run
hold slack, FF                +9.2 ps (``signoff-port``)                             not run
power, workload at TT         66.6 mW, 55.1 mW of it in the memories, an estimate    not run
                              (``signoff-port``)
static IR drop                0.86% ``VDD``, 1.03% ``VSS``, an estimate              not run
                              (``signoff-port``)
utilization, free area        52.8% at placement (``freeze-outline``)                not run
utilization, macros counted   79.6%, routed (``signoff-port``)                       not run
placed cells, fill excluded   25,247 (``signoff-port``)                              not run
router violations             0 (``signoff-port``)                                   not run
DRC deck markers judged       0 (``signoff-port``)                                   not run
LVS                           passes (``signoff-port``)                              not run
============================  =====================================================  ==========

Top
===

Frozen items
------------

=============  ======================================  ==========  ===================================
item           ``base`` (``compare-base``)             ``filler``  judged by
=============  ======================================  ==========  ===================================
die            412.176 x 294.3 um                      not run     comparison; sign-off, ``outline``
rows           3,793                                   not run     comparison
memories       5 (four codeword queues, PLC queue)     not run     comparison
partitions     4, at the positions below               not run     comparison
power grid     157,968 shapes of ``VDD`` and ``VSS``   not run     comparison
pins           524                                     not run     sign-off, ``pins``
=============  ======================================  ==========  ===================================

==============  ======================  ===========
partition       origin (um)             orientation
==============  ======================  ===========
``u_port0``     278.784, 153.168        MX
``u_port1``     12.000, 4.032           R0
``u_port2``     145.392, 4.032          R0
``u_port3``     278.784, 4.032          R0
==============  ======================  ===========

Instances
---------

=====================  ===========================  ==========
count                  ``base`` (``compare-base``)  ``filler``
=====================  ===========================  ==========
standard cells         22,062                       not run
taps, fill and decaps  174,091                      not run
signal nets            23,508                       not run
=====================  ===========================  ==========

=====================================  ======================
change from ``base`` to ``filler``     count and place
=====================================  ======================
standard cells added                   not run
standard cells removed                 not run
standard cells resized, Vt swaps       not run
standard cells moved                   not run
taps, fill and decaps changed          not run
signal nets added, removed, rerouted   not run
added and moved cells, 4 x 4 grid      not run
=====================================  ======================

Figures
-------

============================  =====================================================  ==========
figure                        ``base``                                               ``filler``
============================  =====================================================  ==========
setup slack, SS               +39.9 ps (``signoff-top``)                             not run
hold slack, FF                +8.7 ps (``signoff-top``)                              not run
flat timing, both levels      +13.3 ps setup at SS, +9.2 ps hold at FF               not run
                              (``flat-timing`` on ``route-top-final``)
power                         not measured: the run stopped on the locked power      not run
                              entry for the 256x128 memory (``signoff-top``)
static IR drop                not measured, for the same reason (``signoff-top``)    not run
utilization, macros counted   60.5% with the partitions (``signoff-top``)            not run
placed cells, fill excluded   22,062 (``signoff-top``)                               not run
router violations             0 (``signoff-top``)                                    not run
DRC deck markers judged       0 (``signoff-top``)                                    not run
LVS                           passes (``signoff-top``)                               not run
============================  =====================================================  ==========

Runs and what is open
=====================

``compare-base`` is each level's ``base`` DEF compared with itself by
``scripts/compare_layouts.py`` at 77b7255. The figures of ``signoff-port``
and ``signoff-top`` are those of the whole sign-off runs of ``base``, on
``route-skew`` at d6745e9 and on ``route-top-final`` at a3e22aa; the
partition's 79.6% is read from that run's report. Every figure that touches
the SRAMs rests on their typical-only timing view and estimated power, and
is an estimate.

The ``filler`` databases do not exist yet, so no column of ``filler`` has
been measured. The comparison is to run on both levels once the ECO has
written them. The sign-off's frozen check, with the ``base`` database as its
start and pins and outline kept, is to judge the pins and the outline, which
the comparison only counts.
