===========
Spare cells
===========

Release 1.1 places spare cells in both levels after global placement
(``flow/scripts/spares.tcl``, specification section Spare cells). The run
``spares-place`` built both levels of both revisions with them, from
synthesis through the ECO, on the scripts of 7b84a79 to 46d0ce5, and timed
them with the sign-off's slack and electrical checks alone
(``make signoff-port-slack``, ``signoff-top-slack``) and with flat timing.
The run ``spares-trunk`` then built the top again from its clock tree with
the trunk change of b21979c. The whole sign-off of release 1.1 is in the
record ``signoff-clean``.

.. image:: ../doc/images/osb_port_spares.png

The routed partition of release 1.1 (``make spare-pictures`` on the layout
of record ``signoff-clean``, north up): the spares in red, each cluster
framed, the registers of the configuration block, the bit extractor, the
placement writer and the drain in blue, and the seven memories in grey. The
16 clusters cover the logic above the macro row in three rows, and those of
the east half stand among the blue registers, where the four spare flops
are.

Placement
=========

=====================================  ==============  ==============
figure                                 release 1.0     ``spares-place``
=====================================  ==============  ==============
partition, ``base``, free area used    52.6%           52.9%
partition, ``base``, spares            none            212 cells, 20.8 um²
partition, ``filler``, free area used  53.7%           53.8%
top, free area used                    5.7%            5.8%
top, spares                            none            424 cells, 41.5 um²
scan chains, partition and top         12 and 8        12 and 8, spare flops off them
=====================================  ==============  ==============

The free area used is the floorplan check's figure, spares included: on
the global placement for ``base`` and the top, and on the detailed
placement with its setup repair for ``filler``. The ``filler`` figure of
release 1.0 is the freeze's (run ``freeze-outline-filler``). The check
first traced only 3 of the 12 chains of ``filler``, because the setup
repair had put inverter pairs on some chain links. It now follows them, and
all 12 chains trace (5,589 flops, longest 466).

Both ECO steps of ``filler`` reported every spare unchanged, 212 in the
partition and 424 in the top, after the edit and after routing. The
partition's ECO added 979 cells and removed 288, and moved none.

Timing
======

=================================================  ===============  ================  ===============
figure                                             release 1.0      ``spares-place``  ``spares-trunk``
=================================================  ===============  ================  ===============
partition, setup (SS) and hold, sign-off slack     +11.6, +9.2 ps   +8.4, +9.0 ps     as before
top, setup (SS) and hold, sign-off slack           +42.8, +8.4 ps   +19.1, +7.4 ps    +28.6, +3.4 ps
flat timing, setup (SS) and hold (FF)              +8.9, +9.2 ps    -0.6 ps setup     +16.0, +5.9 ps
top registers against the partitions' flops, SS    1.6 ps ahead     22.9 ps ahead     6.1 ps after
delay buffers in the top's register trunk          1                2                 3
=================================================  ===============  ================  ===============

With the spares the placement of the top changed around them, and the
tree builder built a different register tree. The trunk that sets the top's
registers against the partitions' flops stops at a gap of less than 10 ps
by the placement estimate at the clock tree. In ``spares-place`` it stopped
after two delay buffers at 1.7 ps early, and the routed top then clocked
its registers 22.9 ps ahead of the partitions' flops at SS::

    clk_registers: 129.2 ps early after 0 delay buffers
    clk_registers: 24.8 ps early after 1 delay buffers
    clk_registers: -1.7 ps early after 2 delay buffers

Flat timing counts the port budgets from the mean over both levels, which
the partitions' flops dominate, so the top's inputs lost that gap. It
missed setup by 0.6 ps from ``plc_valid`` to ``u_plc.msg_words[1]``, a
path with a 400 ps budget whose capture clock is 80 ps earlier than the
reference register once OCV is counted. In release 1.0 the estimate had
read the registers 17.1 ps late and the routed layout 1.6 ps early. The
estimate reads the top's registers 18.7 and 24.6 ps later than the routed
layout in the two builds, so the trunk to the partitions now stops once the
estimate reads the registers at least 10 ps late. In ``spares-trunk`` a
third delay buffer went in (-28.2 ps by the estimate), and the routed
registers stand 6.1 ps after the partitions' flops.

The third buffer costs hold at the top's inputs. Their budgets count from a
reference register, and the sign-off removes no pessimism between that
register's clock path and the capture clock, so every buffer of the shared
trunk adds OCV to those paths (the report shows a clock reconvergence
pessimism of 0 on them, with the trunk and three tree levels shared). The
worst hold is +3.4 ps at SS, from ``cw_chan[2]`` to
``u_cw_ingress.pin_chan[2]``. It was +7.4 ps with two buffers.

Not checked
===========

- The ``spares-place`` and ``spares-trunk`` layouts had no whole sign-off
  of the top. The partition of ``spares-place`` had one, which passed with
  29 checks, and its figures are those above. The layouts that sign off are
  those of record ``signoff-clean``.
- Whether the spares alone or the different register tree cost the top's
  setup was not separated.
- A metal-only fix with the spares was not tried.
- Figures that involve the memories rest on their typical-only view and are
  estimates.
