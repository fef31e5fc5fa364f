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
signoff`` built at 9dfc206, record ``signoff-clean``):

=========  ===========  ===============  =============
corner     clock        earliest (ps)    latest (ps)
=========  ===========  ===============  =============
SS         ``clk``      322.2            463.9
SS         ``axi_clk``  425.7            444.8
TT         ``clk``      230.3            331.5
TT         ``axi_clk``  298.3            311.1
FF         ``clk``      175.3            264.7
FF         ``axi_clk``  223.6            233.5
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
serves all four ports, which see it in the same cycle. A strobe that arrives
before a port has finished the symbols of the previous period sets that
port's overrun flag, and the port starts the next symbols as soon as it is
free.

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
placed, so a channel whose context is inactive returns none. A word for a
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

At SS the top's registers on port paths stand within 13.6 ps of the mean
arrival (record ``signoff-clean``). The constraints load every output with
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
workload (record ``signoff-clean``, 9dfc206), and the power density from
``make power-density``, which spreads each instance's power over its outline
and counts each partition at its own run's power. The memories' power is
their Liberty figure plus the specification's estimate (5 mW a 256x128
macro, 3 mW a 256x64), so every figure below is an estimate.

=============================================  ==================================================
figure                                         value
=============================================  ==================================================
power of the block                             307.7 mW
power of a partition                           66.6 mW, 55.1 mW of it in memories
power of the top's own cells and memories      41.1 mW, 30.9 mW of it in memories
power density, within 20 um of the keep-out    0.37 W/mm² over 4,400 um²
power density, top region                      0.75 W/mm² over 54,703 um²
power density, partition                       4.0 W/mm² over 121.392 x 137.16 um
power density, block mean                      2.54 W/mm²
hottest 20 um tile of the top region           8.8 W/mm², over a codeword queue at (20, 200) um
static IR drop of a partition                  0.86% ``VDD``, 1.03% ``VSS``
static IR drop of the top                      0.78% ``VDD``, 0.84% ``VSS``
=============================================  ==================================================

A monitor at the keep-out therefore sees about a tenth of a partition's
mean density and half the top region's. The partitions' own hot spots were
not mapped, since the partition's power run gives its total alone here.

The revision ``filler`` gives the same densities to two digits, with
66.8 mW a partition and 308.3 mW for the block, and a static drop of 0.78%
on ``VDD`` and 0.85% on ``VSS`` (``make ir-worst-filler`` on the same run's
revision sign-off).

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
(4.0 mV), and within 20 um of the keep-out the drop is at most 2.3 mV
(``make ir-worst``, record ``signoff-clean``).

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
in the routed top by ``make scan-shift-top``, record ``signoff-clean``):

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
synchronizers are off the chains. The top's ``axi_clk`` flops are on chain
48, its lowest.

In the shift mode ``clk`` and ``axi_clk`` run at 100 MHz, and ``scan_in``
and ``scan_out`` keep their 200 ps budgets. ``scan_en`` and ``test_mode``
are held constant in each mode's constraints, so their own transitions are
not timed. Only the shift mode is constrained, and no capture mode, at
speed or slow, is timed or signed off.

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
``LEVEL.func.sdc``          constraints of the functional mode
``LEVEL.shift.sdc``         constraints of the scan shift mode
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

Both constraint files source the sign-off's ``sdc.tcl`` for
``at_mean_arrival``, which places the port budgets at the mean clock
arrival, so that file must be present where they are read.

Both revisions' views were built by ``make handoff`` from the layouts that
``make signoff`` built at 9dfc206 (record ``signoff-clean``), and all 24
files of each passed the check. The check read the following:

============  ==========  ======  ========  =========  ===============================
level         revision    ports   LEF pins  SPEF nets  taps, fill and decap (physical)
============  ==========  ======  ========  =========  ===============================
``osb_port``  ``base``    267     269       26,395     32,246
``osb_port``  ``filler``  267     269       27,091     31,750
``osb_top``   ``base``    522     524       22,107     174,226
``osb_top``   ``filler``  522     524       22,108     174,220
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
