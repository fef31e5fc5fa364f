=========================================
The 1.2 GHz grade on the present scripts
=========================================

The run ``grade-first`` synthesized the ``filler`` RTL at 833.333 ps and
laid out both levels on the grade's copy of the 1.125 GHz scripts
(b95a7fa): the same floorplan, flow settings, hooks and port budgets, with
only the period, the paths and the constraint files changed. It measured
each path class at placement (ideal clocks), after the clock tree
(estimated wires) and on the flow's final parasitics, with
``scripts/path_classes.tcl`` (``make path-classes-port``,
``path-classes-top``), and the partition with the sign-off's slack and
electrical checks. The top was taken through routing only to read the
final and flat figures; it was not signed off. The same class report on the
release 1.1 ``base`` build (record ``release-1.1``) calibrates the stages:
its PLC capture class read +36.0 ps at placement, -11.6 ps after the tree,
+30.8 ps on the final parasitics and +28.6 ps at sign-off, at 888.9 ps.

All figures are at SS unless named otherwise; slack in ps.

Synthesis
=========

=========================  ==================  ==================  ===================
figure                     ``filler`` 1.1      ``grade-first``     change
=========================  ==================  ==================  ===================
partition cells            22,807              22,950              +143
partition worst slack      -55.7               -106.7              -51.0
top cells                  13,683 (base:       13,733              +50
                           13,685)
top worst slack            -79.0 (base)        -107.7              -28.7
=========================  ==================  ==================  ===================

The figures are the synthesis tool's, with ideal clocks and wires by
fan-out before any repair; its cell counts include the memories. At the
partition the worst slack fell by about the 55.6 ps that the period lost:
synthesis found no shorter structure.

Partition
=========

=================  ===========  ==========  ===========  ==============================================================
class              placement    tree        final        worst path on the final parasitics
=================  ===========  ==========  ===========  ==============================================================
bit extractor      +48.2        +23.4       +16.0        ``next_length[0][0]`` to ``remaining[12]``
scanner            +40.3        +25.7       +21.1        ``stage_index[3]`` to ``pair_load_sum[4]``
memory outputs     +136.5       +99.2       +143.8       class memory to ``u_scanner.current_word[80]``
into memories      +149.4       +110.5      +107.6       ``u_cfg_regs.mem_zone`` to a class memory's ``we_in``
input ports        +57.5        -1.1        +11.6        ``plc_cell_data[28]`` to its pin register
output ports       +53.2        +31.5       +22.9        ``plc_req_chan[1]``
all                +35.9        -1.1        +11.6
hold, FF           --           --          +4.9         ``fetch_rsp_data[29]`` to its pin register
SLVT share         7.2%         6.2%        3.9%
=================  ===========  ==========  ===========  ==============================================================

No class failed at the end: every endpoint met setup on the flow's
parasitics, with no failing endpoint and no negative slack in any class.
The sign-off's slack and electrical checks (``make g1200-signoff-port-slack``)
passed: setup +16.9 ps, hold +6.2 ps, 36 of 36 slack items and 13 of 13
electrical items. The floorplan check read 53.7% of the free area at
global placement, spares included, against the 54% sizing, and SLVT at 6.5%.

The partition's worst paths are its input ports against the 600 ps that
the top keeps (233 ps left inside): the pin register's input runs through
the port buffer and up to three hold buffers, which the fast corner asks for
and which cost about 30 ps each at SS. The pair advance of the bit extractor
closed at +16.0 ps on the flow's parasitics (+7.3 ps for ``filler`` at
888.9 ps in release 1.1): of the 5,552 cells that the repair after the tree
resized, 4,231 changed threshold voltage and kept their footprint, and the
share of SLVT after the final repair is 3.9%.

Top
===

==================  ===========  ==========  ===========  ===================================================
class               placement    tree        final        worst path on the final parasitics
==================  ===========  ==========  ===========  ===================================================
PLC capture         -11.9        -81.8       -32.1        ``plc_valid`` to ``u_plc.msg_words[1]``
other inputs        +96.5        -12.8       +24.2        ``tx3_ready`` to ``u_slice3.fill[0]``
outputs             +43.4        -13.3       +62.0        ``u_port0/scan_out[0]`` to ``scan_out[0]``
into partitions     +120.4       -12.8       +75.6        ``scan_in[8]`` to ``u_port0/scan_in[8]``
from partitions     +43.4        -13.3       +62.0        as outputs
queue outputs       +90.5        +78.9       +122.0       codeword queue to ``rsp_data[19]``
into queues         +85.2        +49.0       +89.9        ``u_plc.msg_chan[4]`` to the PLC queue's address
all                 -11.9        -86.3       -32.1
hold, SS and FF     --           --          +3.6, +1.3   ``plc_data[1]``, ``cw_chan[3]`` to pin registers
SLVT share          3.9%         4.7%        8.8%
==================  ===========  ==========  ===========  ===================================================

On the final parasitics the PLC capture class failed at 4 endpoints
(``msg_words[0]`` to ``[3]``) with a total of -114.8 ps, and one further
endpoint failed outside the classes (-120.9 ps in all, 5 endpoints).

After the tree the worst path was not a port path but the PLC encoder's
chain of 14 XOR gates from ``u_plc.payload[11]`` to ``u_plc.block[31]``, at
-86.3 ps, still in RVT. The repair after the tree found 47 failing
endpoints, with the PLC capture path the worst. It judged the target out of
reach and took fewer steps, and stopped with 16 endpoints failing, the
chain among them; its log said that the ends within reach could still be
closed, and that area was cheap in rows over 90% free (the lines are in
``tools/excerpts/grade-first.txt``). On global routes the chain met timing
and the PLC capture path remained, at -51.9 ps.

Clock tree
----------

========================================  ==============
figure (after the tree, SS)               ``grade-first``
========================================  ==============
partition clock pins                      313.3 ps
inside the partition (slow view)          248.2 ps
partitions' flops                         561.7 ps
top registers, mean                       593.0 ps
top registers, spread                     584.3 to 684.4 ps
axi_clk registers                         601.0 ps
register trunk                            2 delay buffers
========================================  ==============

On a register-to-register path the sign-off's 5% OCV falls on the latency
that the two registers do not share: 19.5 ps on the partition's pair
advance (latency 254.5 ps at launch, 212.8 ps at capture, 22.2 ps given
back for the shared part, run ``grade-plc``). On a port path the budget
counts from a reference register and the sign-off removes no pessimism
against it, so 5% falls on both whole latencies: about 2 x 5% x 593 = 59 ps
at the top's inputs and outputs after this tree, 11 ps more than at
release 1.1's 515 ps. Sharing more of the tree gains nothing there; only a
shorter latency of the whole top, which the partitions' flops set, would.

PLC capture
-----------

The PLC pins stand at the foot of the channel between ``u_port1`` and
``u_port2``, 140 um south of the top's logic. ``msg_words`` holds the fill
of the current message's region. It is loaded through a 32-way lookup by
the channel that either the held message or a header on the pins names,
and that choice depends on ``plc_valid`` and ``plc_ready``. It also drives
``plc_ready``, an output with the same 400 ps budget outside. After the
tree the input paths into ``msg_words`` read -81.8 ps and its path out to
``plc_ready`` +2.1 ps:

=======================================  ==============
path, after the tree                     slack
=======================================  ==============
``plc_valid`` to ``msg_words[1]``        -81.8 ps
``msg_words[1]`` to ``plc_ready``        +3.1 ps
capture registers to ``plc_ready``       +2.1 ps
=======================================  ==============

A later clock for ``msg_words`` moves slack from the output path to the
input path one for one, so no clock of its own can close both; the two
paths cross the channel once each, in the same cycle pair, with 433 ps of
each 833 ps cycle inside the block. Placing the register at the pins would
shorten the input path and move the 32-way lookup's 128 inputs into the
12 um channel instead. This is the single-cycle path that the layout
cannot close, and the RTL change of record ``grade-plc`` answers it.

Flat timing
===========

The top's final netlist and the partition's, each with the flow's final
parasitics, read in one session a corner (``scripts/flat_timing.tcl``):

=============================  ==============================================
figure                         ``grade-first``
=============================  ==============================================
setup, SS                      -26.2 ps, top ``u_plc.msg_words[1]``
setup inside the partitions    +16.0 ps, ``u_builder.u_bit_extractor.remaining[12]``
setup inside the top           -6.1 ps, ``u_plc.block[31]``
hold, SS and FF                +8.5 and +3.7 ps
total negative setup slack     -97.1 ps
=============================  ==============================================

Across the boundary the partitions' paths read as they do alone (+16.0 ps),
so the top's tree clocks the four partitions as their views assume.

Repair settings alone
=====================

The repair's log named two settings of its own: to go on closing the ends
within reach, and a higher price of area for period. The run
``repair-only`` built the grade again with both on the flow's make command
line and without any RTL change (scripts of d2d3413 with the grade's RTL
patch left out). It rebuilt the top of ``grade-first`` to the last figure,
after the tree and on the final parasitics alike: the stock flow hands
these settings to no repair step. They were taken out again (c031896,
5ff8aee), and the grade's top closed without them (record ``grade-plc``).
An earlier copy with the scripts of 65f7d53, where the settings were not
yet passed, also rebuilt ``grade-first`` exactly.
