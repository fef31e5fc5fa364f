=============================
ijssel-osb integration notes
=============================

``osb_top`` is delivered as one hard block with four ``osb_port`` partitions
inside. It takes LDPC codewords from the FEC encoders on the west edge, PLC
messages, the symbol strobe and AXI4-Lite configuration on the south edge,
and sends one symbol stream per RF port to the time interleavers on the east
edge. Every port and register, and the outcome of each reset, is specified in
the interface specification. These notes give what the chip needs around it.

Clocks
======

The block has two functional clocks. ``clk`` runs at 1.125 GHz. ``axi_clk``
is ``clk`` divided by two in the chip, with its rising edges aligned to those
of ``clk``, and is delivered to the block's own ``axi_clk`` pin. The block has
no synchronizer between the two, and every path between them is timed at one
``clk`` period, so the chip must balance the two clocks at the block's pins as
it would two branches of one tree. The insertion delay of each clock pin is
given in the block's Liberty views. At an input transition of 20 ps they
are as follows (``make handoff`` on the ``base`` layouts that ``make
signoff`` built at b21979c, record ``release-1.1``):

=========  ===========  ===============  =============
corner     clock        earliest (ps)    latest (ps)
=========  ===========  ===============  =============
SS         ``clk``      326.3            475.9
SS         ``axi_clk``  445.0            465.9
TT         ``clk``      233.9            340.1
TT         ``axi_clk``  310.9            325.1
FF         ``clk``      177.4            270.2
FF         ``axi_clk``  232.7            243.1
=========  ===========  ===============  =============

In the scan shift mode both clock pins run at 100 MHz from one tester
source, in phase.

Both clocks must run while their resets are asserted, because every flop
except the synchronizers' first stages has a synchronous reset.

Reset and bring-up
==================

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized inside the block in its own domain and must stay low for at
least four cycles of its clock. A reset pin reaches only the first stage of
its synchronizer, so the chip need not time its release. The block's
constraints bound the wire inside by one ``clk`` period and leave hold
unchecked. The upstream's credit
counts must be clear before the block returns credits, so the bring-up runs
in this order:

=====  ==========================================================================
step   action
=====  ==========================================================================
1      Assert ``rst_n`` and ``axi_rst_n`` with both clocks running, then release them.
2      Write the class maps, profile zones, ``CTX_CFG`` and ``SYMBOL_COUNT``.
3      Bring the FEC encoders out of reset with their credit counts at 0.
4      Write 1 to the ``CREDIT_START`` bit of every channel in use.
5      Start the codeword and PLC traffic and the symbol strobe.
=====  ==========================================================================

After step 4 the block returns the 32 initial credits of each started
channel, one pulse per cycle. A later core reset of the block alone clears
its queues and ``CREDIT_START``, so the encoders' credit counts must be
cleared again before step 4 is repeated. An AXI reset alone touches only the
AXI4-Lite handshake and needs no other step. What each port does during and
after each reset is given in the interface specification, section Resets.

Symbol strobe
=============

``sym_strobe`` is a one-cycle pulse at the start of every symbol period and
serves all four ports, which see it in the same cycle. A strobe that reaches
a port while its ``STATUS.building`` is 1 sets that port's overrun flag, and
the port starts the next symbols as soon as it is free. Both flags are
defined in the interface specification, section Registers.

Codeword credits
================

The upstream keeps one credit count per channel. It starts at 0, rises by one
for each pulse on the channel's ``cw_credit`` bit, and falls by one for each
word sent. A word may be sent only while the count is positive, and the count
never exceeds 32. The channel is named differently on the two sides:

=============  ============================  =============================
signal         channel index                 example, port 2 context 3
=============  ============================  =============================
``cw_chan``    ``8*port + context``          19
``cw_credit``  ``CHANNELS*port + context``   19 (``CHANNELS`` = 8)
=============  ============================  =============================

Credits come back as the block consumes words. A descriptor word returns its
credit when its codeword starts and a data word when all its bits are
placed, the last data word of a codeword when the codeword's last bit is
placed. A channel whose context is inactive returns none. A word for a
full region, or for a context of ``CHANNELS`` or above, is dropped and
flagged in ``STATUS.cw_overflow``.

PLC source
==========

A PLC message is a header word, whose bits [4:0] name the channel, followed by
its payload words, with ``plc_last`` on the final word. The source must send a
message only when the channel's ``PLC_FREE`` shows room for all its payload
words. Between two reads, free entries are used up only by the source's own
words, so the last reading less the payload words sent since is a safe bound.
A source that keeps the rule sees ``plc_ready`` low only while the core is in
reset. A source that breaks the rule stalls the
whole PLC stream until the port of that channel consumes payload.

Payload is taken 16 bits per symbol of the channel, at the moment the
partition starts that symbol. A message must be complete before the strobe of
the symbol that is to carry it.

Pins
====

======  ===================================================================
edge    pins
======  ===================================================================
west    ``cw_valid``, ``cw_chan``, ``cw_data``, ``cw_credit``
east    ``tx0_`` to ``tx3_`` streams in port order, port 0 northmost
south   ``s_axi_*``, ``plc_*``, ``sym_strobe``, clocks and resets
north   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======  ===================================================================

The streams of ports 0 and 3 leave beside their own partitions at the north
and south ends of the east edge. Those of ports 1 and 2 leave between them,
at the channel between the partition rows. The budgets of every port are
given in the interface specification, section Ports. The block routes on M1
to M7 and carries its supply pins on M7 straps.

Port budgets
============

Every port of the functional mode is constrained by an external delay at
the block's pin, counted from the mean clock arrival at the top's own
registers of the port's clock. An input budget is the time that the chip
may take from its launching edge to the pin, and an output budget the time
from the pin to the chip's capturing register, its setup included. The
minimum external delay is 0 on every port, so the block meets hold with no
delay outside. The shift mode keeps the same budgets.

============================  ===========  ========  ======
ports                         clock        budget    edge
============================  ===========  ========  ======
``cw_*``                      ``clk``      450 ps    west
``txN_*``                     ``clk``      330 ps    east
``plc_*``, ``sym_strobe``     ``clk``      400 ps    south
``s_axi_*``                   ``axi_clk``  800 ps    south
``scan_in``, ``scan_out``     ``clk``      200 ps    north
``rst_n``, ``axi_rst_n``      none         none      south
``scan_en``, ``test_mode``    none         none      north
============================  ===========  ========  ======

The resets are asynchronous (see Reset and bring-up), and the test controls
are constant in each mode.

At SS the top's registers on port paths stand within 13.8 ps of the mean
arrival (record ``release-1.1``). The constraints load every output with
4 fF and drive every input from a ``BUFx2_ASAP7_75t_R``. The Liberty views
are written without that driving cell, so the chip's own driver is timed
with them.

Keep-out
========

The block leaves a square of 35 x 35 um free of cells and of routing on M1 to
M4 for the chip's process and thermal monitor. Its centre stands 40% of the
block width from the west edge and 35% of the block height from the north
edge, in the top region of the block between the codeword queues and the
partition of port 0. Routing of the block passes over it on M5 to M7.

From the block's south-west corner the keep-out spans 147.37 to 182.37 um
in x and 173.795 to 208.795 um in y, where the block's DEF holds its
placement blockage. The top's abstract is open over that square on M1 to
M4 and the threshold-voltage layers, where the block holds no shape, and
closed on M5 to M7, which the block's grid and wires cross there. The
monitor must therefore be connected on M4 or below.

The keep-out lies in the top region, whose power density is far below the
partitions', so the monitor reads below the block's hottest point. The
figures come from the sign-off's power and drop runs on the sustained
workload (record ``release-1.1``, b21979c), and the power density from
``make power-density``, which spreads each instance's power over its outline
and counts each partition at its own run's power. The memories' power is
their Liberty figure plus the specification's estimate (5 mW a 256x128
macro, 3 mW a 256x64), so every figure below is an estimate.

=============================================  ==================================================
figure                                         value
=============================================  ==================================================
power of the block                             307.5 mW
power of a partition                           66.6 mW, 55.1 mW of it in memories
power of the top's own cells and memories      41.1 mW, 30.9 mW of it in memories
power density, within 20 um of the keep-out    0.36 W/mm² over 4,400 um²
power density, top region                      0.75 W/mm² over 54,703 um²
power density, partition                       4.0 W/mm² over 121.392 x 137.16 um
power density, block mean                      2.53 W/mm²
hottest 20 um tile of the top region           8.8 W/mm², over a codeword queue at (20, 200) um
static IR drop of a partition                  0.82% ``VDD``, 0.67% ``VSS``
static IR drop of the top                      0.78% ``VDD``, 0.84% ``VSS``
=============================================  ==================================================

A monitor at the keep-out therefore sees about a tenth of a partition's
mean density and half the top region's. Inside a partition, ``make
drop-map-port`` locates the worst drop from the partition's own sign-off
run: in ``base`` and ``filler`` it lies in the inner pin channel west of
the writer memories, at the clock tree's largest buffer there (5.75 and
5.86 mV), and in the 1.2 GHz grade at the memory clock buffers beside the
clock trunk (6.35 mV, 0.91%; record ``drop-grade``).

The revision ``filler`` gives the same densities to two digits, with
66.8 mW a partition and 308.1 mW for the block, and a static drop at the
top of 0.78% on ``VDD`` and 0.85% on ``VSS`` (``make ir-worst-filler`` on
the same run's revision sign-off), and of 0.84% and 0.70% in the partition.

Power pins and IR drop
======================

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are M7
straps over the full height of the block, 38 of each net, 0.544 um wide and
10.8 um apart within a net, and the chip's grid reaches them from above.
The abstract also lists the supply shapes below M7, which lie under its
blockages.

The block's static IR drop is at most 3% per rail from its M7 supply pins,
shared equally between the partitions and the top, so each level takes
1.5%. The drop of the chip's grid down to those pins comes on top of it.
The measured drops are given under Keep-out. At the top, the worst point of
each rail is where a partition draws its current from the top's M7 straps
into its own M6 pins (5.9 mV on ``VSS`` at ``u_port3``). Among the top's own
cells the worst is at the codeword queue ``g_fetch[2]`` at the west edge
(4.0 mV), and within 20 um of the keep-out the drop is at most 1.3 mV
(``make ir-worst``, record ``release-1.1``).

Scan
====

=============  =====  ===========  ==================================================
port           dir    width        use
=============  =====  ===========  ==================================================
``scan_en``    in     1            1 in the shift mode
``test_mode``  in     1            1 in the shift mode, opens every clock gate and
                                   holds the synchronized resets inactive
``scan_in``    in     56           chain inputs
``scan_out``   out    56           chain outputs
=============  =====  ===========  ==================================================

Chain ``12*N + k`` is chain ``k`` of port ``N``, for ``N`` from 0 to 3 and
``k`` from 0 to 11, and chains 48 to 55 belong to the top. Each chain runs
from ``scan_in`` to ``scan_out`` of the same index, shifts on one clock and
holds at most 600 flops (540 in ``base``). In the functional mode
``scan_en`` and ``test_mode`` must be 0.

The chains of the delivered netlists are as follows (traced by
``scripts/scan_shift.py`` in the hand-off netlists of ``base``, and shifted
in the routed top by ``make scan-shift-top``, record ``release-1.1``):

==========================  ======  ===========  ==============
chains                      flops   clock        ``scan_out``
==========================  ======  ===========  ==============
``12*N`` to ``12*N + 10``   460     ``clk``      as shifted in
``12*N + 11``               453     ``clk``      inverted
48                          107     ``axi_clk``  inverted
49 to 54                    516     ``clk``      as shifted in
55                          515     ``clk``      inverted
==========================  ======  ===========  ==============

That is 25,770 scan flops. Only the first stages of the two reset
synchronizers and the spare flops (Spare cells and metal-only fixes) are
off the chains. The top's ``axi_clk`` flops are on chain
48, its lowest.

In the shift mode ``clk`` and ``axi_clk`` run at 100 MHz, and ``scan_in``
and ``scan_out`` keep their 200 ps budgets. ``scan_en`` and ``test_mode``
are held constant in each mode's constraints, so their own transitions are
not timed. Only the shift mode is constrained, and no capture mode, at
speed or slow, is timed or signed off.

Spare cells and metal-only fixes
================================

Both levels carry spare cells, so that a fix after the base layers are made
can be done in metal alone (specification, Spare cells). They stand in
clusters of 13 cells, some with a flop as a 14th, and every spare is named
``spare_N_CELL_K``, with ``N`` its cluster. Each of the four partition
copies holds the same spares in the same places.

==============  ===================  ==============
cell            ``osb_port`` (each)  ``osb_top``
==============  ===================  ==============
``INVx2``       32                   64
``NAND2x1``     32                   64
``NOR2x1``      32                   64
``AOI22x1``     16                   32
``OAI22x1``     16                   32
``AO22x1``      16                   32
``XOR2x1``      16                   32
``BUFx2``       16                   32
``TIELOx1``     16                   32
``TIEHIx1``     16                   32
``DFFHQNx1``    4                    8
all             212 (20.8 um²)       424 (41.5 um²)
==============  ===================  ==============

The clusters of the partition, in its own coordinates (origin at its
south-west corner), with the block whose registers are most numerous
within 15 um of each (``scripts/spare_table.py`` on the routed layout of
record ``release-1.1``):

=======  =====  =====  =====  =====  ===========================
cluster  x, um  y, um  cells  flops  registers nearest
=======  =====  =====  =====  =====  ===========================
0        11.3   91.8   13     0      u_builder.u_down_classifier
1        10.6   111.8  13     0      u_builder.u_fetch
2        11.1   128.2  13     0      u_builder.u_fetch
3        33.0   90.2   13     0      u_builder.u_class_reader
4        51.3   91.8   13     0      u_builder.u_class_reader
5        51.3   109.6  13     0      u_builder.u_zone_tracker
6        52.3   128.2  13     0      u_builder.u_bit_extractor
7        74.2   91.0   14     1      u_writer
8        71.9   110.7  13     0      u_builder.u_zone_tracker
9        71.8   128.5  13     0      u_builder.u_bit_extractor
10       91.6   91.5   14     1      u_writer
11       92.7   109.9  13     0      u_builder.u_bit_extractor
12       90.9   128.2  13     0      u_builder.u_context_store
13       112.0  91.8   14     1      u_writer
14       110.4  110.2  14     1      u_builder.u_bit_extractor
15       110.3  126.4  13     0      u_builder.u_plc_buffer
=======  =====  =====  =====  =====  ===========================

Six memories fill the partition's south half and the seventh stands at its
north edge in the west, so every cluster stands in the logic around them,
between y = 90 and 129 um. The four clusters with a flop (7, 10, 13 and 14)
are those among the placement writer and the bit extractor in the east
half.

The clusters of the top, in die coordinates:

=======  =====  =====  =====  =====  =================
cluster  x, um  y, um  cells  flops  registers nearest
=======  =====  =====  =====  =====  =================
0        19.1   145.5  13     0      g_fetch[N]
1        72.7   162.5  14     1      g_fetch[N]
2        83.1   165.0  13     0      g_fetch[N]
3        89.1   165.0  13     0      g_fetch[N]
4        95.3   165.0  13     0      g_fetch[N]
5        111.0  145.5  14     1      g_fetch[N]
6        116.9  145.5  14     1      g_fetch[N]
7        105.4  162.5  13     0      g_fetch[N]
8        111.4  162.5  13     0      g_fetch[N]
9        117.4  162.5  13     0      g_fetch[N]
10       123.4  162.5  13     0      g_fetch[N]
11       117.0  179.0  13     0      g_fetch[N]
12       141.3  7.8    13     0      u_regs_axi
13       142.0  63.2   14     1      u_regs_axi
14       136.4  142.3  13     0      g_fetch[N]
15       142.4  142.3  13     0      u_regs_core
16       130.6  164.2  13     0      g_fetch[N]
17       136.6  164.2  13     0      g_fetch[N]
18       130.0  179.3  13     0      g_fetch[N]
19       163.9  145.3  14     1      g_fetch[N]
20       172.1  153.9  14     1      g_fetch[N]
21       189.8  145.5  13     0      u_plc
22       181.1  162.3  13     0      g_fetch[N]
23       187.1  162.3  13     0      u_plc
24       193.2  162.3  13     0      u_plc
25       199.1  162.3  13     0      u_plc
26       192.8  178.7  13     0      g_fetch[N]
27       210.6  145.0  13     0      u_plc
28       205.6  160.7  14     1      u_plc
29       211.5  160.7  13     0      u_plc
30       238.8  144.7  14     1      u_plc
31       244.9  156.6  13     0      u_plc
=======  =====  =====  =====  =====  =================

Thirty clusters stand in the top region above the partitions' south row,
between y = 142 and 180 um: among the codeword queues' logic
(``g_fetch[N]``) in the west and middle, at the register block
(x = 136 to 143 um) and at the PLC encoder in the east. Two stand in the
channel between ``u_port1`` and ``u_port2`` (x = 141 um), by the AXI
register logic there. The eight clusters with a flop are 1, 5, 6, 13, 19,
20, 28 and 30.

Every input of a cluster is tied to the cluster's ``TIELOx1``, every output
is open, and the gates are fixed and dont_touch. A spare flop has its data
input tied low and its clock pin on the tree of ``clk`` already, with the
skew of the other leaves; it has no scan input and is on no chain, so the
scan figures above leave the spares out. A register built from a spare
flop is not scanned.

A metal-only fix changes wires and vias alone: the routing layers M2 to M6
in the partition and M2 to M7 in the top, and the vias between them and
down to the cells' M1 pins. The cells, their places, the taps, fill and
decap, and every layer below M2 stay as released, and so do the pins, the
outline and the power grid. To use a spare, the fix cuts the spare's inputs
from its cluster's tie net, wires them and its output to the nets of the
fix, and routes again only the nets whose pins changed. A partition fix
changes the one partition master that all four copies share.

A sign-off configuration of such a fix names the released routed layout of
its level as the start and keeps, under ``[frozen]``, ``base_layers`` (the
same cells in the same places, fill too), ``placement``, ``pins``,
``pin_order`` and ``outline``. No metal-only fix has been made on either
level, so these steps have not been tried on this block.

Estimates
=========

The block's 33 SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have only
a typical Liberty view. Every corner reads that view, with the memories'
own arcs derated by 10% in the constraints, and the memories' power is the
specification's estimate (5 mW a 256x128 macro, 3 mW a 256x64). The
following rest on it and are estimates:

- the sign-off slacks of both levels and the flat timing across them
- the slow, typical and fast Liberty views of both levels, on every arc
  whose path inside the block passes a memory
- the power, power density and IR-drop figures under Keep-out

The layout views (GDS, LEF, SPEF), the netlists and the constraints do not
depend on it.

Hand-off views
==============

``make handoff`` writes the views of both revisions, and
``make handoff-base`` those of ``base`` alone. Each revision's views stand in
``build/handoff/REVISION/osb_top`` and ``build/handoff/REVISION/osb_port``,
written from the routed layout of that level and revision, and
``scripts/check_handoff.py`` then checks that every file is present and
parses. ``LEVEL`` below is ``osb_top`` or ``osb_port``.

==========================  ==============================================================
file                        content
==========================  ==============================================================
``LEVEL.gds``               merged layout with the kit's cells and the memories (the top's
                            with its four partitions)
``LEVEL.lef``               abstract with the outline, pins, supply pins and a blockage on
                            every layer that the level uses, cut open above each signal pin
                            and, in the top's, below M5 over the keep-out
``LEVEL_slow.lib``          timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``       timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``          timing model at FF, 0.77 V, 0 C
``LEVEL.v``                 routed netlist without taps, fill and decap
``LEVEL_physical.v``        routed netlist with taps, fill and decap
``LEVEL_CORNER.spef``       parasitics of the level's own wires, for each ``CORNER`` of
                            ``slow``, ``typical`` and ``fast``
``LEVEL_CORNER.MODE.sdc``   constraints of the functional (``MODE`` ``func``) or scan shift
                            (``shift``) mode at each ``CORNER``, with the port budgets as
                            numbers
==========================  ==============================================================

Each Liberty view is written in a session of its own with that corner's
libraries alone, from the functional constraints without their driving
cell, with propagated clocks and a source latency of 0. The top's views read
the partition's view of the same corner. There is no view of the shift
mode. The top's netlists instantiate ``osb_port`` four times as a cell,
whose netlists stand in ``osb_port/``. The partition's abstract is the same
file in both revisions.

The kit has one extraction model, because its OpenRCX rules hold a single
corner, and the sign-off extracts ASAP7 with that one set too. The three SPEF files
of a level therefore come from the same model and agree to rounding, and
the corners differ only in their cell libraries.

The project's constraints place the port budgets at the mean clock arrival
of the level's registers through the sign-off's ``sdc.tcl``, which names
the register clock pin nearest the mean as a reference pin. They need that
installation and are not delivered. The hand-off's constraint files stand
alone instead. ``scripts/handoff_sdc.tcl`` reads the level's netlist, its
SPEF and the corner's Liberty files (at the top with the partition's view of
the same corner) in an OpenSTA session, sources the project's constraints of
the mode, and writes them back with every external delay as a number
against the clock at the block's own clock pin. An input delay is the
budget plus the clock arrival at the reference register, and an output
delay the budget less that arrival. The late arrival is taken for ``-max``
and the early one for ``-min``, which is how OpenSTA times a reference pin.
Where the project's constraints measure the arrival, the file names the
register and both arrivals in a comment and sets the clocks propagated, as
``sdc.tcl`` does. Every other line is that of the project's constraints.
The check rejects a constraint file that names a reference pin or sources
a file, and ``make handoff-check-fault`` shows the latter.

The numbers hold with the clocks propagated inside the block and with its
clock pins driven as the constraints drive every input. They change from
corner to corner, and so does the register nearest the mean, so each corner
has a file of its own. No corner-free file with the reference pin written
out is delivered, because that pin lies inside the block, where a chip that
reads the block as its Liberty view cannot name it, and one pin for all
corners need not be the one that the timing of each corner picks. The
register is picked on the hand-off's own views, whereas the sign-off times
the flat layout from its own extraction, so the two can pick different
registers near the mean.

``make handoff-base`` and ``make handoff-filler`` then time each level, mode
and corner twice in OpenSTA (``sta``) on the same views, one corner a
session: once with the project's constraints and ``sdc.tcl``, and once with
the stand-alone file, in a session that fails if ``sdc.tcl`` was read.
``scripts/handoff_sdc_compare.py`` compares the worst setup and hold slack
of every port that has an external delay. It fails on a difference above
0.1 ps, on a port that only one side constrains, and on a session that
fails or a result that it cannot read. Its reports, with every port's
slacks, stand in ``build/handoff-dev/REVISION/compare``. On the layouts of
release 1.1, which ``make signoff`` built at b21979c (record
``release-1.1``), all 24 comparisons passed:

============  ==========  ===============================  ================
level         revision    ports compared in each session   worst difference
============  ==========  ===============================  ================
``osb_port``  ``base``    264 (162 inputs, 102 outputs)    0.0002 ps
``osb_port``  ``filler``  264 (162 inputs, 102 outputs)    0.0001 ps
``osb_top``   ``base``    518 (240 inputs, 278 outputs)    0.0003 ps
``osb_top``   ``filler``  518 (240 inputs, 278 outputs)    0.0020 ps
============  ==========  ===============================  ================

Every port but the clocks, ``scan_en`` and ``test_mode`` is compared, in
both modes at all three corners. The largest difference is in the shift
mode of the top of ``filler`` at the slow corner, where the times lie near
the 10 ns period and the timer's single precision resolves about 0.001 ps.
The views, files and comparisons of one revision took about 13 minutes at
``make -j2``. ``make handoff-compare-fault`` lengthens the
``-max`` budget of ``tx_ready`` by 5 ps in a copy of
``osb_port_typical.func.sdc`` of ``base``, and the comparison rejects that
copy for ``tx_ready`` alone (setup slack 5.0000 ps lower).

Both revisions' views were built by ``make handoff`` from the layouts that
``make signoff`` built at b21979c (record ``release-1.1``), and all 32
files of each passed the check. The check read the following:

============  ==========  ======  ========  =========  ===============================
level         revision    ports   LEF pins  SPEF nets  taps, fill and decap (physical)
============  ==========  ======  ========  =========  ===============================
``osb_port``  ``base``    267     269       26,766     32,134
``osb_port``  ``filler``  267     269       27,465     31,660
``osb_top``   ``base``    522     524       22,380     174,353
``osb_top``   ``filler``  522     524       22,382     174,355
============  ==========  ======  ========  =========  ===============================

``make handoff`` reads the routed layouts and never builds them, so
``make signoff`` (or the stages up to ``finish-top`` and ``eco-top``) runs
first.

Each abstract holds the netlist's ports and the two supply pins. Where an
abstract is open on M1, the check reads the GDS and finds no shape of the
kit's layers below M5 there, and the top's abstract must have that opening.
The check is shown to reject a view set with one file missing, one with a
pin taken out of the partition's abstract and one whose top abstract is
opened over a partition instead of the keep-out
(``make handoff-check-fault``). The cut of the top's abstract is shown to
reject a clearance below zero and an opening past the block's edge.
The opened abstracts of both revisions were built by ``make handoff`` at
fd0b1de on the same layouts, and both view sets passed the check.

The revisions ``base`` and ``filler`` are both delivered. They share the
outline, pins, macros, partition positions and power grid, so the chip's
floorplan does not change between them.

The 1.2 GHz grade
=================

The grade is the ``filler`` netlist closed at 1.2 GHz in the same outline,
with the same pins, pin order, partition positions, macros and supply pins
(specification, Speed grades). The chip takes either grade without a
change to its floorplan: ``make compare-layouts-grade-port`` and ``-top``
compare the grade's routed levels with ``filler`` of release 1.1 and find
the macros, die, rows and pins, the supply pins among them, unchanged
(record ``release-1.2.1``). Inside the partition, below its M6 supply
pins, the grade's VDD straps on M5 stand apart from the VSS straps
(specification, Speed grades, Grid); the top's grid is the same.

``clk`` runs at 1.2 GHz (833.333 ps) and ``axi_clk`` at 600 MHz, divided
by two from ``clk`` in the chip with rising edges aligned, as in the
1.125 GHz grade. Every port budget of Port budgets above holds unchanged in
absolute time: the chip's encoders, interleavers and AXI4-Lite master are
not timed again for the grade. The scan shift mode is the same.

The insertion delays of the grade's clock pins, from its Liberty views at
an input transition of 20 ps (``make handoff`` on the layouts of release
1.2.1's clean run, record ``release-1.2.1``):

=========  ===========  ===============  =============
corner     clock        earliest (ps)    latest (ps)
=========  ===========  ===============  =============
SS         ``clk``      314.0            436.9
SS         ``axi_clk``  395.2            419.0
TT         ``clk``      230.0            314.8
TT         ``axi_clk``  275.2            290.1
FF         ``clk``      177.2            251.4
FF         ``axi_clk``  206.7            216.5
=========  ===========  ===============  =============

The latest ``clk`` insertion at SS is 39.0 ps shorter than in release 1.1
(475.9 ps) and 19.0 ps shorter than in release 1.2 (455.9 ps), and the
top's registers stand 0.2 ps after the partitions' flops (mean arrivals of
487.8 and 487.6 ps at SS, ``make g1200-clock-final``), where they stood
6.1 ps after in release 1.1.

``make handoff`` writes the grade's views as revision ``g1200`` into
``build/g1200/handoff/g1200``, with the files of Hand-off views above. Its
stand-alone constraints come from the grade's own constraints
(``constraints/osb_port_1200.*.sdc`` and ``osb_top_1200.*.sdc``), and the
check looks for those names in their first lines. On the layouts of
release 1.2.1 all 32 files passed the check, and all 12 comparisons of the
stand-alone files with the grade's constraints agreed within 0.0010 ps,
with 264 ports of the partition and 518 of the top compared in each
session. The grade's partition abstract has the same 269 pins as
``filler``'s, and the top's 524.
