=======================================
Top clock tree, routing and flat timing
=======================================

The top was taken from detailed placement through the clock tree, global
and detailed routing, filler cells and the GDS with the routed partition of
``route-memory-clocks`` (views of 19:46, 121.392 x 140.4 um). The back-end
stages run as make targets that each restart from their own stage::

    make place-top cts-top grt-top route-top finish-top PORT_FROZEN=1 \
      PORT_LEF=build/pd-top/osb_port_dev.lef
    make flat-timing scan-shift-top doc/images/osb_top_routed.png PORT_FROZEN=1
    signoff run signoff/osb_top.toml --only slack,electrical --out build/signoff-top-slack

``PORT_FROZEN=1`` takes the partition's views and GDS as they stand, so that
the top does not rebuild a partition that is being worked on. ``PORT_LEF``
names the abstract that the top is placed and routed with. Two runs are
recorded: ``route-top-first`` (before the outline was frozen) and
``route-top``.

Clock tree
==========

Both clock pins stand at the foot of the channel between ``u_port1`` and
``u_port2``. Each clock is buffered halfway up that channel and again where
it meets the channel between the rows. There ``clk`` splits into two
branches. The first runs along the channel between the rows to the four
partition clock pins. The second drives the tree of the top's 3,612
registers, behind a trunk of ``BUFx2`` cells that makes up for the
partitions' own trees (309 ps at SS by their views). ``axi_clk`` gets a
trunk of the same cell until its 108 registers meet the ``clk`` registers.
Both trunks are sized in the hook after the tree is built, one buffer at a
time, against the mean arrival at the slow corner.

The first tree put that delay into every branch, twelve ``BUFx16f`` deep,
and OCV then counted most of it against every path between two branches.
The trunk makes it common to all registers.

The five queues are taken off the clock net before the tree and each is
then driven by a ``BUFx4f`` of its own, hung two levels above the leaf
nearest its clock pin. Hung bare on that net, a queue's pin and wire slowed
every register below it by up to 200 ps (the registers then spread from 633
to 853 ps). ``scan_en`` is buffered by the placement repair into a tree.

``make cts-top`` writes the figures below with ``scripts/clock_report.tcl``,
one corner a session. Latencies are the latest arrival from the clock pin,
derates included. The partition flops are the pin arrival plus the view's
``max_clock_tree_path`` at the pin's slew.

==========================  ==============  ==============
``route-top``, at the tree  SS              FF
==========================  ==============  ==============
clk registers, mean         698.3 ps        369.6 ps
clk registers, skew         21.7 ps         18.2 ps
axi_clk registers, mean     694.1 ps        352.8 ps
axi_clk registers, skew     0.7 ps          2.4 ps
queue clock pins, mean      679.1 ps        355.7 ps
partition clock pins        376.1-376.4 ps  210.2-217.2 ps
partition flops, mean       684.4 ps        384.8 ps
==========================  ==============  ==============

``scan_en`` reaches 3,722 pins through 192 buffers in 11 levels, with a
fanout of 42 at most and a slowest edge of 120.7 ps at SS.

The trunks were sized at SS, and the ``BUFx2`` trunks speed up more than the
partitions' trees at FF. There ``axi_clk`` comes 17 ps before ``clk`` and
the partition flops 15 ps after the top's registers, which the hold repair
covers.

Placement changes
=================

Four faults of the first detailed route were mended in the top's scripts:

- The scan ports of each partition now stand on the north edge right above
  that partition's own scan pins. Spread over the whole edge, ``u_port0``'s
  ports had stood at the west end, and the path from ``scan_in[11]`` to
  ``u_port0`` missed setup by 177 ps after the tree.
- The two queues of a column stand four rows apart. Abutted, the wire to
  the top pin of the lower queue ran into the queue above and shorted with
  ``VSS``, which stopped extraction.
- The codeword pins on the west edge stand at mid-row. On a row boundary
  four of them broke the end-of-line spacing to the via stacks of the first
  M5 strap.
- Cells are held to 40% over the first 24 um of the channel between
  ``u_port0`` and ``u_port3``, where the slices of the ``u_port1`` and
  ``u_port2`` streams had gathered. A cap over the whole channel left no room
  for repeaters, and a stream wire to the east pins ran 130 um unbuffered
  (735 ps slew, -182.6 ps at global route).

Results
=======

=================================  ===================  ===================
figure                             ``route-top-first``  ``route-top``
=================================  ===================  ===================
setup after the tree, SS           +1.9 ps              -16.1 ps
hold after the tree                +9.9 ps              +10.1 ps
setup at global route              +29.4 ps             -25.3 ps
global-route edges over reserve    9                    1,528
hold buffers after global route    1,792                2,038
router violations                  24                   192
setup at the final report          not reached          +31.9 ps
sign-off setup, SS                 not reached          +37.3 ps
sign-off hold, SS / FF             not reached          +2.2 ps / +0.7 ps
flat setup, SS / FF                not reached          +17.6 ps / +190.5 ps
flat hold, SS / FF                 not reached          -10.8 ps / +6.5 ps
=================================  ===================  ===================

The sign-off figures come from ``--only slack,electrical``, which passed
both checks at SS, TT and FF in both modes. Every edge over the reserve at
global route still had free tracks. The worst setup path at every stage is
``plc_valid`` into ``u_plc.msg_words``, an input with 400 ps outside and ten
levels of logic. Input budgets count from the mean register arrival, and
OCV takes about 10% of that 700 ps latency from such a path.

Of the 192 router violations, 184 are V6 cut spacing on ``VDD`` at
x = 133.0 um (the east edge of ``u_port1``), between the M6 to M7 vias of
the core grid and of the partitions' grid. The other 8 are M4
spacing at the same two pins of every copy, 91.4 and 94.6 um up the
partition's west edge, against the abstract's blockage.

Flat timing
===========

``make flat-timing`` reads the partition's final netlist and parasitics for
each of the four copies (``read_spef -path``) with the top's, one corner a
session, with ``scripts/flat_timing.tcl``::

    setup_slack_ps 17.6          (SS)     setup_slack_ps 190.5   (FF)
    hold_slack_ps -10.8                   hold_slack_ps 6.5
    max u_port0 17.6 u_port0/u_builder.u_bit_extractor.remaining_small$_DFFE_PP_/D
    min top    -10.8 u_plc.msg_chan[2]$_DFF_P_/D

The paths inside the copies match the partition's own run. The SS hold
miss lies on the input ``plc_data[2]``, which sign-off passes by +2.2 ps.
In the flat run the mean clock arrival that the input delays count from
takes in the partitions' 22,000 flops, which come later than the top's
registers, so the port budgets are not the ones that sign-off applies.

Scan shift
==========

``make scan-shift-top`` traced and shifted all 56 chains (48 through the
partitions, 8 of the top) with no mismatch and ``SCAN SHIFT PASS``, but the
target failed because the simulator's last line was a warning: the spine
buffers and their nets shared names (``axi_clk_column`` and others). Sign-off
stops at the same names (structure, crossings, rtl, equiv, power). The tree
hooks now give the buffers a ``_buffer`` suffix, which no recorded run has
used yet.

Not checked
===========

- The partition's own abstract closes M1 to M6 over the whole frame, its
  pins included, so pin access fails on all 584 pin instances and the top
  cannot be routed with it. Both runs used a copy in ``build/pd-top``,
  written from the partition's routed database with the real shapes kept
  within 1 um of its edges and cut open above ``plc_cell_data[1]``, which
  even then had no access point. The layout therefore does not match the
  abstract that sign-off reads.
- The outline was frozen at 121.392 x 137.16 um during ``route-top``, whose
  floorplan took the new channel widths from ``flow/floorplan.mk`` with the
  old 140.4 um abstract. Its channel between the rows is 5.5 um, not 12,
  which is the cause of the congestion against ``route-top-first``.
- The whole sign-off was started on ``route-top`` and stopped after 80 s,
  since the partition's views were being rewritten for the new outline and
  the netlist names above failed ten checks. DRC and LVS did not run.
- The memories' timing rests on their typical-only view, so every slack is
  an estimate.
