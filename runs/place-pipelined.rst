=====================================
Both levels after the pipelined drain
=====================================

Two RTL changes landed after ``place-channels``: the drain's macro select is
registered one-hot beside the symbol buffers (commit fccddb1), and the count
pass's population count takes two stages (commit b5f09bd). Both levels were
rebuilt from a clean export of commit 499eb6e, with no change to the scripts::

    make synth place-port place-port-full views-port place-top route-estimate THREADS=6
    make floorplan-check

The partition now has 22,555 cells and 5,513 flops in synthesis, 48 flops
more than before. The top netlist is unchanged (13,122 cells).

Paths
=====

The drain no longer appears among the worst endpoints, at placement or at
global route. The worst endpoints are now in the bit extractor. At detailed
placement the worst path runs from the sequencer's context index through the
extractor's arithmetic to ``words_left[5]`` (+36.6 ps, 20 cells deep, three
of them full adders). At global route it runs from
``u_builder.u_fetch.word_data[23]`` through the word insert to
``u_builder.u_bit_extractor.buffer[54]`` (+8.4 ps)::

    u_builder.u_fetch.word_data[23]/QN (SDFHx1_R)    82.6    82.6
    _27309_/Y (INVx1_L)   fanout 8, 13.0 fF, slew 162   83.5   166.1
    ... thirteen AO32, AO22, OA332 and AND3 cells ...
    u_builder.u_bit_extractor.buffer[54]/D                 811.2
    slack                                                   +8.4

The first inverter drives 13 fF with a 162 ps slew, which the repair at
placement sized from a shorter wire estimate. The logic depth of the word
insert is the RTL change still in progress. Neither needs a fix in the
scripts while the slack stays positive.

Results
=======

=========================================  ==================  ====================
figure                                     ``place-channels``  ``place-pipelined``
=========================================  ==================  ====================
partition setup slack, placement           +43.6 ps            +36.6 ps
partition hold slack, placement            +20.6 ps            +7.9 ps
partition setup slack, global route        +8.3 ps             +8.4 ps
partition hold slack, global route         +18.1 ps            +4.4 ps
partition global-route overflow            3 tracks            4 tracks
partition free-area utilization            50.3%               50.2%
partition SLVT share                       4.9%                3.9%
top setup slack, placement                 +47.3 ps            +38.7 ps
top setup slack, global route              +52.9 ps            +39.6 ps
top hold slack, global route               +18.8 ps            +18.7 ps
top global-route overflow                  0                   0
floorplan check, both levels               passed              passed
=========================================  ==================  ====================

The hold slacks are taken with ideal clocks before any hold repair, so they
say little until the clock tree is built. The top's worst endpoints are in
the PLC path (``u_plc.words[1][2][3]``, +38.7 ps).

Port slices at the east pins
============================

The top was rebuilt once more from a clean export of commit 2bffb8c, after
the streams of ports 0 and 3 gained slices at the east pins (commit f973249)
and the PLC message fill was registered (commit 7b12bb7). The top netlist
grew to 13,685 cells and 3,720 flops; the partition was unchanged.

=============================  =====================  ======================
figure                         ``place-pipelined``    ``place-top-slices``
=============================  =====================  ======================
top setup slack, placement     +38.7 ps               +32.1 ps
top hold slack, placement      +18.7 ps               +22.1 ps
top setup slack, global route  +39.6 ps               +22.2 ps
top hold slack, global route   +18.7 ps               +21.6 ps
top global-route overflow      0                      1 track
tightest area                  89% at (279.3, 151.6)  106% at (184.7, 144.8)
top cells, taps included       26,415                 28,169
=============================  =====================  ======================

The one track of overflow lies in the channel between the rows, at
(129.4, 143.1) um, on local nets of the top's logic. It is the first sign of
the track budget that the channel must keep, and detailed routing will tell
whether it stands. The worst top endpoints are in the PLC message buffer
(``u_plc.msg_words[0]``, +32.1 ps at placement).

Not checked
===========

Clock tree, hold repair at the fast corner and detailed routing were not
run. The memories' timing rests on their typical-only view, so the slacks
are estimates.
