==============================================
The grade's static drop: its cause and its fix
==============================================

Release 1.2's grade drops 1.36% on the worst rail of its partition, against
1.5% per level (specification, Layers and power), while ``filler``
drops 0.84% at 6.6% less power. Release 1.2's records put the rise down to
the memories' power scaled with the clock; the runs below show that it was
local, and where. Every figure here is the sign-off's own: its ``power``
and ``ir`` items (``signoff run ... --only power,ir`` with an output folder
of its own) on the routed layout, read by ``scripts/drop_map.py``
(``make drop-map-port``), which finds the worst pin of each rail, the M1
and M2 rail section that holds it, the via stacks that feed that section
from the straps, and the cells within 10 um. Like every figure that
involves the SRAMs, the drops rest on the memories' typical-only views and
estimated power, and are estimates.

Where the drop is worst
=======================

Runs: ``drop-1.0``, ``osb_port`` of release 1.0; ``release-1.2``, the clean
run of release 1.2, for ``osb_port`` and ``osb_port_filler`` as released in
1.1; ``drop-1.2``, the grade's partition of release 1.2.

==================  ========  ========  ==================================================
layout (run)        VDD       VSS       worst pin, its rail section and feeds
==================  ========  ========  ==================================================
base 1.0            6.05 mV   7.22 mV   inner pin channel west of the writer memories,
(``drop-1.0``)      0.86%     1.03%     x 37.5 to 43.3 um, y 57.8 um: 5.8 um of rail with
                                        one via stack, at its west end;
                                        ``clkbuf_4_1__f_clk`` (BUFx24) 4.5 um from it
base 1.1            5.75 mV   4.72 mV   the same channel, y 73.7 um: one via stack,
(``release-1.2``)   0.82%     0.67%     ``clkbuf_5_2__f_clk`` (BUFx24) 4.4 um from it
filler 1.1          5.86 mV   4.89 mV   the same spot and buffer
(``release-1.2``)   0.84%     0.70%
grade 1.2           9.51 mV   5.40 mV   top VDD rail, y 136.89 um, x 37.5 um to the east
(``drop-1.2``)      1.36%     0.77%     edge: 83.8 um of rail with one via stack, at
                                        x 59.7 um; the worst pin 22.1 um from it
==================  ========  ========  ==================================================

Two weak sections of the partition's grid set these figures; both are in
every configuration, since all share the grid.

- The inner pin channel between the class-map pair and the writer
  memories is 7 um wide, and its rails stop at the macros' halo at
  x = 43.34 um, short of the strap pair at x = 43.5 and 43.7 um, which runs
  over the writer memory. Each rail section there is fed only from the
  west pair, at x = 38.1 and 38.3 um. The partition's clock tree puts large
  buffers in that channel, on the way from the trunk to the memories'
  registers.
- The north pins sit on M5 at a pitch of 0.672 um, which runs in step with
  the strap pitch of 5.4 um (eight pins a pitch, with a jump of one track
  where they drift). East of the profile-zone macro, 15 of the 16 VDD
  straps run within 0.1 um of a pin, so the grid generator ends them below
  the top VDD rail (y = 136.89 um) and puts no via there: only the strap at
  x = 59.9 um, opposite the gap beside the ``clk`` pin, reaches the rail.
  In ``filler`` that rail reads 4.96 mV at ``cfg_addr_in[0]`` (x 39.1 um).

Release 1.0 against 1.1
-----------------------

One netlist at one power read 1.03% in release 1.0 and 0.82% in 1.1
because the tree's buffers at the east end of the channel differ. In 1.0,
``clkbuf_4_1__f_clk`` (BUFx24, 30.3 uW), ``clkbuf_leaf_23_clk`` (BUFx24,
19.8 uW) and ``clkbuf_leaf_22_clk`` (BUFx16f, 24.0 uW) stood within 2.1 um
of the worst pin, on the rails of one section. In 1.1, whose spare cells
moved the placement and so the tree, ``clkbuf_5_2__f_clk`` (BUFx24,
25.6 uW) stands there with BUFx10 leaf buffers of 14 uW 2 to 10 um off.
The grid is the same; the figure follows which buffers land at the far end
of a section that is fed from one side.

The grade
---------

In the grade the tree's buffers in that channel draw less (its worst pin
reads 3.59 mV), and a port register of the fetch unit
(``release_addr[3]``) and port buffers stand on the top row east of
x = 60 um. The section of 83.8 um carries the current of two rows of cells
(0.15 mW within 10 um of the worst pin alone) over M1 and M2 rails of
28 ohm/um to its one via stack. The drop was neither the memories' power
nor the clock: no memory lies within 10 um of the worst pin, and the
memories feed through their own M4 bars.

.. image:: ../doc/images/osb_port_1200_drop_1.2.png

Release 1.2's grade (run ``drop-1.2``, ``scripts/drop_map.py`` on that
layout and its sign-off outputs): the top VDD rail east of the zone macro
in yellow, the memory clock buffers at (61.5, 97.2) um in VSS.

Tries
=====

Each try changed only the grade's flow configuration
(``flow/osb_port_1200.mk``), through a setting that the partition's grid
or tree script reads and that is unset for ``base`` and ``filler``. Each
was built from the floorplan to GDS and judged by the sign-off's ``ir``
item on the routed layout; timing by ``--only slack,electrical,routing``
at the partition and ``make g1200-signoff-top-slack`` and
``g1200-flat-timing-check`` at the top.

The three tries:

1. ``drop-pairs``: both M5 straps of each pair moved by 0.432 um, VSS to
   0.732 um and VDD to 0.924 um.
2. ``drop-vdd``: the VDD straps alone from 0.924 um, the VSS straps as they
   stand.
3. ``drop-padding``: as 2, and ten sites kept clear on each side of every
   memory clock buffer.

==============  ========  ========  ===============================================================
try             VDD       VSS       timing, remarks
==============  ========  ========  ===============================================================
1 (pairs)       3.77 mV   4.05 mV   partition +17.9 ps setup, +7.3 ps hold; not taken: the VSS
                0.54%     0.58%     straps reach the die's north and south edges, where they form
                                    M5 shapes of the VSS supply pin, and those moved
2 (VDD)         4.83 mV   6.35 mV   partition +12.1 ps, +9.0 ps; top +15.5 ps, +8.8 ps; flat
                0.69%     0.91%     +2.8 ps setup (SS), +8.9 ps hold (FF); taken
3 (padding)     4.71 mV   4.13 mV   partition +10.6 ps, +9.4 ps; the top missed setup by 7.9 ps
                0.67%     0.59%     (below); not taken
==============  ========  ========  ===============================================================

At 0.924 um every VDD strap clears the north pins by 0.24 um, where wide
M5 needs 0.072 um, and all 16 east of the zone macro reach the top rail.
With try 2 the top VDD rail is no longer worst anywhere. The worst point
moved to the trunk of the partition's clock, where the seven memory clock
buffers (BUFx6f, 20 to 24 uW each) are inserted at the trunk driver
(BUFx16f, 27.9 uW) and legalized around it: about 160 uW within 1 um, at
(61.9, 95.6) um, 2.4 um from the nearest via stack. In release 1.2 the same
cluster read 5.40 mV; its drop follows where the trunk driver lands
between two straps.

Try 3 spread that cluster (3.83 mV there), and the worst point moved to a
BUFx16f of the tree in the inner channel between the writer memories
(``clkbuf_2_1_0_clk``, 4.71 mV, a 5.8 um section fed from one via stack).
The partition closed, but the top, rebuilt on the partition's new views,
missed setup at SS by 7.9 ps on ``tx2_ready`` to ``u_slice2.fill[1]``, a
path of the top alone that carried four hold buffers; two endpoints missed
by 8.9 ps in all. Closing it would have needed work on the top's repair, so
try 2 stands.

What is left
============

- The grade's partition reads 0.91% (VSS) on try 2, the proportional
  figure of about 0.9% that total power sets. What sets its worst point now
  is the cluster of memory clock buffers at the clock trunk, by design one
  for each memory at the branching net; spreading it (try 3) cut the
  partition to 0.67%, but cost the top's setup.
- ``base`` and ``filler`` keep their grid, as released: their worst point
  stays in the inner pin channel (0.82% and 0.84%), and their top VDD rail
  keeps its one via stack east of the zone macro (4.96 mV in ``filler``).
- The inner pin channels are fed from one side in every configuration.

Layout comparison
=================

The grade's partition against ``filler``'s (``make
compare-layouts-grade-port``) keeps macros, die, rows and all 269 pins,
the supply pins among them, unchanged. Of the grid, every VSS shape and
VDD's rails, rail vias and M6 straps are unchanged; VDD's M5 straps and
their via stacks between M2 and M6 differ, and the comparison counts them
apart and prints the reason given in ``flow/compare.mk``. A VDD rail
removed from a copy of the layout still fails it
(``make compare-layouts-fault``).

Runs
====

``drop-1.0`` rebuilt the partition at release 1.0's commit (17d589b) in a
build folder of its own, and ran its sign-off's ``power`` and ``ir``
items; its figures equal release 1.0's record (``signoff-clean``: 66.6 mW,
0.86% and 1.03%). ``drop-1.2`` is the sign-off run of the grade's partition
in release 1.2's clean build (record ``release-1.2``). The tries ran in
that build, try 3 in one of its own from the same commit::

    signoff run signoff/osb_port.toml --only power,ir --out build/ir-r10
    signoff run signoff/osb_port_1200.toml --only power,ir --out build/g1200/exp-a-ir
    signoff run signoff/osb_port_1200.toml --only power,ir --out build/g1200/exp-b-ir
    signoff run signoff/osb_port_1200.toml --only power,ir --out build/g1200/exp-c-ir
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 78 pin shapes on M6; VSS over its 78 pin shapes on M6
    figures: power_mw=71.202

Power stayed at 71.2 mW in every try.
