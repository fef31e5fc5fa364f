===========================
ijssel-osb revision layouts
===========================

The design has two revisions. ``base`` is the RTL frozen at a500f2a with
the mends of record ``rtl-mends``, routed and signed off at both levels by
``make signoff``, with the spare cells of release 1.1.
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

The synthesized partition gains 265 cells (22,883 standard cells against
22,618 in the sign-off's count of the mended RTL; 252 cells and 76 flops in
run ``filler-synth``): a 23-bit PRBS generator and a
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

Figures are from the clean ``make signoff`` run of record
``flat-budgets``, whose layouts equal those of record ``rtl-mends``: the
whole sign-off of ``osb_port`` for ``base`` and of ``osb_port_filler`` for
``filler``, and ``make compare-layouts-port`` on the two routed DEFs. The ``[frozen]`` counts are the sign-off's own, with the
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
standard cells         25,776      26,474
of them spares         212         212
taps, fill and decaps  32,354      31,759
signal nets            26,762      27,469
=====================  ==========  ==========

==========================================  =====================================================
change from ``base`` to ``filler``          count and place
==========================================  =====================================================
standard cells added                        1,715 (sign-off ``cells_added``, at most 2,000)
standard cells removed                      1,017 (``cells_removed``)
standard cells resized                      0 (``cells_resized``)
standard cells moved                        0 (``cells_moved``, at most 0)
spare cells changed                         0 of 212
signal nets rerouted                        2,465 (``nets_rerouted``)
taps, fill and decaps                       621 added, 1,216 removed, 261 of other size
signal nets added, removed                  1,048 and 341
added cells, 4 x 4 grid, north row first    4, 97, 790, 333 / 51, 308, 109, 10 / 0, 13, 0, 0 /
                                            0, 0, 0, 0
==========================================  =====================================================

The ECO's cone copy added 945 cells of the revision's cones and swept 320
of the old ones; the rest of the added and removed cells are registers
that kept their place under the revision's names, which the sign-off counts
once as added and once as removed, and buffers of the repair. The new
cells lie in the north half of the partition, around the bit extractor and
the context store; no base cell moved and no spare changed (the ECO's own
check after the edit and after routing).

Figures
-------

============================  ==================  ==================
figure                        ``base``            ``filler``
============================  ==================  ==================
setup slack, SS               +23.7 ps            +20.6 ps
hold slack, FF                +6.7 ps             +2.8 ps
hold slack, SS                +21.1 ps            +16.2 ps
power, workload at TT         66.4 mW             66.5 mW
static IR drop, worst rail    0.94%               0.94%
cell area                     4,009.7 um²         4,099.2 um²
placed cells, fill excluded   25,776              26,474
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
standard cells         21,423      21,420
of them spares         424         424
taps, fill and decaps  174,035     174,048
signal nets            22,484      22,481
=====================  ==========  ==========

==========================================  =====================================================
change from ``base`` to ``filler``          count and place
==========================================  =====================================================
standard cells added                        9 (sign-off ``cells_added``, at most 22)
standard cells removed                      12 (``cells_removed``)
standard cells resized                      0 (``cells_resized``)
standard cells moved                        0 (``cells_moved``, at most 0)
spare cells changed                         0 of 424
signal nets rerouted                        76 (``nets_rerouted``)
taps, fill and decaps                       39 added, 26 removed, 16 of other size
added cells                                 9, between x 142 and 184 um and y 112 and 149 um
==========================================  =====================================================

The two low bits of the register block's ``ID`` answer are the top's only
change. The cone copy swept their old cones and copied their new ones
beside the register block (8 cells added, 12 swept), and the repair added
one cell.

Figures
-------

============================  ==================  ==================
figure                        ``base``            ``filler``
============================  ==================  ==================
setup slack, SS               +30.1 ps            +30.2 ps
hold slack, FF                +4.9 ps             +4.8 ps
hold slack, SS                +12.8 ps            +12.9 ps
flat timing, both levels      +17.9 ps setup at   +7.6 ps setup at
                              SS; hold +14.1 ps   SS; hold +14.1 ps
                              at SS, +6.3 ps at   at SS, +6.3 ps at
                              FF                  FF
power, workload at TT         306.5 mW            307.1 mW
static IR drop, worst rail    0.84%               0.84%
placed cells, fill excluded   21,423              21,420
router violations             0                   0
DRC deck markers judged       0                   0
LVS                           passes              passes
============================  ==================  ==================

Flat timing counts port budgets from the top's own registers, each from
the reference register's late arrival for its maximum and its early one for
its minimum, as the sign-off does (design review D5 and D11).

Every figure that touches the SRAMs rests on their typical-only timing view
and estimated power, and is an estimate.

The 1.2 GHz grade against ``filler``
====================================

The 1.2 GHz grade is the ``filler`` netlist with one change to the PLC
ingress, built from synthesis at 833.333 ps and not as an ECO (specification,
Speed grades). ``make compare-layouts-grade-port`` and ``-top`` compare its
routed levels with those of ``filler`` in the run of record ``rtl-mends``:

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
standard cells                              26,474 to 26,501                       21,420 to 20,819
added, removed                              3,910 and 3,883                        2,572 and 3,173
resized, of them threshold swaps            15,020, 708                            10,748, 906
signal nets with other routing              25,097 of 27,484                       20,753 of 21,857
==========================================  =====================================  =====================================

The partition's VDD straps on M5 start at 0.924 um in the grade and at
0.492 um in ``filler``, so that each reaches the top VDD rail past the
north pins (specification, Speed grades, Grid); the supply pins on M6 are
the same. The grade is a layout of its own, so most cells and wires differ; what the
chip sees of the block, its outline, pins, supply pins and the positions of
its partitions and memories, does not.
