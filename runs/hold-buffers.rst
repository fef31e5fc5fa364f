======================================
Hold buffers of the top, by path class
======================================

The routed top of ``route-top-final`` held 2,075 hold buffers among its
22,062 placed cells (182.2 um²). The repair names each one ``hold`` and a
number in the order of insertion: 678 came from the repair after the clock
tree and 1,397 from the repair on global routes.

``scripts/hold_buffers.tcl`` (``make hold-buffers``) joins the buffers into
chains, finds the worst hold path through each chain and names its class by
the path's start and end. It then takes the buffers' delay off that path,
which gives the slack the path would have without them. The SDC is read
again after the tree, so that port budgets count from the mean register
arrival, and ``scan_en`` is left free, as in the flow's repair, so that the
shift paths are traced. ``make hold-buffers-fault`` shows that the script
refuses a layout without hold buffers (the synthesized top).

Breakdown of ``route-top-final``
================================

The run read the routed database with the parasitics that sign-off had
extracted from it. "Without" is the median slack of the class's paths at FF
with their buffers taken out, and "miss" counts the chains whose path would
fail hold at FF without them.

===============================  ======  =======  ==========  ==========  ====
class                            chains  buffers  area        without     miss
===============================  ======  =======  ==========  ==========  ====
top to top, function                246      604  55.4 um²    +41.1 ps       0
partition output to top             146      601  54.4 um²    +38.7 ps       0
input port to top                   140      520  44.6 um²    -16.3 ps     111
register to memory input             76      148  12.0 um²     +4.0 ps      31
scan shift, top to top              100      126   9.9 um²     +8.4 ps       7
top to output port                   76       76   6.0 um²    +57.6 ps       0
total                               784    2,075  182.2 um²
===============================  ======  =======  ==========  ==========  ====

No buffer sat on a path into a partition, between partitions, on the scan
enable or from a memory output. Taking the worse corner of each chain,
1,325 buffers (118.7 um²) were on paths that met the flow's 10 ps margin
without them.

Causes
======

Most of the function, partition and output buffers came from the repair on
global routes, not from a constraint or the tree. That repair met the
margin after 483 of its 1,397 buffers, with a worst slack of +10.3 ps, and
then went on padding ends that already met it until the worst slack had not
moved. The clock's split at the spine leaves the partition paths only
8.3 ps (FF) of common clock, so they carry nearly the whole OCV, but they
still met hold without buffers (worst +7.2 ps at FF). The split itself is
needed, since the partitions' own trees want their clock about 260 ps ahead
at SS. The hook ``tools/global_route_repair.tcl`` now keeps that repair to
the ends that miss the margin.

The input ports come from the constraint and the tree together. Every input
has a minimum budget of 0 from the register nearest the mean arrival, which
the specification's limit allows no more than. The launch is taken at that
register's early arrival and the capture late, with no pessimism returned,
so OCV alone costs about 25 ps at FF and 49 ps at SS, and the capturing
registers stand about 20 ps after the reference register. Clocking the
capturing registers of ``cw_*`` and ``s_axi_*`` about 20 ps before the mean
would remove most of them, since their setup slack from the ports is
+77.2 ps and +518.8 ps at SS. That change to the tree was not made.

The memory inputs come from the memories' view and the tree. The
typical-only view of ``fakeram_256x64`` asks 50 ps of hold at every input,
at FF too, and the queue clock buffers bring the queues to within about
10 ps of the registers rather than a level ahead. An earlier queue clock
would take from the +40.9 ps of setup into the memories, so the buffers
stay. Scan shift comes from the path: a hop is a bare wire from ``QN`` to
``SI``, and where it crosses leaves, the 12 ps (FF) left after pessimism
removal is more than the wire's delay.

The flow's hold margin of 10 ps stands over the SDC's 8 ps of uncertainty.
About 140 buffers serve only the band between 3 and 10 ps, but the margin
also covers the difference between the flow's timing and flat timing, so it
was kept.

Run ``route-top-holdmiss``
==========================

The top was laid out again from placement with the hook, on the partition
views of ``d6745e9`` (``make PORT_FROZEN=1 finish-top``), and timed by the
sign-off's slack, electrical and clocks checks alone. The tree's repair is
unchanged (678 buffers), and the repair on global routes added 139 where it
had added 1,397.

===============================  =====================  ========================
figure                           ``route-top-final``    ``route-top-holdmiss``
===============================  =====================  ========================
hold buffers                     2,075                  817
hold buffer area                 182.2 um²              67.3 um²
setup slack, SS (sign-off)       +39.9 ps               +42.8 ps
hold slack, FF (sign-off)        +8.7 ps                +8.4 ps
===============================  =====================  ========================

===============================  ======  =======  ==========  ==========  ====
class, ``route-top-holdmiss``    chains  buffers  area        without     miss
===============================  ======  =======  ==========  ==========  ====
input port to top                   135      473  40.4 um²    -16.7 ps     111
partition output to top              71      114   9.2 um²    +27.5 ps       0
register to memory input             52       91   6.7 um²     -1.0 ps      31
scan shift, top to top               60       79   6.1 um²     +6.3 ps       9
top to top, function                 48       60   4.9 um²    +21.5 ps       0
total                               366      817  67.3 um²
===============================  ======  =======  ==========  ==========  ====

The 76 buffers on output ports are gone with the padding. Their paths met
hold without them at every corner that was timed, and why the repair had
added them was not found.

Run ``grt-top-inputs-early``
============================

The input capture registers of clk were clocked ahead of the mean, as the
causes above propose. For this run the tree hook looked for the registers
whose data pin is reached from ``cw_*`` or ``tx*_ready`` through logic
alone (70 and 12 registers) and moved their clock pins from
``clk_registers`` to a branch of their own off the spine, ``clk_inputs``,
which the tree builder built with the others. After the tree, the trunk
step gave that branch delay buffers until its registers stood within half a
buffer of 20 ps ahead of the mean of clk at SS. The queues stayed on the
registers' tree. The ``plc`` inputs were left out, since they have the
least setup from the ports (+44.3 ps at SS on the release layout with
sign-off's parasitics) and no hold buffers.
``s_axi_*`` was left out as well. Its 66 capture registers are most of
axi_clk's 108, so the mean of axi_clk follows them, and the register nearest
that mean, from which the budgets count, would be one of them.

The top was built again from the placement of release 1.0
(``make PORT_FROZEN=1 cts-top grt-top``), and the hold buffers were counted
on the global-route database with placement estimates (``make hold-buffers``
with ``HOLD_ODB`` set to ``5_1_grt.odb`` and ``HOLD_SPEF`` empty). The
release database of that stage was counted the same way. The arrivals below
are the midpoint of early and late at the 70 codeword registers against the
mean of clk, on the same databases.

=============================  ================  ================  ===================
figure                         release 1.0       inputs early      inputs lifted
=============================  ================  ================  ===================
codeword registers, SS         14.9 ps after     22.9 ps ahead     6.5 ps ahead
codeword registers, FF         15.3 ps after     18.9 ps ahead     11.0 ps after
mean arrival of clk, SS        527.3 ps          582.9 ps          531.7 ps
hold buffers, tree's repair    678               861               800
hold buffers, global route     139               215               69
worst setup, global route      +16.8 ps          +21.4 ps          +20.8 ps
=============================  ================  ================  ===================

The codeword registers moved 34 ps at FF and their port chains lost 169 of
their 361 buffers. The ready inputs' chains all met hold without their
buffers. The top as a whole, however, took 1,076 hold buffers against 817:

===============================  ======  =======  ==========  ==========  ====
class, ``grt-top-inputs-early``  chains  buffers  area        without     miss
===============================  ======  =======  ==========  ==========  ====
register to memory input            122      389  33.2 um²    -16.1 ps      98
input port to top                   137      316  27.5 um²    -17.2 ps     113
scan shift, top to top               86      147  12.0 um²     +2.0 ps      35
partition output to top             109      143  11.5 um²    +20.6 ps       0
top to top, function                 71       78   5.9 um²    +14.5 ps       1
top to output port                    3        3   0.2 um²    +17.4 ps       0
total                               528    1,076  90.3 um²
===============================  ======  =======  ==========  ==========  ====

===============================  ======================  ===============  ===============  ===============
buffers by class                 ``route-top-holdmiss``  release, global  inputs early     inputs lifted
===============================  ======================  ===============  ===============  ===============
input port to top                473                     473              316              488
  of them from ``cw_*``          361                     361              192              375
  of them from ``s_axi_*``       91                      91               115              92
  of them from ``tx*_ready``     21                      21               9                19
register to memory input         91                      91               389              73
scan shift, top to top           79                      79               147              117
partition output to top          114                     114              143              123
top to top, function             60                      60               78               64
top to output port               0                       0                3                0
total                            817                     817              1,076            865
===============================  ======================  ===============  ===============  ===============

The first column is the routed layout with sign-off's parasitics, the
others are global-route databases with placement estimates. The median
without buffers of the input class hardly moves in the early run (-20.0 to
-17.2 ps), because the codeword chains (-58.9 to -17.8 ps) came to lie
among the ``s_axi_*`` chains.

Three things cost more than the ports gained. The codeword registers write
the queues, whose clocks hang on the registers' tree, so their launch moved
ahead of the memories' clock. The split at the spine leaves those paths,
and the scan hops out of the moved registers, nothing in common but the
spine, and the clock reconvergence pessimism removed on the memory inputs
fell from 25.0 to 9.5 ps (FF median). And without those 82 registers
the tree builder built ``clk_registers`` six levels deep, at 298.4 to
304.3 ps (SS), where it had built four levels at 227.1 to 241.6 ps, and
made the partitions' branch 177.1 ps where it had been 114.2 ps. That put
55.6 ps (SS) on the mean arrival of clk and more OCV on every path that
shares no clock, ``s_axi_*`` and the partition paths among them. The
repair after the tree found 446 hold ends where it had found 235.

A second try, ``grt-top-inputs-lifted``, kept the tree as it was built and
moved the same 82 clock pins one level up, from their leaf net to the net
that drives the leaf buffer (one leaf buffer was left without load and was
removed). The tree and its trunks came out as in release 1.0. The registers
then stood ahead of the mean at SS, but still after it at FF, since the
leaf buffer's delay shrinks at FF while the longer wire from the upper net
does not. It took 865 hold buffers, 488 of them at the ports.

Neither change was kept. The early branch won 34 ps at FF on the codeword
ports, but moved the hold margin from the ports to the queues and the
chains and lengthened the tree. The lifted pins won little at FF.
Clocking the codeword registers early would pay only if the queues that
they write moved with them and the split came below the trunks, which was
not tried.

Not run
-------

- Detailed route, finish, the sign-off's slack, electrical and clocks
  checks and flat timing were not run for either try, since both took more
  hold buffers than release 1.0 at global route. Their setup and hold at
  sign-off, and the port skew that the clocks check would read, are not
  known.
- Setup from the ports was not timed on the tries with routed parasitics.
  The worst setup above is the flow's own report after global route.
- Why the tree builder built a deeper tree for ``clk_registers`` once the
  input registers had a branch of their own was not found.
- The memory inputs' figures rest on the queues' typical-only view and are
  estimates.

Not checked
===========

- The slack without buffers takes their delay off the worst path through
  each chain. The changed load and slew of the driver are not counted.
- The insertion stage of each buffer is read from its number and the
  repair's counts.
- ``route-top-holdmiss`` had no whole sign-off. The layout that signs off is
  the one that ``make signoff`` builds from the same scripts (record
  ``signoff-clean``).
- Figures that involve the memories rest on their typical-only view and are
  estimates.
