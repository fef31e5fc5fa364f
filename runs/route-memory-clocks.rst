=======================================
Memory clocks and the pin-channel crowd
=======================================

The partition of ``place-pipelined`` was taken through the clock tree and
global routing with the new back-end stages (``make grt-port``). The flow now
repairs at two corners, slow for setup and fast for hold, with a hold margin
of 10 ps. The memories' clock pins are taken off the clock net before the
tree is built and hung on the register tree afterwards, the eight context
clock gates are kept, and the tree's skew is bounded at 30 ps. After the
tree the functional SDC is read again, so that the port budgets count from
the registers' mean clock arrival, and setup and hold are repaired.

In the first run (``route-leaf``) each memory was hung on the leaf net whose
driver stood nearest its clock pin. Its global route left 6 tracks of
overflow after repair, and the tightest area was the top of the western
inner pin channel, as at placement: from (38.8, 70.7) to (41.0, 73.0) um,
at 106% of what detailed routing can fill, with 0.3% of the partition above
100% (the router's line is in ``tools/excerpts/global-route.txt``).

Cause
=====

The memories need 50 ps of hold on every input. Clocked with the registers,
each of their 909 inputs took about two hold buffers: 1,853 buffers stood in
front of memory inputs after global route, out of 2,946 hold buffers in
all. They stand at the pins, in the pin channels, and took the room that the
memories' own wires need there. The paths into the memories, on the other
hand, had 107 ps of setup slack at the slow corner, and the paths out of
them 126 ps.

Fix
===

Each memory is now hung two levels above that leaf (``route-lead``), so its
clock edge comes earlier than the registers' and the data launched by them
arrives later against it. The worst hold slack into a memory rose from
+13.7 ps, after buffering, to +28.9 ps with almost no buffers, and the
setup slack into the memories fell to +74.2 ps.

=======================================  ==============  ==============
figure                                   ``route-leaf``  ``route-lead``
=======================================  ==============  ==============
hold buffers after the tree              2,044           965
hold buffers after global route          2,946           1,892
buffers in front of memory inputs        1,853           105
setup slack after the tree, slow         +20.5 ps        +8.1 ps
hold slack after the tree, fast          +8.8 ps         +9.9 ps
setup slack at global route, slow        +13.3 ps        +11.1 ps
global-route overflow after repair       6 tracks        3 tracks
tightest area                            106%            103%
=======================================  ==============  ==============

The remaining 3 tracks lie on M6 at the foot of the symbol-buffer pairs and
at the west edge of the profile-zone macro. The nets there are the drain's
read-data mux: a memory's ``rd_out`` bit and the mux stage after it cross a
back-to-back pair on M6, the only horizontal layer over the macros, at the
height of their pins, and the lowest bits cannot spread below the die edge.
Every such edge exceeds only the layer's 25% reserve and has free tracks.

Tried and dropped
=================

Two placement changes aimed at these crossings were judged at global route
and dropped.

- Read-data registers of each memory wrapper kept in a 3 um strip beside
  their own macro's pins: the placer crowded the strips, the tightest area
  reached 182% with 21.8% of the die above 100%, and setup after the tree
  was -9.8 ps.
- Half density at the foot of the two inner channels (below 12 um): the
  gates moved just above it, and the overflow grew to 11 tracks (113%).

A smaller reserve on M6 alone (0.10 in place of 0.25) removed the overflow
in a trial route, but raised the area above 100% of what detailed routing
can fill from 0.2% to 1.5% of the die, so it was not taken.

Not checked
===========

The memories' timing rests on their typical-only view, so every slack that
involves them is an estimate.
