==============================
Partition sizing at 8 contexts
==============================

The partition was placed once more at its first outline of 115.344 x
126.09 um, with the netlist of eight contexts (22,494 cells, 5,465 flops), to
measure the placed cell area on which the outline is sized. The run went
through detailed placement with the flops swapped for scan flops and
stitched into twelve chains, and with the eight context clock gates kept.

Command::

    make place-port THREADS=6
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/osb_port.mk ... 3_place.odb

The second line is the flow's own target, which ``make place-port-full`` now
runs. Timing is at the slow corner with ideal clocks, 5% OCV and 27 ps of
setup uncertainty, from ``flow/scripts/report_placed.tcl``.

Results
=======

The floorplan check read::

    FAIL  utilization  73.3% of the core less macros and blockages (limit 54.0%),
          90.0% with macros; 27732 cells, 3967 um2

=====================================  ==============
figure                                 value
=====================================  ==============
placed cells, taps included            27,732
placed cell area, taps included        3,967 um²
average cell area                      0.1430 um²
worst setup slack                      -12.9 ps
total negative slack                   -31.9 ps
worst hold slack (ideal clocks)        -2.2 ps
final overflow of global placement     0.0994
=====================================  ==============

The three failing endpoints were bits of ``u_drain.word``, on the path from
the symbol buffers' read data to the drain (see the record ``place-repair``).

Sizing
======

With 2,000 ``filler`` cells estimated at the average area above, the
standard-cell area to hold at 54% is 3,967 + 286 = 4,253 um², and the
partition needs 4,253 / 0.54 + 9,129.1 = 17,005 um². The narrowest pin
channels (3.672 um) would then need a partition 147 um tall, and two rows of
it with the channel between them would stand 306 um tall under a die at most
394 um wide, which cannot be 1.4:1. The smallest width for which the north
and south channels are not negative is 120.9 um, which the 0.432 um grid
makes 121.392 um, with pin channels of 5.268 um. The height for 17,005 um² is
then 140.08 um, rounded up to 140.4 um (520 rows).

Not checked
===========

The ``filler`` area is an estimate. Hold buffers were not inserted, since
they come with the clock tree. The memories' timing rests on their
typical-only view, so the slacks are estimates.
