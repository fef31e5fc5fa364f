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
