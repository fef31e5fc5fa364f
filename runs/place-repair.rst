===================================
Partition placement at the new size
===================================

At the outline of 121.392 x 140.4 um the partition was placed through
detailed placement, as in ``place-size``. The worst setup slack fell from
-12.9 ps to -59.1 ps, on three bits of the drain's word register.

Failing paths
=============

Every failing path starts at the drain's bank select and ends at a bit of
``u_drain.word``::

    u_drain.read_bank$_DFFE_PP_/QN (SDFHx3)     fanout 5    106.8   106.8
    rebuffer2042/Y (BUFx2_ASAP7_75t_R)          fanout 18   122.9   229.7
    rebuffer716/Y (BUFx2_ASAP7_75t_R)           fanout 19   129.0   358.7
    rebuffer717/Y (BUFx4f_ASAP7_75t_R)          fanout 54   109.9   468.6
    _29678_/Y (AO32x1_ASAP7_75t_R)              slew 211    182.8   651.4
    _29679_/Y (AO221x2_ASAP7_75t_R)                         143.0   794.4
    _29681_/Y (AO32x1_ASAP7_75t_R)                           84.2   878.5
    u_drain.word[5]$_DFFE_PP_/D                 slack -59.1

Cause
=====

The cause is partly in the RTL and partly in the flow. In the RTL, the word
register of the drain takes the symbol buffers' read data through two
selections in one cycle: the hold multiplexer of each SRAM wrapper (select
``read_done``, 128 loads) and the drain's bank selection (select
``read_bank``, over 256 loads). The four symbol-buffer macros face three pin
channels 37 um apart, so the gates of that selection stand at the foot of
three channels (x = 42, 80 and 117 um) and the word register between them.
The first gate of the path above stands at (42.5, 0.3) um and the second at
(116.8, 0.3) um. The new, taller outline stretched these wires.

In the flow, the placement repairs only slew and capacitance; setup is
repaired only once the clock tree is built. The select nets therefore kept
the chains of 2x buffers in the slowest flavour that ``repair_design`` left,
with slews of 155 to 211 ps.

Fix
===

A setup repair now runs after detailed placement
(``flow/scripts/placed_repair.tcl``, hooked in as the flow's
``POST_DETAIL_PLACE_TCL``) and is followed by another legalization. The
first try used cells that the flow bars (``HB1xp67`` and other ``xp`` sizes),
because the hook does not inherit the flow's list of barred cells; at the top
those buffers broke the scan chains as the floorplan check traced them. The
hook now bars them again with ``set_dont_use``. The RTL change in progress,
which registers the drain's selection, removes the root cause.

The runs after the fix synthesized a working copy that already held the next
change to ``rtl/port/osb_scanner.sv`` (not yet committed at the time). Its
netlist had 22,441 cells and 5,465 flops.

Results
=======

===============================  =================  =======================  ================
figure                           ``place-outline``  ``place-repair-barred``  ``place-repair``
===============================  =================  =======================  ================
worst setup slack                -59.1 ps           +44.6 ps                 +38.8 ps
total negative slack             -121.8 ps          0                        0
worst hold slack (ideal clocks)  +18.6 ps           +18.6 ps                 +10.1 ps
placed cells, taps included      28,046             28,046                   27,883
placed cell area                 3,982 um²          3,880 um²                3,975 um²
free-area utilization            50.3%              49.0%                    50.2%
utilization with macros          76.9%              76.3%                    76.9%
SLVT share of logic cells        not read           5.1%                     4.4%
barred cells                     none               used                     none
===============================  =================  =======================  ================

With the ``filler`` estimate of ``place-size`` (2,000 cells at the average
area of this run, 0.1426 um²), the free-area utilization of ``place-repair``
is 53.8%, within the limit of 54%. The floorplan check passed every item.
The worst path left after the repair ends at the bit extractor
(``u_builder.u_bit_extractor.data_room[10]``, +38.8 ps).

Not checked
===========

Timing with a built clock tree, hold at the fast corner and routing were not
run. The memories' timing rests on their typical-only view, so the slacks
are estimates.
