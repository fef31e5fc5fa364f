=========================
ijssel-osb specification
=========================

The block builds the downstream OFDM symbols of a remote-PHY CMTS modulator
for four RF ports. Each port carries up to six 192 MHz channels with a 4K
FFT. One hardened partition, ``osb_port``, serves one port and is placed four
times. The top, ``osb_top``, holds the codeword queues, the PLC message queue
and its BCH encoder, the AXI4-Lite registers, and the distribution of reset
and symbol strobe. The kit is ASAP7 and the core clock runs at 1.125 GHz.

A partition builds one symbol per active channel context at every symbol
strobe. It scans the 4,096 subcarriers two per clock, fills the data
subcarriers upward with LDPC codeword bits at the loading of each codeword's
profile, fills them downward from the top with the coded next-codeword
pointers, and writes pilot, excluded and PLC cells in place. The finished
symbol is written into one of two symbol buffers while the other is sent to
the port in subcarrier order. What is seen at the ports and registers, and
the exact content of every cell, is given in the interface specification.
This document describes how the block is built and laid out.

Levels and parameters
=====================

=========  ============  ==========================================  ======
level      module        instances                                   SRAMs
=========  ============  ==========================================  ======
partition  ``osb_port``  ``u_port0`` to ``u_port3`` in ``osb_top``   7 each
top        ``osb_top``                                               5
=========  ============  ==========================================  ======

The sizing parameter is ``CHANNELS``, the channel contexts per partition.
The RTL is correct for any value from 5 to 8. The class maps, the profile
zones and the codeword queues are sized for eight contexts, so a seventh or
eighth context carries a channel and is tested as one. ``CHANNELS`` is set
to the value from 6 to 8 that brings the partition nearest to the planned
24,000 cells. Five is excluded because a port carries six channels. The
complete RTL synthesizes to 22,153, 22,366 and 22,494 cells at 6, 7 and 8
(run synth-channels), so ``CHANNELS`` is 8 in this release, and the planned
count of the ``base`` partition is corrected to about 22,500 cells before
scan, taps and repair.

The first release is the revision ``base``. The revision ``filler`` adds
PRBS fill for a dry codeword queue and is described at the end of this
document.

Partition ``osb_port``
======================

The partition is split into a builder (``osb_builder`` and its units), which
decides every cell, and a shell (``osb_port`` and the remaining units), which
stores the cells and sends them. Every partition input and output but
``tx_ready`` is registered at its pin, so each path between the levels runs
from register to register.

Partition ports
---------------

===================  ===  =====  ====  ===============================================
port                 dir  width  side  use
===================  ===  =====  ====  ===============================================
``clk``              in   1      N     core clock, pin at the centre of the side
``rst_n``            in   1      N     core reset, synchronized in the top, active low
``sym_strobe``       in   1      N     one-cycle pulse per symbol period
``scan_en``          in   1      N     shift enable
``test_mode``        in   1      N     opens every clock gate
``scan_in``          in   12     N     ``PORT_SCAN`` chain inputs
``scan_out``         out  12     N     ``PORT_SCAN`` chain outputs
``fetch_req_valid``  out  1      W     request one word of a context's region
``fetch_req_chan``   out  3      W     context
``fetch_req_addr``   out  5      W     word offset in the 32-word region
``fetch_rel_valid``  out  1      W     release the oldest unreleased word
``fetch_rel_chan``   out  3      W     context of the release
``fetch_rsp_valid``  in   1      W     one answer per request, in request order
``fetch_rsp_chan``   in   3      W     context of the request
``fetch_rsp_dry``    in   1      W     the word had not arrived
``fetch_rsp_data``   in   64     W     queue word
``tx_valid``         out  1      E     port stream valid
``tx_ready``         in   1      E     port stream ready
``tx_data``          out  32     E     two cells, lower subcarrier in [15:0]
``tx_chan``          out  3      E     context
``tx_last``          out  1      E     beat 2,047 of the symbol
``cfg_valid``        in   1      N     one-cycle pulse, an access for this partition
``cfg_write``        in   1      N     write when 1
``cfg_addr``         in   8      N     register index ``R``
``cfg_wdata``        in   32     N     write data
``cfg_ack``          out  1      N     one-cycle pulse when the access is done
``cfg_rdata``        out  32     N     read data, valid with ``cfg_ack``
``cfg_status``       out  3      N     building, overrun, waiting (levels)
``plc_req_valid``    out  1      N     one-cycle pulse, PLC block wanted
``plc_req_chan``     out  3      N     context of the request
``plc_cell_valid``   in   1      N     four beats answer each request, in order
``plc_cell_chan``    in   3      N     context of the request answered
``plc_cell_data``    in   32     N     PLC cells ``2b`` in [15:0], ``2b+1`` in [31:16]
===================  ===  =====  ====  ===============================================

The side is that of the layout frame before placement. ``tx_ready`` drives
the load enables of the stream's output registers directly, so that a beat
refused in one cycle is still on the pins in the next. The drain sees a
registered ready instead, through a skid buffer that keeps one beat per
clock. Only one configuration access is outstanding at a time, because the
top waits for ``cfg_ack`` before it issues the next.

Symbol sequencing
-----------------

The sequencer takes the registered strobe, starts a symbol of every context
whose ``CTX_CFG.active`` bit is set, in context order, and advances
``SYMBOL_COUNT``. All contexts of one strobe use the same count ``n``. A
strobe that arrives while ``building`` is 1 sets the overrun flag, and at
most one such strobe is kept. The next symbols then start as soon as the
current ones are built. The sequencer drives the status levels
``building``, ``overrun`` and ``waiting`` (waiting for codeword data), as
the interface specification defines them (section Registers).

Each context keeps its codeword state between symbols: the remaining bits of
the codeword in progress, its profile and descriptor, the bit offset, the
position of the first word not consumed, and the release pointer of its
queue region. These registers are clock-gated per context through
``osb_clock_gate``, with ``test_enable`` tied to ``test_mode``.

A context's symbol starts with four steps that run before the scan reaches
the first subcarrier:

1. its state is loaded and codeword fetches restart from the first word not
   consumed,
2. its eight zone words are read into the profile zone trackers,
3. the count pass runs over its class map,
4. its PLC block is requested from the top.

Count pass
----------

The count pass reads the 64 class-map words of the context and gives two
numbers for the symbol at hand: ``D``, the number of data subcarriers (class
0 and not a scattered pilot for count ``n``), and the number of PLC
subcarriers. Because a scattered pilot falls where ``k mod 128`` equals
``8*(n mod 16)``, each class-map word of 64 subcarriers holds at most one
scattered-pilot position, which is tested against its class code. ``D`` turns
the meeting rule of the interface specification (section Where the two
regions meet) into bounds on the rank of a data subcarrier, so excluded,
pilot and PLC subcarriers inside the pointer region are accounted for
exactly.

The scanner and the downward classifier read the map again during the
symbol, so the map of the context being built must not change between the
count pass and the end of the build. The first class-map write to that
context during its build therefore copies the context's 64 words into the
upper half of the zone memory (addresses 128 to 255, two 64-bit words per
class word), which the zones leave unused. From then on the copy serves every
class-map read and write of that context, while the builder reads the
unchanged map. When the build of that context ends, the copy is written back
before the sequencer prepares its next context. Copy and write-back take the
memory cycles that the builder leaves free, about 270 and 260 cycles. Zone
words need no copy, because the build loads them into the zone trackers once,
at its start.

Scanner
-------

The scanner walks subcarriers 0 to 4,095 two per clock. It reads one
class-map word per 32 clocks, classifies each subcarrier of the pair as data,
excluded, continuous pilot, PLC or scattered pilot, and counts the rank of
every data subcarrier from 0 upward. Only the even subcarrier of a pair can
be a scattered pilot. Non-data subcarriers take their fixed cells at once.
The scanner stops at the meeting subcarrier ``m``, which holds the data rank
``D-(k+1)*C`` (the pointer cell of lowest rank).

The scan path is pipelined so that the pair advance is the only loop that
has to close in one clock. Classification and ranking stand in stages ahead
of it, and cell forming and the upward stream in stages behind it.

Profile zone trackers
---------------------

The zones of the context's four profiles (start and loading of eight zones
each) are held in registers for the symbol. Two trackers give the loading of
both subcarriers of the pair, one under the profile of the current codeword
and one under the profile of the next codeword. Each compares both
subcarriers against the zone starts of its profile, so a pair that straddles
a zone boundary gets two different loadings. When a codeword ends, the two
trackers swap roles, and the descriptor after it sets the profile of the
other.

Bit extractor and pair advance
------------------------------

The bit extractor holds a window of three 64-bit words (the banks): the
current word, the next word, and the first data word of the next codeword.
It cuts up to 24 bits per clock into the two cells of the pair, advances the
bit position, detects the codeword end and decodes each descriptor as soon
as it arrives. A codeword of 16,200 bits leaves 8 bits in its last word, so
one pair can draw on three words.

The pair advance is the critical loop. The extractor carries the bits
remaining in the codeword rather than an offset, with a flag that is set
while fewer than 32 bits remain. A pair takes at most 24 bits, so with the
flag clear no codeword ends in the pair. With the flag set, the end test
compares the loadings with the low five bits of the remainder only. Both
candidate advances (the second subcarrier under the current and under the
next profile) are computed in parallel, and the end test selects one
together with the bank that supplies the bits. Because a codeword holds at
least 64 bits, a pair contains at most one codeword end. The descriptor and
first data word of the next codeword are in the window before the last pair
of its predecessor arrives, so a pair that spans a codeword end needs no
stall.

A cell in which a codeword ends is completed with the first bits of the next
codeword, at the loading of the codeword that owns the cell's first bit. The
start rule decides whether the next codeword may start in the cell. When it
may not, the rest of the cell and every cell up to the bound are pad, and the
closing entry marks the first pad bit (see Design decisions).

Fetch and release
-----------------

The extractor keeps at least seven words fetched ahead of the bit position,
with at most eight requests outstanding. In the 8 cycles of one uncontended
fetch the pairs can take 8 x 24 = 192 bits, which is three words. With the three
words of the window and one descriptor per codeword end, that gives seven.

Each request names the context and the word offset in its 32-word region.
The top answers every request exactly once and in request order. On a dry
answer, and at every context switch, the partition counts the requests still
outstanding, discards that many answers, and requests again from the first
word it still needs. A release frees the oldest unreleased word of the
context's region. A descriptor word is released as soon as its codeword
starts, and a data word once all its bits are consumed.

Pointer encoder
---------------

The pointer encoder builds one 24-bit entry for every codeword that starts
in the symbol and the closing entry at the end, encodes each with the
systematic (48,24) code of the interface specification (section Pointers),
and cuts the 48 coded bits into ``C = 48/Lp`` cells. The entries wait in a
small queue for the downward classifier. The encoder also keeps ``k``, the
number of entries so far, and the two rank bounds ``D-(k+1)*C`` and
``D-(k+2)*C``, each lowered by ``C`` when ``k`` grows.

Downward classifier
-------------------

The downward classifier walks the class map from subcarrier 4,095 down, with
the same scattered-pilot pattern, and emits one cell per clock. Data
subcarriers take pointer cells in entry order, and the others take their
fixed cells. It stops after the last cell of the closing entry, at the
meeting subcarrier. It shares the class-map macros with the scanner and the
count pass, which is possible because the scanner reads one word per 32
clocks and the downward classifier one per 64. One cell per clock is enough for codewords of ordinary length. A
symbol of many short codewords waits for the downward stream, which delays
the symbol but does not change its content.

PLC buffer
----------

The PLC buffer holds the eight PLC cells of the context, received as four
beats of two cells after the request. The scanner places them on the PLC
subcarriers in upward order. If the block has not arrived when the scanner
reaches the first PLC subcarrier, the scan waits.

Builder and shell
-----------------

The builder hands cells to the shell on two streams. Their handshakes and
counts are the contract between the two halves of the partition.

==============================================  ==========  ============================================
signal                                          direction   meaning
==============================================  ==========  ============================================
``buf_free``                                    to builder  a buffer can take a new context now
``ctx_begin``, ``ctx_id[2:0]``                  to shell    a context's cells follow
``up_valid``, ``up_ready``                      both        upward stream from subcarrier 0
``up_cells[31:0]``, ``up_two``                  to shell    two cells, or one in [15:0] on the last beat
``dn_valid``, ``dn_ready``                      both        downward stream from subcarrier 4,095
``dn_cell[15:0]``                               to shell    one cell
``ctx_end``                                     to shell    after the last beat of both streams
``mem_req``, ``mem_write``, ``mem_zone``        to builder  class-map or zone access from the registers
``mem_addr[8:0]``, ``mem_wdata[127:0]``         to builder  address and write data of the access
``mem_ack``                                     to shell    the access is done
``mem_rdata[127:0]``, ``stage_load_low``,       to shell    read data, loaded into ``STAGE`` by halves
``stage_load_high``
``cfg_block``                                   to shell    a map copy uses ``STAGE``, accesses wait
``ctx_active[7:0]``, ``ctx_ptr_code[15:0]``     to builder  ``CTX_CFG`` fields of all contexts
``sym_count_write``, ``sym_count_wdata[15:0]``  to builder  load ``SYMBOL_COUNT``
``sym_count[15:0]``                             to shell    count of the next symbol
``overrun_clear``                               to builder  clear the overrun flag
``building``, ``overrun``, ``waiting``          to shell    status levels
==============================================  ==========  ============================================

For a meeting subcarrier ``m`` from 1 to 4,095, the upward stream carries
``ceil(m/2)`` beats and the downward stream ``4096-m`` beats.

Placement writer
----------------

The placement writer collects upward cells into 128-bit words of eight cells
from subcarrier 0, and downward cells into words from subcarrier 4,095. Each
symbol buffer is two macros, one per bank, and the two collectors write
different banks for most of the symbol. When both want the same bank in one
cycle, one waits, and each collector holds a spare word to cover that cycle.
Every buffer word is written exactly once per symbol. The macros have no bit
mask, so when ``m`` is not a multiple of 8 the word that holds ``m`` is
merged from both collectors and written once, after the last beat of each
stream has reached it.

After ``ctx_end`` the buffer passes to the drain, and ``buf_free`` rises when
the other buffer is free. One buffer fills while the other drains.

Symbol buffer layout
--------------------

========  =====  ===================  ==========================================
buffer    bank   subcarriers          word ``w`` of the macro
========  =====  ===================  ==========================================
0 and 1   0      0 to 2,047           subcarriers ``8w`` to ``8w+7``
0 and 1   1      2,048 to 4,095       subcarriers ``2048+8w`` to ``2048+8w+7``
========  =====  ===================  ==========================================

Cell ``i`` of a word stands in bits ``[16i+15:16i]``. The layout is not
visible at the ports.

In-order drain
--------------

The drain reads the finished buffer in subcarrier order, one word per four
beats, and sends two cells per beat through the output skid buffer with the
context on ``tx_chan`` and ``tx_last`` on beat 2,047. The buffer is free
once its last word has been read. A port whose ``tx_ready`` stays low holds
its drain, then its builder through ``buf_free``, and no other port.

Configuration registers and staging
-----------------------------------

The configuration unit serves the partition registers of the interface
specification (section Partition registers) from the shared configuration
bus. It holds ``CTX_CFG``, the 128-bit staging register ``STAGE`` and the
status. A class-map or zone command moves one word between ``STAGE`` and the
memory through the builder's memory port, which grants it in a cycle that
the symbol builder leaves free. Read words go from the memory straight into
``STAGE``, and ``cfg_ack`` follows ``mem_ack``. Staging is needed because
the macros have no bit mask and the bus is 32 bits wide. ``STAGE`` also
carries each word of a map copy (section Count pass), and is saved beside the
copy and restored around it. An access that arrives meanwhile is answered
after the copy, since the top holds its address and data until
``cfg_ack``.

Top ``osb_top``
===============

Reset and strobe distribution
-----------------------------

``rst_n`` passes a two-stage synchronizer (``osb_sync``) in the ``clk``
domain in the top, and ``axi_rst_n`` one in the ``axi_clk`` domain. The
synchronized core reset then reaches every partition and the top's own core
logic after the same number of register stages, the partition's input
register included, so all parts leave reset on the same clock edge.
``sym_strobe`` is registered at its pin and distributed in the same way, so
all four partitions see it in the same cycle.

Codeword ingress and queues
---------------------------

The ingress registers ``cw_valid``, ``cw_chan`` and ``cw_data`` at the west
pins and writes each word into the queue of its port (``cw_chan[4:3]``), in
the region of its context (``cw_chan[2:0]``). Each queue is one 256x64 macro
with eight regions of 32 words. A word for a context of ``CHANNELS`` or above,
or for a full region, is dropped and flagged in ``STATUS.cw_overflow``. The
queue is single-ported. A write from the stream always wins, and a fetch read
takes a free cycle.

For each started channel and an upstream that keeps the credit rule, the
credits held by the upstream, the words on their way to the block, the words
in the region and the credits not yet returned add up to 32 at all times.

Fetch arbiters
--------------

One arbiter per port reads the queue for its partition's requests and
answers them in request order. A word that has not arrived is answered dry,
and a word that arrives in the cycle of its read counts as not arrived. A
release advances the region's release pointer and adds one to the channel's
pending credits. Credits are held until software sets the channel's
``CREDIT_START`` bit, which adds the 32 initial credits. From then on each
channel with pending credits sends one pulse per cycle on
``cw_credit[CHANNELS*port+context]``, so initial and release credits that
fall due together leave in consecutive cycles.

An uncontended fetch takes at most 8 cycles from the partition's request
register to its data register. The SRAM wrapper adds no register on this
path.

=====  ===================================================
cycle  register stage
=====  ===================================================
0      partition request register (output pin)
1, 2   route stages toward the queue
3      arbiter, macro address
4      macro read (clock to output 218 ps, 240 ps derated)
5      capture of the read word and its answer fields
6, 7   route stages back
8      partition data register (input pin)
=====  ===================================================

Every port has the same stages, whatever its distance from its queue. A
stream write to the same queue delays a read by one cycle.

Register block
--------------

The AXI4-Lite slave runs on ``axi_clk`` and serves one transaction at a time.
It passes each access to the register logic on ``clk`` and returns the
answer. The top's own registers (``ID``, ``CONFIG``, ``STATUS``,
``CREDIT_START`` and ``PLC_FREE``) stand there. A partition register is
reached over one 32-bit configuration bus shared by the four partitions.
``cfg_valid`` is decoded per port from the address, while write, address and
write data are common, and the block waits for ``cfg_ack`` of the selected
partition. The class maps and profile zones are reached through each
partition's staging register.

PLC queue and BCH encoder
-------------------------

The PLC ingress reads the channel from bits [4:0] of each header word and
writes the payload words into that channel's region. The 256x64 PLC queue
holds one region of eight payload words for each of the 32 channel numbers.
``PLC_FREE`` reads the free entries of a region. ``plc_ready`` falls while a
payload word finds its region full, and while the core is in reset.

The BCH encoder answers the partitions' requests in turn. For each request it
takes the next 16 payload bits of the channel at that moment, encodes them as
in the interface specification (section PLC cells), or forms a fill block
when fewer than 16 bits are queued, and sends the eight cells in four beats.
The cell data and context go out on one cell bus to all four partitions,
with one valid per partition. A port that is stalled delays only its own
requests.

Port slices
-----------

Every port stream leaves through a register slice next to the east pins, a
two-entry buffer that keeps one beat per clock and lets ``txN_ready`` reach
only its pointer and fill count. ``u_port0`` and ``u_port3`` abut the east
edge, and their slices take the partition's output register to the pin,
which alone missed the clock by 2 ps in synthesis. The streams of
``u_port1`` and ``u_port2`` run through the channel between the rows to
their slices.

Memories
========

Every SRAM is placed behind the wrapper of its size (``osb_sram_256x128`` or
``osb_sram_256x64``). The wrapper drives the macro's pins and presents the
read word from the cycle after an enabled read until the next read. Clock
gates are placed behind ``osb_clock_gate`` and synchronizers behind
``osb_sync``.

==========  ====================  ===================  =====  ==================================
level       group                 macro                count  contents
==========  ====================  ===================  =====  ==================================
osb_port    symbol buffers        ``fakeram_256x128``  4      two buffers of 4,096 cells, two
                                                              banks each
osb_port    class maps            ``fakeram_256x128``  2      2 bits per subcarrier, 64 words
                                                              per context, 8 contexts
osb_port    profile zones         ``fakeram_256x64``   1      2 words per profile, 4 profiles,
                                                              8 contexts (64 words used)
osb_top     codeword queues       ``fakeram_256x64``   4      one per port, 32 words per context
osb_top     PLC queue             ``fakeram_256x64``   1      8 payload words per channel number
==========  ====================  ===================  =====  ==================================

That is 7 macros per partition and 33 in the block. The macros have only a
typical Liberty view. Their timing is derated by 10%, so every timing,
power and IR-drop figure that rests on them is an estimate. Before derating,
clock to output is 218 ps and setup and hold are 50 ps.

Clocks
======

==============  =============  =============  ============================================
clock           port           period         use
==============  =============  =============  ============================================
``clk``         ``clk``        0.888889 ns    core clock of both levels
``axi_clk``     ``axi_clk``    1.777778 ns    AXI4-Lite slave only
shift           both           10 ns          scan shift, mode ``shift``
==============  =============  =============  ============================================

``axi_clk`` is ``clk`` divided by two outside the block with rising edges
aligned. The block receives the divided clock itself at its boundary. The
two clocks are related, so no synchronizer stands between them and every
path between them is timed at one ``clk`` period. A signal passed from
``clk`` flops to ``axi_clk`` flops must hold for two ``clk`` cycles, because
``axi_clk`` samples only at every second ``clk`` edge.

Uncertainty is 27 ps for setup and 8 ps for hold. Timing is signed off at SS
(0.63 V, 100 C) with 5% OCV, and hold also at FF. Port budgets count from
the mean clock arrival at the registers.

The ``clk`` tree runs from its south pin to a spine in the channel between
the rows. Each partition takes ``clk`` at the centre of the side that faces
that channel and builds its own tree from there. ``axi_clk`` reaches only
the AXI4-Lite slave.

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite slave. Both
are asynchronous inputs, and each passes a two-stage synchronizer in its own
domain. The synchronizer's first stage is the only flop with an asynchronous
clear. Every other flop has a synchronous reset, because the kit's scan
flops have no asynchronous clear, so a reset takes effect only while its
clock runs. Only control state, valid bits, pointers and configuration are
reset. Datapath registers are not.

The outcome of each reset alone, of both together, and of a transfer in the
first cycle after each reset ends, is given in the interface specification,
section Resets.

Modes and scan
==============

======  ===========  =============  ==========================================
mode    ``scan_en``  ``test_mode``  clocks
======  ===========  =============  ==========================================
func    0            0              ``clk`` 1.125 GHz, ``axi_clk`` 562.5 MHz
shift   1            1              both at 100 MHz
======  ===========  =============  ==========================================

``test_mode`` forces every clock gate open and holds the synchronized resets
inactive. Scan is full, and every flop is on a chain except the first stages of
the reset synchronizers and the spare flops (section Spare cells). Chains
never mix ``clk`` and ``axi_clk`` flops.

============  ======  ====================  =======================
level         chains  clock domains         flops per chain
============  ======  ====================  =======================
``osb_port``  12      ``clk``               at most 540 in ``base``
``osb_top``   8       ``clk``, ``axi_clk``  at most 540 in ``base``
============  ======  ====================  =======================

The limit is 600 flops per chain. The ``base`` chains stop at 540 so that the
flops of the ``filler`` revision fit without a new scan port, which gives a
partition room for 6,480 flops in ``base`` against the 5,465 that it has at
eight contexts. The top's lowest chain holds its ``axi_clk`` flops and the
other seven its ``clk`` flops. The chain order of the ports is given in the interface
specification, section Ports.

Floorplan
=========

Arrangement
-----------

The die is a rectangle 1.4 times as wide as it is tall. Three partitions
stand in a row along the south edge (``u_port1``, ``u_port2``, ``u_port3``,
west to east). ``u_port0`` stands at the north-east corner, and the rest of
the north row, west of ``u_port0``, is the top region. The codeword queues
stand at the west edge of the top region, and the keep-out stands between
them and ``u_port0``. The top's other logic fills the top region, and
the pipeline stages of its long buses and the port slices stand in the
channels.

The south-row partitions are placed R0 and ``u_port0`` is placed MX, so the
north side of every partition faces the channel between the rows. That
channel carries the clock spine, the strobe, the reset, the configuration
and PLC buses, the fetch buses of ``u_port2`` and ``u_port3``, and the port
streams of ``u_port1`` and ``u_port2``. It carries 300 to 360 signals and is
budgeted track by track at its full 12 um. ``u_port0`` and ``u_port3`` abut
the east edge, and the port streams leave the east edge in port order with
port 0 northmost.

A 2 x 2 grid of partitions was rejected. With two partitions per row, the
north-west partition spans the die from its west edge to about half its
width and from its north edge to about half its height. The keep-out centre,
at 40% across and 35% down, then falls inside that partition for every
partition size that meets utilization. A hole in the replicated partition
cannot share a row with its six 84 um tall macros, and all four copies
would carry it.

Channels between partitions, and between a partition and a die edge, are at
most 12 um wide.

Partition layout
----------------

The six 256x128 macros stand in one row along the south side of the layout
frame, in three back-to-back pairs. In each pair the west macro is placed R0
(pins west) and the east one MY (pins east), so the pins of neighbouring
pairs face a shared pin channel. The symbol buffers are the two eastern
pairs, next to the drain and the east pins, and the class maps are the
western pair. The 256x64 profile-zone macro and the logic fill the strip
along the north side. Macros are placed R0 or MY only. Signals leave the pin
channels over the macros on M5 and M6, which the macro views leave free.

Partition size
--------------

The partition is sized from the placed standard-cell area of the ``filler``
netlist. Its width is set by the macro row and four pin channels of width
:math:`c_p`, one at each end of the row and two between pairs. With macro
width :math:`w_M = 16.72` um:

.. math::

   W_p = 6\,w_M + 4\,c_p = 100.32\ \mathrm{um} + 4\,c_p

Its height is set for a utilization of 54% with the ``filler`` netlist, and
cannot fall below the macro row plus the profile-zone macro:

.. math::

   H_p = \max\left(84 + 42,\ \frac{A_{std}/0.54 + A_{mac}}{W_p}\right)\ \mathrm{um}

   A_{mac} = 6 \times 16.72 \times 84 + 16.72 \times 42 = 9129.1\ \mathrm{um^2}

:math:`A_{std}` is the standard-cell area of the ``filler`` netlist, taps
included, after detailed placement with the chains stitched and the setup
repair. It was measured in the outline that was in force before the freeze
(121.392 x 140.4 um), and the frozen outline was then placed again to confirm
it. The partition holds no placement blockage, and the macro halos keep their
rows, so no other area is taken from the free area. The hold buffers of the
SRAM inputs (about 900 inputs) are inserted with the clock tree, after the
placement at which 54% is held, and take part of the remaining free area.

The width was chosen before the freeze, when the ``filler`` area was still an
allowance of 2,000 cells. It was then the smallest width on its grid for
which the die reaches 1.4:1 with every channel at most 12 um (next section),
and the pin channels took the extra width. The two inner channels each face
the pins of two macros and the end channels those of one, so the inner ones
are twice as wide: with :math:`c_p = 5.268` um on average, the end channels
are 3.512 um and the inner ones 7.024 um.

The width is kept at the freeze. The measured area would allow a 1.4:1 die
down to a width of 119.664 um (pin channels of 4.836 um on average), but the
present channels still leave a few tracks of overflow at global route, and
narrower ones would take tracks from the memories' pins. If the cells are too
few for 54% at the smallest size that the macros allow, the shortfall is
reported and no cells are added.

Die size
--------

The die width is three partition widths and four vertical channels, and its
height is two partition heights, the channel between the rows and the two
edge channels:

.. math::

   W_{die} = 3\,W_p + 2\,c_{edge} + 2\,c_{col}, \qquad
   H_{die} = 2\,H_p + c_{row} + c_{north} + c_{south}, \qquad
   W_{die} = 1.4\,H_{die}

The channels at the east and west edges, between the south-row partitions
and between the rows are 12 um. With :math:`H_p = A/W_p`, where
:math:`A = A_{std}/0.54 + A_{mac}` is the partition area, the north and
south channels are not negative only when

.. math::

   3\,W_p + 48 \ge 1.4\,(2\,A/W_p + 12)

which for :math:`A = 16{,}600.6` um² needs :math:`W_p \ge 119.4` um. The
north and south channels then take what remains of the height. The die
width depends on the partition width alone, and the die height follows from
it, so a shorter partition only widens the north and south channels.

The partition width is rounded up to a multiple of 0.432 um, which is both a
whole number of sites (0.054 um) and of M5 tracks (0.048 um), so that the
copies sit on the top's tracks. The partition height is rounded up to an even
number of 0.27 um rows, and the die height to the nearest even number of
rows.

Sizing figures
--------------

The figures are fixed at RTL freeze, when the outline joins the sign-off
limits. Both netlists were synthesized from commit 2ee7d3a, the ``filler``
one with the revision's patches applied. The run ``freeze-size`` placed the
``filler`` netlist in the outline before the freeze. The runs
``freeze-outline`` (``base`` and the top) and ``freeze-outline-filler``
placed both levels in the frozen outline.

=====================================================================  ==================================================  =========================
figure                                                                 value                                               run
=====================================================================  ==================================================  =========================
synthesized cells, ``osb_port`` ``base``                               22,555 (5,513 flops), 3,321.3 um² of cells          ``freeze-outline``
synthesized cells, ``osb_port`` ``filler``                             22,807 (5,589 flops), 3,369.1 um² of cells          ``freeze-outline-filler``
placed cells with taps, ``filler``, in 121.392 x 140.4 um              28,231 cells, 4,034.6 um²                           ``freeze-size``
hold buffers                                                           inserted with the clock tree, not yet measured
:math:`A_{std}` used for sizing                                        4,034.6 um²                                         ``freeze-size``
partition area :math:`A`                                               4,034.6 / 0.54 + 9,129.1 = 16,600.6 um²             ``freeze-size``
pin channel :math:`c_p`, mean, ends and inner                          5.268, 3.512 and 7.024 um                           ``place-channels``
partition :math:`W_p \times H_p`                                       121.392 x 137.16 um (508 rows)                      ``freeze-outline``
channels at the east and west edges, between columns, between rows     12, 12 and 12 um (11.98 um between rows as placed)  ``freeze-outline``
channels at the north and south edges                                  3.99 um (3.97 and 4.03 um as placed)                ``freeze-outline``
die :math:`W_{die} \times H_{die}` and ratio                           412.176 x 294.3 um, 1.4005                          ``freeze-outline``
placed cells with taps, ``base``                                       27,748 cells, 3,974.7 um²                           ``freeze-outline``
placed cells with taps, ``filler``                                     28,040 cells, 4,035.5 um²                           ``freeze-outline-filler``
free-area utilization, ``base``                                        52.8%                                               ``freeze-outline``
free-area utilization, ``filler``                                      53.7%                                               ``freeze-outline-filler``
macros counted as used area, ``base``                                  78.7%                                               ``freeze-outline``
macros counted as used area, ``filler``                                79.1%                                               ``freeze-outline-filler``
synthesized cells, ``osb_top``                                         13,685 (3,720 flops)                                ``freeze-outline``
=====================================================================  ==================================================  =========================

The free-area utilization is the floorplan check's figure on the detailed
placement. The figure with macros counted is the sign-off command's
``utilisation_pct``, read from its placement check alone on the same
placement and not from a whole run. The placed rows of the partitions and
the die differ from the nominal channels by the half track that the top's
placement script aims the rows apart, and by the snapping of each copy to
the routing tracks.

Keep-out
--------

The keep-out is 35 x 35 um, centred 40% of the die width from the west edge
and 35% of the die height from the north edge. It holds a placement blockage
and routing blockages on M1 to M4. In the die of 412.176 x 294.3 um its
centre stands 164.9 um from the west edge and 103.0 um from the north edge,
inside the top region. The keep-out lies in the top region when:

.. math::

   0.35\,H_{die} + 17.5 \le c_{north} + H_p, \qquad
   0.40\,W_{die} + 17.5 \le W_{die} - c_{edge} - W_p

and its west edge stays clear of the codeword queues. Signals of the top pass
over it on M5 to M7, but no pipeline register can stand in it.

Layers and power
----------------

Partitions route on M1 to M6 and carry their supply pins on M6 straps. The
top routes on M1 to M7 and joins the partitions from M7 straps.

The static IR drop is at most 3% per rail, shared equally between the levels
because their drops add. A partition takes 1.5% and the top 1.5%. The
macros are counted at 5 mW per 256x128 and 3 mW per 256x64, which is 33 mW
per partition and 15 mW in the top. These powers are estimates.

Utilization
-----------

Utilization is the standard-cell area, taps included and fill and decap
excluded, over the core area less macros and blockages:

.. math::

   U = \frac{A_{std}}{A_{core} - A_{mac} - A_{blk}}

This is the figure held to 54% with the ``filler`` netlist after placement.
The ``base`` netlist is only slightly smaller and places just below it. The
sign-off command's ``utilisation_pct`` counts the macros as used area and
reads much higher for the same partition. The floorplan check reports both.
Spare cells count as used area, and the check gives their count and area
apart.

Spare cells
-----------

Both levels carry spare cells, so that a late fix after the base layers are
fixed can be made in metal alone. The spares stand in small clusters, and
each cluster holds the same cells:

==============  =====  ==========  =====================================================
cell            count  area, um²   use
==============  =====  ==========  =====================================================
``INVx2``       2      0.117       inversions and polarity fixes
``NAND2x1``     2      0.175       two-input logic
``NOR2x1``      2      0.175       two-input logic
``AOI22x1``     1      0.146       and-or functions, enable and hold terms
``OAI22x1``     1      0.146       or-and functions
``AO22x1``      1      0.131       a two-way select, since the library has no mux
``XOR2x1``      1      0.175       compares and parity
``BUFx2``       1      0.073       a repeater or a delay on a fixed net
``TIELOx1``     1      0.044       ties every input of the cluster, and gives a new 0
``TIEHIx1``     1      0.044       a new constant 1
``DFFHQNx1``    1      0.292       in some clusters only, a new register
==============  =====  ==========  =====================================================

The mix follows the design's own logic. In the placed partition, inverters
are 20% of the cells, and the and-or cells that synthesis builds for register
enables and selects (``AO32``, ``OAI22``, ``AO21``, ``AO22``) are most of the
rest of its control logic, ahead of two-input AND, OR, NOR and NAND. The
and-or-invert pair and the ``AO22`` cover those functions with one or two
cells, and two-input NAND and NOR with inverters make any other. A cluster
without a flop takes 1.23 um², one with a flop 1.52 um².

Every input of a cluster is tied to the cluster's tie-low cell and every
output is open, so a spare draws only leakage. The gates, the tie cells and
the tie nets are dont_touch and fixed in place. A spare flop has its data
input tied low and its clock pin on the clock root, so it is a sink of the
clock tree like any register. A fix that needs a register then connects only
data nets, while a clock pin joined later in metal would load a leaf of the
built tree and shift its skew, with no cell left to balance it. The cost is
one clock pin per spare flop, against some 5,500 in a partition. Spare flops
have no scan input and stay off the chains, so scan covers every function
flop but not the spares.

The clusters are spread over each level's placement area in proportion to
the placed cell area in bins of 20 um (partition) and 25 um (top). Registers
of the blocks where late fixes are most likely count three times: the
configuration registers, the bit extractor, the placement writer and the
drain in the partition, and the register block, the fetch arbiters and the
PLC encoder in the top. The flops go to the clusters with the most of that
register area around them. A flow step places the spares after global
placement and after the chains are stitched, on free sites found by query,
before detailed placement legalizes the other cells around them. Every spare
is named ``spare_N_CELL_K``, with ``N`` its cluster, and every script that
counts or edits registers or gates leaves that prefix out.

============  ========  =====  =====  =====================
level         clusters  cells  flops  area
============  ========  =====  =====  =====================
``osb_port``  16        212    4      20.8 um² per copy
``osb_top``   32        424    8      41.5 um²
============  ========  =====  =====  =====================

The partition's spares must fit the 54% sizing with the ``filler`` netlist.
Its free area is 7,521 um², of which 54% is 4,061 um², against the 4,035.5 um²
of ``filler`` at the freeze, which leaves about 25 um² for spares. The
``filler`` netlist placed with its 212 spares reads 53.8% in the floorplan
check (run ``spares-place``). The top's own logic fills about 6% of its free
area, so its spares are limited only by the wiring a fix can reach.

Budgets
=======

=======================================  =============================================
item                                     figure
=======================================  =============================================
cells, ``osb_port``                      22,548 in ``base``, 22,800 in ``filler``
cells, ``osb_top`` without partitions    12,000
symbol period for six channels           23,554 cycles
codeword fetch, uncontended              8 cycles
SLVT cells                               at most 28% per level
scan chain                               at most 600 flops, 540 in ``base``
static IR drop per rail                  1.5% per level
spare cells, ``osb_port``                212 cells, 20.8 um², apart from the above
spare cells, ``osb_top``                 424 cells, 41.5 um², apart from the above
=======================================  =============================================

The partition's counts are standard cells after synthesis, without the
seven memories, as the sign-off command counts them (``synth_cells`` of run
``signoff-port``). The synthesis tool's own count includes the memories and
reads 22,555 and 22,807 (runs ``freeze-outline`` and ``filler-synth``). The
plan first gave 24,000 for ``base`` and about 26,000 for ``filler``. The
``base`` figure was corrected when ``CHANNELS`` was chosen, and the
``filler`` figure once the revision was synthesized: it adds 252 cells, not
the 2,000 that were allowed (section The ``filler`` revision).

The symbol period is the shortest 4K symbol (4,288 samples at 204.8 MHz) in
cycles of 1.125 GHz, rounded down. The run ``workload`` of the top testbench
measures it with the load below, and the sign-off takes its figure from that
run in Verilator at the testbench's seed 1. The figure is the longest time,
over the four ports and symbols 1 to 3, from the strobe to the last cell of
the sixth channel, and it must be at most 23,554. Codeword lengths and
profiles come from the simulator's random numbers, so another simulator
draws other codewords and gives a slightly different figure.

=================  ==========================================================
item               workload
=================  ==========================================================
channels           contexts 0 to 5 of every port, 24 in all
class map          subcarriers 0 to 147 and 3,948 to 4,095 excluded, PLC on
                   2,040 to 2,047, a continuous pilot on every 61st
                   subcarrier from ``150+7c`` to 3,940 for context ``c`` (62
                   or 63 of them), and data on the rest (3,729 or 3,730)
data subcarriers   3,700 to 3,702 a symbol after the scattered pilots
loading            12 bits on every data subcarrier, in all four profiles
codewords          16,200, 5,940 or 1,120 bits with a chance of one in four
                   each, otherwise of a length drawn evenly from 64 to
                   16,383 bits, each on a profile drawn from 0 to 3
pointer loading    2, 4, 6, 8, 2 and 4 bits in contexts 0 to 5 (code ``c``
                   in context ``c``)
codeword stream    one word per cycle as credits allow, from a channel drawn
                   among those with credit
port streams       every ``txN_ready`` high
strobes            four, each as soon as every port has sent its symbols
=================  ==========================================================

The shared 64-bit stream limits the period more than the partitions do. In
that run the four ports take about 16,400 words a symbol, some 130 of them
descriptors. At the largest data load, 4,056 data subcarriers a symbol
(8 PLC subcarriers and the scattered pilots, no excluded subcarrier or
continuous pilot) with codewords of 14,000 to 16,383 bits and the same
pointer loadings, six channels a port take 19,906 to 20,295 cycles over the
four ports and symbols 1 to 3 (``make workload-peak``, the same run with
``+load=peak``, in the simulator at its default seed), within the limit.

Design decisions
================

The following choices complete the architecture where it left freedom. Each
one answers a case in the second table of the design review.

Rank-based meeting
   The data region and the pointer region are bounded by data-subcarrier
   ranks against ``D``, counted per context and symbol by the count pass, and
   not by subcarrier positions. A bound made by subtracting a cell count
   from a position ignores the excluded and pilot subcarriers in between.

In-order fetch answers
   The top answers every fetch in request order, and the partition discards
   the answers still outstanding at every restart (a dry answer or a context
   switch). A context tag alone cannot tell a stale answer from a new one.

Credits held until ``CREDIT_START``
   A channel's 32 initial credits are returned only after software sets its
   ``CREDIT_START`` bit, so credits are never sent to an upstream that is
   still in reset.

Per-channel PLC regions
   The PLC header names the channel, each channel has its own region of
   eight payload words, and ``PLC_FREE`` reads each region. A stalled port
   then holds only its own messages.

Pad and closing entry
   A codeword may start in a cell of rank ``r`` only when
   ``r < D-(k+2)*C``, so that its own entry and the closing entry fit.
   Otherwise it waits for the next symbol, the cells up to the bound are pad,
   and the closing entry gives the first pad bit.

The ``filler`` revision
=======================

In the ``filler`` revision, when a context's queue runs dry in mid-symbol,
the remaining data subcarriers of that symbol take PRBS cells at the
profile's loading and the pointer list closes with a filler entry. A queue
counts as dry only when the word that the partition needs has not arrived for
a wait set by a register, longer than the credit loop and the stream's
service gap. Under full load four ports want 1.5 words per clock from a
stream that carries one, so regions empty briefly in ordinary operation. The
``base`` revision stalls instead.

The revision changes the one-clock advance, which must still close at the
same period. It was planned at about 2,000 cells per partition and adds 252
(22,800 standard cells against 22,548, run ``filler-synth``). The logic is
small because the bit extractor serves one context at a time and restarts
the PRBS from all ones at every filler. One 23-bit generator and one 16-bit
dry-wait counter therefore serve all eight contexts, and the context store
saves no filler state. The filler entry uses the existing entry queue, one
bit wider, and the register block gains one 16-bit register and one status
flag. The revision adds 76 flops in all. It changes no pin, macro,
partition position or power grid. The ``base`` revision already
carries ``fetch_rsp_dry``, leaves room in the bit extractor and the pointer
encoder for the PRBS source and the filler entry, reserves their placement
area, and keeps its chains at 540 flops.

Speed grades
============

The block has two speed grades in one outline. The 1.125 GHz grade is
released as ``base`` and ``filler``; the 1.2 GHz grade is the ``filler``
netlist closed at 833.333 ps, so that the chip can take either grade
without changing its own floorplan.

=====================================  ===============================  ===============================
item                                   1.125 GHz                        1.2 GHz
=====================================  ===============================  ===============================
configurations                         ``osb_port``, ``osb_top``,       ``osb_port_1200``,
                                       ``osb_port_filler``,             ``osb_top_1200``
                                       ``osb_top_filler``
``clk``                                0.888889 ns                      0.833333 ns
``axi_clk``, divided by two outside    1.777778 ns                      1.666667 ns
scan shift, uncertainty, OCV, corners  10 ns; 27 and 8 ps; 5%; SS, and  the same
                                       FF for hold
external budgets                       450, 330, 400, 400 and 800 ps    the same, in absolute time
partition port budgets                 600 ps outside, 289 inside       600 ps outside, 233 inside
symbol period, six channels            at most 23,554 cycles            at most 25,125 cycles
memory power for static drop           5 and 3 mW                       5.34 and 3.2 mW
RTL                                    ``base``; ``filler``             ``filler`` with the grade's
                                                                        PLC patch
layout                                 ``base`` from synthesis;         from synthesis, in the
                                       ``filler`` as an ECO on it       outline of ``filler``
outline, pins, partition positions,    as specified                     the same
macros, layers, SLVT share, chain
length, spare cells
grid                                   as specified                     the same, but the partition's
                                                                        VDD straps on M5 (Grid, below)
=====================================  ===============================  ===============================

The external budgets stay in absolute time because the encoders across the
die, the interleavers and the AXI4-Lite master are not timed again for the
grade. The grade's constraints (``constraints/osb_port_1200.*.sdc``,
``osb_top_1200.*.sdc``) are those of the 1.125 GHz grade with the clocks,
the reset paths' bound and these budgets changed, and its flow
configurations include the 1.125 GHz ones and change only paths and
constraints.

The cycle at 833.333 ps
-----------------------

OCV counts as the sign-off counts it. On a path between two registers 5%
falls on the latency that the two do not share: the sign-off gives the
shared part back. On a port path the budget counts from a reference
register, the one nearest the mean clock arrival, and the sign-off gives
nothing back against it, so 5% falls on both whole latencies. The worst
path of each kind on the grade's routed layouts (record ``grade-plc``), in
ps: the pair advance timed with the sign-off's parasitics of the
partition, the PLC capture path from the top's sign-off report, and the
path across the boundary from flat timing on the flow's parasitics:

==================================  ==================  ==================  ==================
item                                partition, pair     top, PLC capture    across the
                                    advance             (input port)        boundary, fetch
                                                                            answer
==================================  ==================  ==================  ==================
cycle                               833.3               833.3               833.3
outside the block                   --                  400.0               --
setup uncertainty                   27.0                27.0                27.0
launch clock late, capture early,   19.5                67.3                56.3
OCV and skew, shared part given
back
clock to output                     70.9                --                  109.1
setup                               37.4                19.3                29.9
left for logic and wire             678.5               319.7               611.0
used                                658.8               296.4               452.3
slack                               +19.8               +23.3               +158.7
==================================  ==================  ==================  ==================

The pair advance runs from ``next_length[0][0]`` to ``remaining[12]`` of
the bit extractor, with launch and capture latencies of 254.5 and 212.8 ps
and 22.2 ps given back for their common tree, on the sign-off's
parasitics. At 888.9 ps it would have 734.1 ps for logic and wire. The PLC
capture path runs from ``plc_valid`` to ``u_plc.msg_words[0]``: its
reference register is clocked at 521.6 ps (late) and ``msg_words`` at
454.3 ps (early), and its 76.4 ps of input buffers carry it 140 um up the
channel from the south pins. The path across the boundary runs from the
top's fetch answer pipeline of ``g_fetch[3]`` to ``fetch_rsp_data_in[22]``
of ``u_port3``, in flat timing on the flow's parasitics: the partitions'
clock branch leaves the top's register branch at the spine, so little of
their tree is shared, and its 452 ps are the wire from the west of the top
region to the south-east partition, the top's answer register and the
partition's port buffer and hold buffers.

Partition port budgets
----------------------

Every partition port but ``tx_ready`` is registered at its pin, so a budget
splits one register-to-register cycle between the levels. Inside the
partition, the budget of ``tx_ready`` covers its port buffer, the load
enable and its fan-out to the stream's output registers and the skid flag,
and their setup. At 1.125 GHz its path to ``tx_data`` is the partition's
thinnest port path, about 7 ps below the next, and at 833.333 ps the
``fetch_rsp_data`` inputs into their pin registers are about 1.4 ps thinner
(record ``rtl-mends``). At 1.125 GHz the top kept 600 ps and the partition 289 ps. At
833.333 ps the partition keeps 233 ps and the top 600 ps:

- Inside, the worst port path is an input with its port buffer and up to
  three hold buffers, which the fast corner asks for against the zero
  minimum budget; with uncertainty, setup and OCV on the two whole
  latencies it used 216 ps of the 233 (partition sign-off +16.9 ps, worst
  ``plc_cell_data[30]``, record ``grade-plc``). On the layout of release
  1.2.1 the worst is ``tx_ready`` to ``tx_data[31]``, at +12.1 ps (record
  ``release-1.2.1``).
- Outside, the top's register, the wire across the die and the levels'
  skew fit with room: the worst path between the levels has 158.7 ps to
  spare in flat timing (above).

The top is timed against the partition's views, not against these
budgets, so the split decides only what the partition's own sign-off and
repair demand. A larger share inside would buy nothing at the top, where
the paths between the levels have the most slack.

Threshold voltage
-----------------

The floorplan holds the partition to 54% of its free area at placement,
which left about 15 um² beyond ``filler`` with its spares, so the repairs
after placement swap threshold voltages first: a swap keeps each cell's
footprint. SLVT may serve any logic cell or flop on a path that misses
setup, in either level, and the repairs choose it cell by cell; taps, fill,
tie cells and hold buffers are RVT, and the clock trees are built of RVT
buffers. No class is barred from it, since the 28% per level is far from
reach: the grade placed at 53.7% of the partition's free area with SLVT at
6.5% (record ``grade-first``), and its routed levels hold 3.9% SLVT in the
partition and 7.4% at the top (record ``grade-plc``), against 2.1% and
6.0% for ``filler`` of release 1.1.

Grid
----

The partition's grid is that of the 1.125 GHz grade, with its supply pins
on M6, except that its VDD straps on M5 start at 0.924 um instead of
0.492 um; the VSS straps stay at 0.3 um. The north pins run on M5 in step
with the 5.4 um strap pitch, and in the 1.125 GHz grid 15 of the 16 VDD
straps east of the profile-zone macro run within 0.1 um of a pin and end
below the top VDD rail, which there had one via stack over 84 um. In
release 1.2 that rail set the grade's static drop, 1.36% against 1.5%. From
0.924 um every VDD strap clears the north pins by 0.24 um and reaches the
top rail, and the grade's partition drops 0.91% (record ``drop-grade``).
``base`` and ``filler`` keep their grid as released.

PLC ingress
-----------

The grade's RTL differs from ``filler`` in one place, the PLC ingress of
``osb_plc`` (``eco/g1200/rtl.patch``). ``msg_words`` holds the fill of the
current message's region and drives ``plc_ready``. It was loaded through
one 32-way lookup by the channel that either the held message or a header
on the pins names, with that choice made by ``plc_valid`` and
``plc_ready`` ahead of the lookup. The grade looks up both fills, of the
held channel and of the channel named by ``plc_data[4:0]``, and the
handshake only chooses between them. The function and every cycle count
are those of ``filler``.

The patch keeps every register of ``osb_plc``, so the two modules are
compared by proof: one netlist of the grade's ``osb_plc``, synthesized
alone, is proved equal to the grade's RTL and to ``filler``'s
(``make equiv-plc-grade``). Each proof shows that the netlist, from any
power-up state, acts at its outputs as the RTL module does from some
power-up state; with one netlist under both, the grade's module and
``filler``'s agree through it. On the build of release 1.2 both proofs passed, with 57
inputs and 45 outputs compared (record ``drop-grade``). A wrong copy that
loads the held channel's fill on a header is rejected against
``filler``'s module, with the difference at ``plc_ready``
(``make equiv-plc-fault``). Both run in ``make signoff`` and in CI.

On the grade's first layout the input paths into ``msg_words`` read
-81.8 ps after the tree and its path out to ``plc_ready`` +3.1 ps, both
across the 140 um channel to the south pins, so no clock of its own could
close both (record ``grade-first``). With the patch the input paths close
at +23.3 ps at sign-off.
