=======================================
Top clock tree, routing and flat timing
=======================================

The top was taken from detailed placement through the clock tree, global
and detailed routing, filler cells and the GDS. The back-end stages run as
make targets that each restart from their own stage::

    make place-top cts-top grt-top route-top finish-top PORT_FROZEN=1 \
      PORT_VIEWS=build/pd-top/views \
      ADDITIONAL_GDS=build/osb_port/results/asap7/osb_port/base/6_final.gds
    make flat-timing scan-shift-top PORT_FROZEN=1 PORT_VIEWS=build/pd-top/views
    signoff run signoff/osb_top.toml --only slack,electrical --out build/signoff-top-slack3

``PORT_FROZEN=1`` takes the partition's views and GDS as they stand, so that
the top does not rebuild a partition that is being worked on.
``PORT_VIEWS`` and ``PORT_LEF`` name the views and abstract that the top is
built with. Four runs are recorded:

=====================  ==========================================================
run                    partition
=====================  ==========================================================
``route-top-first``    121.392 x 140.4 um layout of 19:46, before the outline froze
``route-top``          the same layout in the frozen floorplan, channels 5.5 um
``route-top-frozen``   121.392 x 137.16 um layout of 20:48, views written from it
``route-top-straps``   as ``route-top-frozen``, with the M7 straps moved
=====================  ==========================================================

Clock tree
==========

Both clock pins stand at the foot of the channel between ``u_port1`` and
``u_port2``. Each clock is buffered halfway up that channel and again where
it meets the channel between the rows. There ``clk`` splits into two
branches. The first runs along the channel between the rows to the four
partition clock pins. The second drives the tree of the top's 3,612
registers, behind a trunk of ``BUFx2`` cells that makes up for the
partitions' own trees (309 ps at SS by the views of the 140.4 um layout).
``axi_clk`` gets a trunk of the same cell until its 108 registers meet the
``clk`` registers. Both trunks are sized in the hook after the tree is
built, one buffer at a time, against the mean arrival at the slow corner.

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

=================================  ==============  ==============
``route-top-straps``, at the tree  SS              FF
=================================  ==============  ==============
clk registers, mean                671.8 ps        350.9 ps
clk registers, skew                35.2 ps         24.8 ps
axi_clk registers, mean            667.4 ps        338.2 ps
axi_clk registers, skew            1.5 ps          2.5 ps
queue clock pins, mean             664.6 ps        342.9 ps
partition clock pins               310.4-311.1 ps  162.8-174.9 ps
partition flops, mean              673.1 ps        365.1 ps
=================================  ==============  ==============

The partition's own tree takes 362 ps at SS by its new view, which the
``clk`` trunk makes up with seven ``BUFx2`` and the ``axi_clk`` trunk with
twelve.

``scan_en`` reaches 3,722 pins through 215 buffers in 11 levels, with a
fanout of 36 at most and a slowest edge of 126.3 ps at SS.

The trunks were sized at SS, and the ``BUFx2`` trunks speed up more than the
partitions' trees at FF. There ``axi_clk`` comes 12.7 ps before ``clk``
and the partition flops 14.2 ps after the top's registers, which the hold
repair covers.

Placement changes
=================

The first runs led to four changes in the top's scripts:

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

=================================  ==========  ==============  =============  =============
figure                             ``-first``  ``route-top``   ``-frozen``    ``-straps``
=================================  ==========  ==============  =============  =============
setup after the tree, SS           +1.9 ps     -16.1 ps        -25.4 ps       -15.7 ps
hold after the tree                +9.9 ps     +10.1 ps        +9.9 ps        +10.0 ps
setup at global route              +29.4 ps    -25.3 ps        +21.9 ps       +22.3 ps
global-route edges over reserve    9           1,528           9              12
tightest area at global route      108%        117%            105%           107%
hold buffers in the final netlist  1,792       2,038           3,179          2,257
router violations                  24          192             203            3
setup at the final report          --          +31.9 ps        +7.5 ps        +10.4 ps
sign-off setup, SS                 --          +37.3 ps        -27.8 ps       -34.4 ps
sign-off hold, SS / FF             --          +2.2 / +0.7 ps  +13.5 / +10.0  +29.7 / +9.8
flat setup, SS / FF                --          +17.6 / +190.5  +7.7 / +193.0  +8.4 / +174.1
flat hold, SS / FF                 --          -10.8 / +6.5    +13.2 / +9.9   +20.6 / +4.7
=================================  ==========  ==============  =============  =============

Runs are named without their ``route-top`` prefix in the heads. A dash
marks a stage that the run did not reach.

The sign-off figures come from ``--only slack,electrical``. Electrical
passed in every run. In ``route-top-straps`` two endpoints miss setup at SS
by 48.9 ps in all, and the check stands open::

    setup/func/SS  fail -0.034387 ns, scan_in[35] to u_port2/scan_in[11];
                   2 of 8409 endpoints miss, by 0.04893 ns in all

Sign-off reads the partition's official slow view, which was still that of
the 140.4 um layout, while the top was built on the 137.16 um layout. Flat
timing of that layout finds every endpoint inside ``u_port2`` with +32.3 ps
or more at SS. Every edge over the reserve at global route still had free
tracks. Input budgets count from the mean register arrival, and OCV takes
about 10% of that latency of some 700 ps from every port path, which is why
``plc_valid`` into ``u_plc.msg_words`` (400 ps outside, ten levels of logic)
is the worst path at most stages.

The 3 router violations of ``route-top-straps`` are M5 spacing at
``plc_cell_data[1]`` of the three south-row copies, against the abstract's
blockage.

In ``route-top-frozen`` 200 of the 203 router violations were V6 cut spacing
on ``VDD`` at the east edge of ``u_port1`` (x = 133.2 um) and near its west
edge (x = 13 to 14 um), where an M7 strap pair of the core grid lies just
inside the partition. A core M6 strap runs 0.43 um into the partition there,
and the M6 to M7 via arrays of the core grid (4 x 3 cuts) and of the
partitions' grid (4 x 1) overlap out of step. An M7 offset that keeps the
strap pairs clear of every partition edge (2.16 um in place of 2.7 would
leave 0.69 um) is the likely cure, and was not tried. The other 3 are M5
spacing at ``plc_cell_data[1]`` of the three south-row copies, against the
abstract's blockage. In ``route-top`` the same V6 markers stood at 133.0 um,
with 8 M4 markers at two west-edge pins of every copy.

Flat timing
===========

``make flat-timing`` reads the partition's final netlist and parasitics for
each of the four copies (``read_spef -path``) with the top's, one corner a
session, with ``scripts/flat_timing.tcl``. For ``route-top-straps``::

    SS  setup_slack_ps 8.4    hold_slack_ps 20.6
        max top      8.4 u_slice3.fill[1]$_DFF_P_/D
        max u_port0 32.3 u_port0/u_builder.u_bit_extractor.fill[7]$_DFF_P_/D
    FF  setup_slack_ps 174.1  hold_slack_ps 4.7
        min top      4.7 cw_credit[2]
        min u_port0  9.9 u_port0/u_builder.u_context_store.g_context[7].release_bank[4]$_DFF_P_/SI

The worst paths inside the four copies agree within 17 ps. In the flat run the
mean clock arrival that the input delays count from takes in the
partitions' 22,000 flops, so the port budgets are not exactly those of
sign-off. In ``route-top`` the flat SS hold missed by 10.8 ps on
``plc_data[2]``, which sign-off passed by 2.2 ps.

Scan shift
==========

``make scan-shift-top`` traced and shifted all 56 chains of
``route-top-frozen`` and ``route-top-straps`` (48 through the partition copies, 8 of the top) with no
mismatch and passed. In ``route-top`` the same shift passed, but the target
failed on the simulator's last line, a warning that the spine buffers and
their nets shared names. The tree hooks now name the buffers with a
``_buffer`` suffix.

Not checked
===========

- The partition's own abstract closes M1 to M6 over the whole frame, its
  pins included, so pin access fails on all 584 pin instances and the top
  cannot be routed with it. Every run used a copy in ``build/pd-top``,
  written from the partition's routed database with the real shapes kept
  within 1 um of its edges, and cut open above the pins that still had no
  access (``plc_cell_data[1]`` of the 140.4 um layout, ``fetch_rsp_data[42]``
  to ``[54]`` of the 137.16 um one). The layout therefore does not match the
  abstract that sign-off reads.
- ``route-top-frozen`` and ``route-top-straps`` were built on views written from the partition's
  database of 20:48 into ``build/pd-top/views``, since the official views
  still held the Liberty of the earlier layout.
- The whole sign-off was started on ``route-top`` and stopped after 80 s,
  when the partition's views were found being rewritten (see the sign-off
  record). It has not been run on the later runs, since the
  partition's own whole run held the machine, so DRC, LVS, grid, power,
  drop, equivalence and levels are unchecked.
- The memories' timing rests on their typical-only view, so every slack is
  an estimate.

Scan ports after these runs
===========================

The grouping of each partition's scan ports above its own scan pins broke
the port order that the floorplan check holds on the north edge, and in a
clean build (the CI run at 3f9afb8) the flow placed 96 of those ports on
other edges. The scan and test ports are therefore back in port order along
the north edge (172a2c3), and the floorplan check of the placed top passes.
The routed runs above used the grouping, so the scan input paths into
``u_port2`` (``osb_top:slack:setup/func/SS``) must be timed again on the
next layout.
