=============================================
Pin channels of the partition at global route
=============================================

The partition of ``place-repair`` was routed globally on M2 to M6
(``make route-estimate``) to see whether its pin channels carry the memories'
pins. With four channels of 5.268 um, global routing left 6 tracks of
overflow, and the tightest area was the channel between the two
symbol-buffer pairs, from (78.7, 31.9) to (80.9, 34.2) um, at 104% of what
detailed routing can fill, with 0.1% of the partition above 100% (the
router's line is in ``tools/excerpts/global-route.txt``).

Cause and fix
=============

Each of the two inner pin channels faces the pins of two macros (the east
class map and the first symbol buffer, then the second and third symbol
buffers), while each end channel faces those of one. Equal widths therefore
gave the inner channels half the tracks a pin that the end channels have. The
macro script now gives the inner channels twice the width of the end ones:
3.512 um at each end and 7.024 um between pairs, with the partition width
unchanged. The overflow fell to 3 tracks, and the tightest area moved to the
top of the western inner channel, where its wires enter the logic strip.

Results
=======

The figures after the fix come from a clean export of commit 7ad6e47, with
the netlist of 22,441 cells and 5,465 flops. Placement slacks are at the slow
corner with ideal clocks; the global-route slacks use the routes' parasitic
estimate.

=====================================  ====================  ====================
figure                                 equal channels        wider inner
=====================================  ====================  ====================
global-route overflow                  6 tracks              3 tracks
tightest area                          104% at (78.7, 31.9)  105% at (38.8, 75.2)
area above 100%                        0.1%                  0.1%
worst setup slack, detailed placement  +38.8 ps              +43.6 ps
worst setup slack, global route        +17.2 ps              +8.3 ps
worst hold slack, global route         +6.8 ps               +18.1 ps
free-area utilization                  50.2%                 50.3%
SLVT share of logic cells              4.4%                  4.9%
=====================================  ====================  ====================

The worst path at global route still runs from a symbol-buffer wrapper's
``read_done`` select through the drain's bank selection to
``u_drain.word[39]`` (+8.3 ps), the RTL cause given in ``place-repair``.

Not checked
===========

Detailed routing was not run, so the 3 tracks of overflow are not yet known
to route clean. The equal-channel figures come from the same check run by
hand before the target existed. Timing rests on the memories' typical-only
view, so the slacks are estimates.
