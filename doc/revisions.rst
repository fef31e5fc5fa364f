===========================
ijssel-osb revision layouts
===========================

The design has two revisions. ``base`` is the RTL frozen at a500f2a,
routed and signed off at both levels by ``make signoff``, with the spare
cells of release 1.1 (record ``release-1.1``; release 1.0's in record
``signoff-clean``).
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
and exit 0. The partition's detailed placement of release 1.0, written from
its database ``3_place.odb``, compared with its final DEF, shows what the clock tree,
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

Figures are from ``make signoff`` on a clean checkout of b21979c, release
1.1 (record ``release-1.1``): the whole sign-off of ``osb_port`` for ``base`` and of
``osb_port_filler`` for ``filler``, and ``make compare-layouts-port`` on the
two routed DEFs. The ``[frozen]`` counts are the sign-off's own, with the
``base`` DEF as the start.

Frozen items
------------

=============  ======================================  ==========  ===================================
item           ``base``                                ``filler``  judged by
=============  ======================================  ==========  ===================================
die            121.392 x 137.16 um                     unchanged   comparison; sign-off, ``outline``
rows           1,608                                   unchanged   comparison
memories       7 (six 256x128, one 256x64)             unchanged   comparison
power grid     31,401 shapes of ``VDD`` and ``VSS``    unchanged   comparison
pins           269                                     unchanged   sign-off, ``pins`` and ``pin_order``
=============  ======================================  ==========  ===================================

Instances
---------

=====================  ==========  ==========
count                  ``base``    ``filler``
=====================  ==========  ==========
standard cells         25,809      26,505
of them spares         212         212
taps, fill and decaps  32,134      31,660
signal nets            26,786      27,491
=====================  ==========  ==========

==========================================  =====================================================
change from ``base`` to ``filler``          count and place
==========================================  =====================================================
standard cells added                        1,661 (sign-off ``cells_added``, at most 2,000)
standard cells removed                      965 (``cells_removed``)
standard cells resized                      0 (``cells_resized``)
standard cells moved                        0 (``cells_moved``, at most 0)
spare cells changed                         0 of 212
signal nets rerouted                        2,233 (``nets_rerouted``)
taps, fill and decaps                       786 added, 1,260 removed, 305 of other size
signal nets added, removed                  1,014 and 309
added cells, 4 x 4 grid, north row first    9, 328, 671, 367 / 52, 138, 61, 10 / 11, 14, 0, 0 /
                                            0, 0, 0, 0
==========================================  =====================================================

Of the 1,661 added cells, 753 are registers under the revision's names: 677
changed registers that kept their place, which the sign-off counts once as
added and once as removed, and 76 new ones. 848 are gates of the copied
cones and 60 are buffers of the repair. The other 288 removed cells are the
old cones' gates. The new cells lie in the north half of the partition,
around the bit extractor and the context store; no base cell moved and no
spare changed (the ECO's own check after the edit and after routing).

Figures
-------

============================  ==================  ==================
figure                        ``base``            ``filler``
============================  ==================  ==================
setup slack, SS               +8.4 ps             +7.3 ps
hold slack, FF                +9.0 ps             +9.0 ps
hold slack, SS                +29.2 ps            +29.2 ps
power, workload at TT         66.6 mW             66.8 mW
static IR drop, worst rail    0.82%               0.84%
cell area                     4,047.2 um²         4,135.1 um²
placed cells, fill excluded   25,809              26,505
router violations             0                   0
DRC deck markers judged       0                   0
LVS                           passes              passes
============================  ==================  ==================

Top
===

Figures are from the same run: the whole sign-off of ``osb_top`` and of
``osb_top_filler``, which reads the revision's partition views and report,
and ``make compare-layouts-top``.

Frozen items
------------

=============  ======================================  ==========  ===================================
item           ``base``                                ``filler``  judged by
=============  ======================================  ==========  ===================================
die            412.176 x 294.3 um                      unchanged   comparison; sign-off, ``outline``
rows           3,793                                   unchanged   comparison
memories       5 (four codeword queues, PLC queue)     unchanged   comparison
partitions     4, at the positions below               unchanged   comparison
power grid     157,968 shapes of ``VDD`` and ``VSS``   unchanged   comparison
pins           524                                     unchanged   sign-off, ``pins`` and ``pin_order``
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

=====================  ==========  ==========
count                  ``base``    ``filler``
=====================  ==========  ==========
standard cells         21,470      21,472
of them spares         424         424
taps, fill and decaps  174,353     174,355
signal nets            22,523      22,525
=====================  ==========  ==========

==========================================  =====================================================
change from ``base`` to ``filler``          count and place
==========================================  =====================================================
standard cells added                        12 (sign-off ``cells_added``, at most 22)
standard cells removed                      10 (``cells_removed``)
standard cells resized                      0 (``cells_resized``)
standard cells moved                        0 (``cells_moved``, at most 0)
spare cells changed                         0 of 424
signal nets rerouted                        92 (``nets_rerouted``)
taps, fill and decaps                       36 added, 34 removed, 17 of other size
added cells                                 12, between x 141 and 184 um and y 56 and 150 um
==========================================  =====================================================

The two low bits of the register block's ``ID`` answer are the top's only
change. Their old cones (6 gates) were swept and their new ones (8 gates)
copied, beside the register block; the repair added 4 buffers and removed
3 buffers and one remapped gate.

Figures
-------

============================  ==================  ==================
figure                        ``base``            ``filler``
============================  ==================  ==================
setup slack, SS               +28.6 ps            +28.3 ps
hold slack, FF                +5.1 ps             +5.1 ps
hold slack, SS                +3.4 ps             +3.2 ps
flat timing, both levels      +16.0 ps setup at   +0.9 ps setup at
                              SS; hold +4.3 ps    SS; hold +2.8 ps
                              at SS, +5.9 ps at   at SS, +5.9 ps at
                              FF                  FF
power, workload at TT         307.5 mW            308.1 mW
static IR drop, worst rail    0.84%               0.85%
placed cells, fill excluded   21,470              21,472
router violations             0                   0
DRC deck markers judged       0                   0
LVS                           passes              passes
============================  ==================  ==================

The flat figures are those of flat timing as corrected after release
1.2.1, which counts port budgets from the top's own registers (record
``release-1.2.1``, Flat timing against the tops' sign-off); the top's
input hold at SS is the worst hold of both revisions there.

Every figure that touches the SRAMs rests on their typical-only timing view
and estimated power, and is an estimate.

The 1.2 GHz grade against ``filler``
====================================

The 1.2 GHz grade is the ``filler`` netlist with one change to the PLC
ingress, built from synthesis at 833.333 ps and not as an ECO (specification,
Speed grades). ``make compare-layouts-grade-port`` and ``-top`` compare its
routed levels with those of ``filler`` on the layouts of release 1.2.1's
clean run (record ``release-1.2.1``):

==========================================  =====================================  =====================================
item                                        partition                              top
==========================================  =====================================  =====================================
macros, die, rows                           unchanged (7 macros, 1,608 rows)       unchanged (9 macros with the
                                                                                   partitions, 3,793 rows)
power grid                                  31,401 shapes compared: VSS and        157,968 shapes, unchanged
                                            VDD's rails and M6 straps unchanged;
                                            VDD's M5 straps and their via stacks
                                            listed apart (13,176 shapes gone,
                                            13,345 added)
pins, supply pins among them                269 unchanged                          524 unchanged
standard cells                              26,505 to 26,579                       21,472 to 21,021
added, removed                              3,776 and 3,702                        5,958 and 6,409
resized, of them threshold swaps            13,806, 680                            9,052, 709
signal nets rerouted                        25,179 of 27,550                       17,978 of 22,053
==========================================  =====================================  =====================================

The partition's VDD straps on M5 start at 0.924 um in the grade and at
0.492 um in ``filler``, so that each reaches the top VDD rail past the
north pins (specification, Speed grades, Grid); the supply pins on M6 are
the same. The grade is a layout of its own, so most cells and wires differ; what the
chip sees of the block, its outline, pins, supply pins and the positions of
its partitions and memories, does not.
