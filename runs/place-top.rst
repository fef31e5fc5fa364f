===================
First top placement
===================

The top was placed for the first time with its four partition copies, from
the partition's abstract and slow timing view of ``place-repair``. The flow
runs the top's own floorplan, pin, grid, tap and scan scripts and the same
setup repair after detailed placement as the partition. Command::

    make place-top THREADS=6
    make floorplan-check

Floorplan
=========

The die is 412.176 x 294.3 um. ``u_port1``, ``u_port2`` and ``u_port3`` are
placed R0 along the south edge and ``u_port0`` MX at the north-east corner,
each found by its master and name. The four codeword queues stand as two
back-to-back columns at the west edge of the top region, the PLC queue
beside ``u_port0``, and the keep-out (147.37 to 182.37 um across, 173.80 to
208.80 um up) holds a placement blockage and obstructions on M1 to M4. The
floorplan check read::

    PASS  partitions   u_port0 MX u_port1 R0 u_port2 R0 u_port3 R0; channels 12.00 12.00
                       12.00 12.00 12.00 0.76 11.93 0.82 um (at most 12)
    PASS  keep-out cells         0 instances in 147.37 173.80 182.37 208.80
    PASS  keep-out blockages     placement and M1 to M4, missing: none
    PASS  scan chains            8 chains, longest 494 (base 540, limit 600); 3562 flops
                                 chained, 0 scan flops off chain, 0 flops without scan,
                                 2 asynchronous flops kept out

The channels are listed west edge, the two columns, east edge, then east of
``u_port0``, north edge, between the rows and south edge. The grid check
found every one of the 46,864 supply pins joined, with the M7 straps reaching
the copies' M6 straps.

First run
=========

The first run placed and timed (+50.1 ps), but the floorplan check found no
scan chain of the top: the setup repair after detailed placement had put
barred hold buffers (``HB1xp67``) on the chain links, which the check does not
trace through. The same fault showed in the partition (record
``place-repair``), and the repair now bars those cells again.

South pins
==========

Global routing of that placement (``make route-estimate``, M2 to M7) ended
congested, with 1,213 tracks of overflow on about 800 gcell edges, and the
tightest area, from (145.9, 0.0) to (148.2, 2.3) um, at 146% of what
detailed routing can fill (the router's line is in
``tools/excerpts/global-route.txt``).

The AXI4-Lite, PLC, strobe, clock and reset pins (154) had been spread over
92 um of the south edge, centred on the channel between ``u_port1`` and
``u_port2``. The south-row partitions close M2 to M6 in their abstract and
the south channel is 0.75 um, so the wires of every pin in front of a
partition had to run along the edge to the column channel, with no
horizontal track over the partitions. The pins now stand only across that
12 um channel, and clear of the grid's M5 strap pairs (a first try without
that gap stopped the grid with ``PDN-0179``, since the short rows at the
foot of the channel lost their straps). Global routing then left no
overflow, and the tightest area is 92% at (278.2, 150.5) um, at the corner of
``u_port0`` beside the channel between the rows.

Results
=======

The last column comes from a clean export of commit 7ad6e47, with the
partition of ``place-channels``.

=====================================  ====================  ==============  ===================
figure                                 ``place-top-barred``  ``place-top``   ``place-top-final``
=====================================  ====================  ==============  ===================
worst setup slack, placement           +50.1 ps              +28.5 ps        +47.3 ps
worst hold slack, placement            +19.2 ps              +18.7 ps        +18.7 ps
worst setup slack, global route        not run               not routable    +52.9 ps
worst hold slack, global route         not run               not routable    +18.8 ps
global-route overflow                  not run               1,213 tracks    0
top cells, taps included               26,749                26,585          26,451
top cell area                          2,736 um²             2,750 um²       2,738 um²
SLVT share of logic cells              7.7%                  4.2%            5.8%
scan chains traced                     0 of 8                8 of 8          8 of 8
final overflow of global placement     not read              0.0981          0.1000
=====================================  ====================  ==============  ===================

Total negative slack was 0 in every run that timed.

In ``place-top`` the worst path ran from ``u_port0``'s ``scan_out[0]`` to
the top's ``scan_out[0]`` pin::

    u_port0/scan_out[0] (osb_port)       29.7 fF   slew 256.6   386.7   386.7
    wire5194/Y (BUFx6f_ASAP7_75t_SL)                             57.5   444.2
    ...five more BUFx6f...                                              631.0
    scan_out[0] (out)                                                   633.4
    slack                                                               +28.5

The partition's scan-out buffer sees the top's first wire as its load, so the
arc out of the view is long. In ``place-top-final`` the worst endpoints are
``plc_ready`` (+47.3 ps) and ``u_plc.block[31]`` (+51.9 ps), and the worst
of ``axi_clk`` has over 300 ps to spare.

Not checked
===========

The partition is timed through its view of a placed layout with ideal
clocks, so paths inside it and the clock latency of the copies are not seen
here. Detailed routing was not run, so the track budget of the channel between
the rows rests on global routing alone. The memories' timing rests on their
typical-only view, so the slacks are estimates.
