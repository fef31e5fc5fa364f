==========================
osb_top interface
==========================

``osb_top`` builds the downstream OFDM symbols of four RF ports. Each port
carries up to ``CHANNELS`` channels (8 in this release), and each channel has
a 4K FFT, so a symbol of one channel has 4,096 subcarriers. The block takes
LDPC codewords on one 64-bit stream, places their bits on the data
subcarriers of each channel's symbols together with pilots, PLC cells and
next-codeword pointers, and sends every symbol as 4,096 16-bit cells on the
stream of its port.

This document gives everything that is seen at the ports and registers of
``osb_top``. Times are in cycles of ``clk`` unless stated otherwise.

Parameters
==========

=============  =======  ==================================================
name           value    meaning
=============  =======  ==================================================
``CHANNELS``   8        channel contexts per port (the RTL is correct for
                        5 to 8)
ports          4        RF ports, one ``osb_port`` partition each
``PORT_SCAN``  12       scan chains of one partition
``TOP_SCAN``   8        scan chains of the top's own flops
=============  =======  ==================================================

A channel is named by its port (0 to 3) and its context (0 to
``CHANNELS``-1). Its channel number is ``8*port + context`` where a 5-bit
field names it (``cw_chan``, PLC headers, PLC free-space registers) and
``CHANNELS*port + context`` in the credit vector.

Ports
=====

Budgets are the external delays in the functional mode, counted from the
mean clock arrival at the registers.

=====================  =====  =========================  =====  ========  ======
port                   dir    width                      edge   clock     budget
=====================  =====  =========================  =====  ========  ======
``clk``                in     1                          south
``axi_clk``            in     1                          south
``rst_n``              in     1                          south  async
``axi_rst_n``          in     1                          south  async
``cw_valid``           in     1                          west   clk       450 ps
``cw_chan``            in     5                          west   clk       450 ps
``cw_data``            in     64                         west   clk       450 ps
``cw_credit``          out    ``4*CHANNELS``             west   clk       450 ps
``txN_valid``          out    1                          east   clk       330 ps
``txN_ready``          in     1                          east   clk       330 ps
``txN_data``           out    32                         east   clk       330 ps
``txN_chan``           out    3                          east   clk       330 ps
``txN_last``           out    1                          east   clk       330 ps
``plc_valid``          in     1                          south  clk       400 ps
``plc_ready``          out    1                          south  clk       400 ps
``plc_data``           in     32                         south  clk       400 ps
``plc_last``           in     1                          south  clk       400 ps
``sym_strobe``         in     1                          south  clk       400 ps
``s_axi_awvalid``      in     1                          south  axi_clk   800 ps
``s_axi_awready``      out    1                          south  axi_clk   800 ps
``s_axi_awaddr``       in     16                         south  axi_clk   800 ps
``s_axi_wvalid``       in     1                          south  axi_clk   800 ps
``s_axi_wready``       out    1                          south  axi_clk   800 ps
``s_axi_wdata``        in     32                         south  axi_clk   800 ps
``s_axi_wstrb``        in     4                          south  axi_clk   800 ps
``s_axi_bvalid``       out    1                          south  axi_clk   800 ps
``s_axi_bready``       in     1                          south  axi_clk   800 ps
``s_axi_bresp``        out    2                          south  axi_clk   800 ps
``s_axi_arvalid``      in     1                          south  axi_clk   800 ps
``s_axi_arready``      out    1                          south  axi_clk   800 ps
``s_axi_araddr``       in     16                         south  axi_clk   800 ps
``s_axi_rvalid``       out    1                          south  axi_clk   800 ps
``s_axi_rready``       in     1                          south  axi_clk   800 ps
``s_axi_rdata``        out    32                         south  axi_clk   800 ps
``s_axi_rresp``        out    2                          south  axi_clk   800 ps
``scan_en``            in     1                          north
``test_mode``          in     1                          north
``scan_in``            in     ``4*PORT_SCAN+TOP_SCAN``   north
``scan_out``           out    ``4*PORT_SCAN+TOP_SCAN``   north
=====================  =====  =========================  =====  ========  ======

N is 0 to 3, and the east edge carries the port streams in port order with
port 0 northmost. ``axi_clk`` is ``clk`` divided by two outside the block,
with rising edges aligned, so the two clocks are related and no synchronizer
lies between them. In the functional mode ``scan_en`` and ``test_mode`` are
0. Scan chain ``k`` of port ``N`` runs from ``scan_in[PORT_SCAN*N+k]`` to
``scan_out[PORT_SCAN*N+k]``, and the top's chains use the highest
``TOP_SCAN`` bits.

Cells
=====

Every subcarrier of a symbol carries one 16-bit cell. Bits [15:12] give the
loading, which is the number of payload bits, and the payload stands in the
low bits with the rest zero.

=====================  ======================================  =============
subcarrier             cell                                    loading field
=====================  ======================================  =============
data, codeword bits    ``{L, 0..., bits[L-1:0]}``              1 to 12
data, pointer bits     ``{Lp, 0..., bits[Lp-1:0]}``            2, 4, 6 or 8
data, pad              ``{L, 12'h000}``                        1 to 12
excluded               ``16'h0000``                            0
continuous pilot       ``16'hD001``                            13
scattered pilot        ``16'hD002``                            13
PLC                    ``{4'h4, 8'h00, nibble}``               4
=====================  ======================================  =============

Within a cell the first bit in stream order is bit 0.

Class map
---------

Each context has a class map of two bits per subcarrier.

=====  =================
code   class
=====  =================
0      data
1      excluded
2      continuous pilot
3      PLC
=====  =================

A data subcarrier ``k`` is a scattered pilot in symbol ``n`` when
``k mod 128 = 8 * (n mod 16)``. Subcarriers of the other classes are never
scattered pilots. ``n`` is the symbol count of the partition (register
``SYMBOL_COUNT``). In what follows, *data subcarrier* means a subcarrier of
class 0 that is not a scattered pilot in the symbol at hand. A context's
class map must mark either no subcarrier or exactly eight subcarriers as
PLC, and must leave at least 64 data subcarriers in every symbol. The cells
of a context that breaks either rule are not specified, and the other
contexts are not affected.

Profiles and loading
--------------------

Each context has four profiles (0 to 3). A profile divides the symbol into
eight zones. Zone ``z`` has a start subcarrier ``start_z`` (12 bits) and a
loading ``load_z`` (4 bits, 1 to 12). The loading of data subcarrier ``k``
under a profile is ``load_z`` of the highest ``z`` for which
``start_z <= k``, where ``start_0`` is read as 0 whatever is written. Unused
zones repeat the start and loading of the last zone in use.

Codewords
=========

Codewords reach the block on the ``cw_`` stream, one 64-bit word per cycle
at most, tagged with their channel. A codeword is a descriptor word followed
by ``ceil(length/64)`` data words. The first bit of the codeword is bit 0 of
its first data word. Bits of the last data word beyond the length are
ignored.

==========  =========  ===================================================
bits        field      meaning
==========  =========  ===================================================
[13:0]      length     codeword length in bits, 64 to 16,383
[17:16]     profile    profile of the codeword's data subcarriers
[23:20]     flags      carried for the upstream, ignored by the block
others      reserved   ignored
==========  =========  ===================================================

Symbol construction
===================

On each ``sym_strobe`` a partition builds one symbol of each context whose
``CTX_CFG.active`` bit is set, in context order, and sends each one on its
port stream as soon as it is built. Each context continues its codeword
stream where its previous symbol stopped. The content of a context's symbol
depends only on its configuration, its symbol count and its codeword and
PLC streams, never on the timing of the codeword traffic. PLC payload is
taken when the context's symbol starts (section PLC cells).

Let ``D`` be the number of data subcarriers of the symbol. They are ranked
from 0 (the lowest subcarrier) to ``D-1``. Codeword bits fill data
subcarriers upward from rank 0. Pointer cells fill them downward from rank
``D-1``. Excluded, pilot and PLC subcarriers carry their fixed cells
wherever they lie.

Codeword bits
-------------

Cells of the data region take codeword bits in stream order. A cell's
loading is that of its subcarrier under the profile of the codeword that
owns the first bit of the cell. A codeword that ends inside a cell is
followed in the same cell by the first bits of the next codeword. Each cell
takes exactly its loading in bits.

Pointers
--------

Each codeword whose first bit lies in the symbol gets one pointer entry, in
the order in which the codewords start. The list ends with a closing entry.
An entry is 24 information bits, encoded to 48 bits as below.

========  ==========  ======================================================
bits      field       meaning
========  ==========  ======================================================
[11:0]    subcarrier  subcarrier of the codeword's first bit; in the closing
                      entry, subcarrier of the first bit after the last
                      codeword bit of the symbol
[15:12]   bit         position of that bit in its cell (0 to 11)
[17:16]   profile     the codeword's profile; 0 in the closing entry
[18]      last        1 in the closing entry only
[19]      filler      0 in this revision
[23:20]   reserved    0
========  ==========  ======================================================

In the closing entry, the first bit after the last codeword bit is the first
pad bit where the symbol has pad, and otherwise bit 0 of the lowest
subcarrier of the pointer region.

The code is systematic: coded bits [23:0] are the information bits ``u``
and coded bit ``24+j`` is
``u[j] ^ u[(j+22) mod 24] ^ u[(j+17) mod 24] ^ u[(j+11) mod 24]``, a
quasi-cyclic (48,24) code with parity circulant ``24'h002085``.

The pointer loading ``Lp`` of a context comes from ``CTX_CFG`` and is 2, 4,
6 or 8 bits, so an entry takes ``C = 48/Lp`` cells (24, 12, 8 or 6). Cell
``t`` of an entry carries coded bits ``[t*Lp+Lp-1 : t*Lp]``. Cell ``t`` of
entry ``e`` (the closing entry counts as the last ``e``) stands on the data
subcarrier of rank ``D-1-(e*C+t)``.

Where the two regions meet
--------------------------

Let ``k`` be the number of entries for codewords already started in the
symbol. The data region ends below rank ``D-(k+1)*C``, which leaves room for
those entries and the closing entry.

- A codeword in progress takes cells while their rank is below
  ``D-(k+1)*C``. When it reaches that bound, the symbol's data region ends
  and the codeword continues at rank 0 of the context's next symbol, with no
  entry there.
- A codeword may start in a cell of rank ``r`` (at its first bit or inside
  it) only if ``r < D-(k+2)*C``, so that its own entry and the closing entry
  fit and it has at least that cell for data. A codeword that may not start
  waits for the context's next symbol, where it starts at rank 0 bit 0 with
  an entry. The bits of the cell after the previous codeword's end, and all
  cells up to the bound, are then pad: zero bits at the loading under the
  profile of the codeword that ended.
- A symbol that begins with no codeword in progress starts its first
  codeword at rank 0.

The pointer region is the data subcarriers of rank ``D-(k+1)*C`` and
above, with ``k`` taken at the end of the symbol. Its lowest subcarrier is
the meeting subcarrier ``m``. Every one of the 4,096 cells is sent exactly
once per symbol.

While a codeword's next word has not arrived, the symbol waits for it.
It may also wait for the descriptor of the next codeword before the end of
the current one, even where that codeword will not start in the symbol.
There is no filler in this revision, and the symbol is sent late.

PLC cells
---------

The eight PLC subcarriers of a context take, in upward order, cells 0 to 7
of the 32-bit PLC block of that context's symbol: cell ``t`` carries coded
bits ``[4t+3:4t]``. The block encodes the next 16 payload bits of the
channel's PLC queue with a shortened BCH code: coded bits [30:15] are the
16 payload bits, bits [14:0] are the remainder of ``payload(x) * x^15``
divided by ``g(x) = x^15+x^11+x^10+x^9+x^8+x^7+x^5+x^3+x^2+x+1`` (bit ``i``
is the coefficient of ``x^i``), and bit 31 makes the parity of all 32 bits
even. Payload is taken 16 bits at a time in stream order, the low half of
each payload word first. When the channel's queue holds fewer than 16 bits,
the block is a fill block of eight cells ``16'h4000`` and takes no payload.

A partition asks for the PLC block of a context when it starts the
context's symbol, and the top takes the payload at that moment. Payload that
arrives later goes into a later symbol. Every active context asks for a
block in every symbol, so a context whose class map has no PLC subcarrier
still takes 16 payload bits of its channel's queue when there are any.

Port streams
============

``txN_valid``, ``txN_ready`` and the data follow the usual valid/ready rule:
a beat moves in each cycle in which both are high, and ``txN_data``,
``txN_chan`` and ``txN_last`` hold while ``txN_valid`` is high and
``txN_ready`` low. A symbol is 2,048 beats. Beat ``i`` carries the cells of
subcarriers ``2i`` (bits [15:0]) and ``2i+1`` (bits [31:16]).
``txN_chan`` is the context, and ``txN_last`` marks beat 2,047. Symbols of
one port follow in the order in which they were built.

Codeword stream and credits
===========================

``cw_valid`` marks a word on ``cw_data`` for channel ``cw_chan`` (port in
[4:3], context in [2:0]). The stream has no ready. The upstream holds a
credit count per channel and sends a word only while that count is
positive, one credit a word.

Each channel has a region of 32 words in its port's codeword queue. A word
stays there until the partition has placed all its bits and releases it.
The last data word of a codeword is released when the codeword's last bit
is placed.
Each release returns one credit as a one-cycle pulse on
``cw_credit[CHANNELS*port+context]``. Descriptor words are released as soon
as their codeword starts.

After a core reset the region is empty and no credit is returned until
software writes 1 to the channel's bit of ``CREDIT_START``. The block then
returns the channel's 32 initial credits, one pulse a cycle. The upstream
must be out of reset, with its credit count cleared, before software sets
that bit. Words and credit pulses on their way when a core reset begins are
lost with it, so the upstream ignores credit pulses while it is in reset. The
upstream may spend a credit in the cycle in which its pulse arrives. Initial and release credits of one channel that fall due together
are sent in consecutive cycles, never lost.

A word for a context of ``CHANNELS`` or above, or for a region that is full,
is dropped and sets the port's bit of ``STATUS.cw_overflow``.

PLC stream
==========

A PLC message is a header word followed by payload words, ``plc_last``
marking the final one (a header with ``plc_last`` is an empty message).
Header bits [4:0] name the channel (port in [4:3],
context in [2:0]), and the other header bits are ignored. The header is not
transmitted. Each channel has a PLC region of eight payload words, and
``PLC_FREE`` reads its free entries. A payload word holds its entry until
both of its halves have been taken, so a message of more than eight payload
words can never be taken whole and must not be sent.

``plc_ready`` is low while the core is in reset and while a payload word is
offered for a channel whose region is full. A stalled channel therefore
blocks the PLC stream, and the source must send a message only when
``PLC_FREE`` shows room for all of it. A message for a context of
``CHANNELS`` or above is taken and dropped, and sets ``STATUS.plc_drop``.

Registers
=========

The AXI4-Lite slave serves one transaction at a time. A write needs both
its address and data, which may come in either order or together. The
address and data of a write issued before the response to the write ahead
of it wait at the slave, with their ready low, until that response is
presented. When a write and a read are both
waiting, the write goes first. Reads have no side
effects. A write whose ``s_axi_wstrb`` is not ``4'b1111`` changes nothing
and answers SLVERR, wherever it is addressed. An address that no register
decodes answers SLVERR, and reads of it return 0. Address bits [1:0] are ignored. Writes to read-only
registers answer OKAY and change nothing. Register bits that the tables
below do not name read 0, and write-only registers read 0. Every register
takes the value 0 at a core reset, except ``ID`` and ``CONFIG``.

Top registers
-------------

============  ================  ======  ===============================================
address       name              access  content
============  ================  ======  ===============================================
``0x0000``    ``ID``            RO      ``32'h4F53_4201``
``0x0004``    ``CONFIG``        RO      [3:0] ``CHANNELS``, [7:4] number of ports (4)
``0x0008``    ``STATUS``        mixed   [3:0] building, per port (RO); [7:4] overrun, per
                                        port (RO, cleared in the partition); [11:8]
                                        ``cw_overflow``, per port (W1C); [12] ``plc_drop``
                                        (W1C)
``0x0010``    ``CREDIT_START``  W1S     one bit per channel at ``CHANNELS*port+context``;
                                        reads show the channels started since the last
                                        core reset
``0x0100``    ``PLC_FREE[c]``   RO      at ``0x0100 + 4*c`` for channel number ``c``
                                        (``8*port + context``): free payload entries, 0
                                        to 8; 0 for contexts of ``CHANNELS`` and above
``0x1000``    partition         --      port ``N``'s register ``R`` at
                                        ``0x1000 + 0x400*N + 4*R``
============  ================  ======  ===============================================

Partition registers
-------------------

Index ``R`` as above. Registers for a context of ``CHANNELS`` or above read
0 and ignore writes. Unused indices read 0 and ignore writes, and answer
OKAY.

=========  ================  ======  ==========================================
index      name              access  content
=========  ================  ======  ==========================================
0x00-0x07  ``CTX_CFG[c]``    RW      [0] active; [2:1] pointer loading (0: 2,
                                     1: 4, 2: 6, 3: 8 bits)
0x10-0x13  ``STAGE[i]``      RW      128-bit staging word, ``STAGE[0]`` lowest
0x14       ``CMAP_WRITE``    WO      [8:0] class-map word ``64*context+w``:
                                     ``STAGE`` is written to it
0x15       ``CMAP_READ``     WO      [8:0] class-map word, read into ``STAGE``
0x16       ``ZONE_WRITE``    WO      [5:0] zone word ``8*context+2*profile+h``:
                                     ``STAGE[1:0]`` is written to it
0x17       ``ZONE_READ``     WO      [5:0] zone word, read into ``STAGE[1:0]``,
                                     and ``STAGE[3:2]`` keep their value
0x18       ``STATUS``        mixed   [0] building (RO); [1] overrun (W1C);
                                     [2] waiting for codeword data (RO)
0x19       ``SYMBOL_COUNT``  RW      [15:0] count ``n`` of the next symbol
=========  ================  ======  ==========================================

The memory commands reach the words of all eight contexts, whatever
``CHANNELS`` is, and ``ZONE_READ`` returns the start of zone 0 as written.
The class-map and zone memories are not cleared by a reset, and their
content after a core reset is not specified until it is written again.

Class-map word ``w`` of a context holds subcarriers ``64w`` to ``64w+63``,
subcarrier ``64w+j`` in bits ``[2j+1:2j]``. Zone word ``h`` of a profile
holds zones ``4h`` to ``4h+3``, zone ``z`` in bits
``[16(z mod 4)+15 : 16(z mod 4)]`` as ``{load_z, start_z}``.

``SYMBOL_COUNT`` advances by one each time a symbol starts, whether or not
a context is active, and all contexts of one symbol use the same count. A
write to ``SYMBOL_COUNT`` sets ``n`` of the first symbol that starts after
it. A write and a symbol start that meet may fall in either order.

A strobe reaches the partitions three cycles after ``sym_strobe`` is high at
the pin. A partition's ``STATUS.building`` is 1 from the next cycle until the
symbol of its last active context is in its buffer, waits for codeword data
and for a free buffer included, and also while a strobe is remembered. On a
partition with no active context it is 1 for the ``CHANNELS+1`` cycles (9)
in which the partition passes its contexts. A strobe that reaches the
partition while building is 1 sets ``STATUS.overrun``, and the partition
starts the next symbols as soon as it has built the current ones. At most
one such strobe is remembered. A strobe that reaches the partition in the
cycle in which building falls may count either way. The top's ``STATUS``
shows both flags two cycles after the partition.

Where requests meet
-------------------

- A class-map or zone write to a context that is being built in the same
  symbol gives that symbol either content, word by word. The order is free.
  Software changes a context's maps while its ``active`` bit is 0, or
  accepts one symbol of either content.
- Class-map and zone accesses wait for a cycle in which the symbol builder
  does not use the memory, and the AXI4-Lite response waits for them. They
  never wait for a symbol to end. The first class-map write to a context
  during its build takes up to 400 cycles, and the partition then turns to
  its next context up to 400 cycles after that build ends. Register accesses
  to the same partition wait for both.
- The partition reads the active bit of ``CTX_CFG`` when it turns to the
  context in the strobe's context order, and the pointer loading when the
  context's symbol starts. A write during the context's symbol therefore
  takes effect from its next symbol.
- A codeword word that arrives in the same cycle in which the partition
  reads its region is present for that read only if it had arrived before;
  the read is answered dry and repeated.
- Requests of the four partitions for PLC blocks are answered in turn, so a
  stalled port delays only its own requests.
- Pointer cells and codeword cells that share one 128-bit buffer word are
  merged and the word is written once.

Resets
======

``rst_n`` resets the core (``clk``) domain and ``axi_rst_n`` the AXI4-Lite
slave. Both are asynchronous. The clocks must run while a reset is asserted,
and each reset must stay low for at least four cycles of its clock. The core reset reaches every part of the
block through the same number of register stages, so all parts leave reset
on the same clock edge. ``plc_ready`` rises on that edge when the queue has
room.

Each reset acts a fixed number of cycles of its own clock after its pin
changes, counted from cycle 0, the cycle in which the pin changes.

=====================  ======  =============================================
pin                    cycle   at the ports
=====================  ======  =============================================
``rst_n`` falls        4       ``plc_ready`` is 0, and ``cw_valid`` words are
                               ignored from this cycle on
``rst_n`` falls        5       ``cw_credit`` and ``txN_valid`` are 0
``rst_n`` falls        4 or 5  the AXI4-Lite slave accepts no transfer
``rst_n`` rises        5       ``plc_ready`` rises, and words are accepted
``rst_n`` rises        5 or 6  the AXI4-Lite slave accepts transfers
``axi_rst_n`` falls    2       the AXI4-Lite handshake is cleared
``axi_rst_n`` rises    3       the AXI4-Lite slave accepts transfers
=====================  ======  =============================================

The slave takes the core reset on ``axi_clk``, in whichever of the two
cycles given begins a cycle of ``axi_clk``. The core reset thus lasts from
cycle 4 after ``rst_n`` falls to cycle 4 after it rises, and the AXI reset
from cycle 2 after ``axi_rst_n`` falls to cycle 2 after it rises, in cycles
of ``axi_clk``. The words of the table below count from these cycles, except
that ``cw_credit`` and ``txN_valid`` come from registers and fall one cycle
later.

=====================  =====================================================
event                  outcome
=====================  =====================================================
core reset alone       clears codeword and PLC queues, configuration,
                       ``CREDIT_START``, status and the symbol builders. While
                       it lasts, ``cw_valid`` words are ignored, ``cw_credit``
                       is 0, ``txN_valid`` is 0, ``plc_ready`` is 0 and the
                       AXI4-Lite slave accepts no transfer, except the missing
                       half of a write whose other half it took before, and
                       it answers that write SLVERR. An AXI4-Lite
                       transfer that the slave has not answered by the
                       first ``axi_clk`` cycle of the reset, one held in the
                       slave behind another included, is answered SLVERR
                       (reads return 0) and changes nothing. A response
                       presented in that first cycle stands. A word, PLC
                       word or AXI4-Lite transfer in the first cycle after
                       it ends is accepted.
AXI reset alone        clears the AXI4-Lite handshake. A register access
                       already passed to the core completes there and its
                       response is dropped; the slave accepts the next
                       transfer once that access has completed. The core,
                       its traffic and its registers are unaffected.
both                   as a core reset, with the AXI4-Lite handshake cleared
=====================  =====================================================

Because no credit is returned until ``CREDIT_START`` is written, an
upstream that leaves reset after the block loses no credit.

Test mode
=========

When ``test_mode`` is 1, every clock gate is open and the synchronized
resets are inactive. With ``scan_en`` also 1, each chain shifts one flop
per clock of ``clk`` or ``axi_clk``. Chains do not mix the two clocks. The
top's lowest chain, ``scan_in[4*PORT_SCAN]`` to ``scan_out[4*PORT_SCAN]``,
holds its ``axi_clk`` flops, and all other chains hold ``clk`` flops.

Revision filler
===============

The revision ``filler`` builds the same symbols as the base revision as long
as every channel's words arrive in time. When a context's codeword queue runs
dry in the middle of a symbol, the partition no longer holds the symbol back.
After a wait set by a register, the rest of the symbol's data region takes
PRBS cells and the pointer list closes with a filler entry. The pins, the
budgets and every rule that this section does not name are those of the base
revision. ``ID`` reads ``32'h4F53_4202``, whose low byte gives the revision.

Dry wait
--------

A partition places the data cells of a symbol by pairs of subcarriers ``2i``
and ``2i+1``, in increasing ``i``. A pair is complete when every codeword bit
and descriptor that its data cells take has arrived. A pair takes nothing
before it is complete, and the symbol waits for it. In this revision a symbol
waits only for data that it places, so the descriptor of a codeword that may
not start in the symbol is never waited for.

While a symbol waits for a pair, the partition counts the cycles of the wait.
The count starts again from 0 whenever a pair is placed or a word of the
context's region reaches the partition. Cycles in which the symbol is held
only by the writing of its own cells do not count. When the count reaches
or exceeds a nonzero ``DRY_WAIT``, the context goes dry in that symbol.

The reset value of ``DRY_WAIT`` is 1,024 cycles, because the longest wait for
a word seen under full load in the testbench is below 300 cycles, with the
credit loop and the stream's service gap in it, and four dry contexts then
still fit into the symbol period of 23,554 cycles. A ``DRY_WAIT`` of 0 turns
the filler off, and a symbol then waits as long as in the base revision.

If the upstream sends no further word of a channel, the context goes dry at
the first pair whose data cells need a bit or a descriptor that was not sent.
The content of a symbol depends on the timing of the traffic only where a
channel's words stop for ``DRY_WAIT`` cycles or more.

Filler cells
------------

The filler begins at bit 0 of the lowest data subcarrier of the pair that
went dry. That pair takes no codeword bit and no entry. A codeword that would
have started in it does not start, and the bits of the codeword in progress
that it would have taken are kept. With ``k`` the number of codewords that
started in the symbol before the pair, every data subcarrier from the first
filler subcarrier up to rank ``D-(k+1)*C-1`` carries a filler cell.

=====================  ======================================  =============
subcarrier             cell                                    loading field
=====================  ======================================  =============
data, filler           ``{L, 0..., p[L-1:0]}``                 1 to 12
=====================  ======================================  =============

``L`` is the loading of the subcarrier under the profile of the codeword in
progress. When no codeword is in progress, the profile is that of the last
codeword that started in the context, or profile 0 if none has started since
the core reset. A filler cell takes exactly ``L`` bits of the PRBS, the first
of them in bit 0, and the cells take the bits in rank order.

The PRBS has the generator ``x^23 + x^18 + 1``. Its bits ``p_n`` are 1 for
``n`` from 0 to 22, and ``p_n = p_(n-18) ^ p_(n-23)`` after that. The
sequence restarts at ``p_0`` in the first filler cell of every symbol that
goes dry.

Filler entry
------------

The filler entry takes the place of the closing entry. It is the last entry
of the list and follows the ``k`` entries of the codewords that started
before the pair, so the pointer region lies where the base revision puts it
for that ``k``. Its fields are as follows.

========  ==========  =====================================================
bits      field       filler entry
========  ==========  =====================================================
[11:0]    subcarrier  lowest data subcarrier of the pair that went dry
[15:12]   bit         0
[17:16]   profile     0
[18]      last        1
[19]      filler      1, and 0 in every other entry
[23:20]   reserved    0
========  ==========  =====================================================

Codeword in progress
--------------------

A codeword in progress when the context goes dry continues at rank 0 of the
context's next symbol with no entry, as does a codeword that reaches the
bound of the data region. Its words stay in the region and are released, and
their credits returned, only once all their bits are placed. A codeword whose
descriptor had arrived but that had not started keeps its descriptor in the
region and starts in a later symbol with an entry. A context that is still
dry in its next symbol fills from rank 0, or from the first pair that the
bits already in its region do not complete.

Registers
---------

=========  ================  ======  ==========================================
index      name              access  content
=========  ================  ======  ==========================================
0x18       ``STATUS``        mixed   as in the base revision, and [3] filler,
                                     set when a symbol of the partition goes
                                     dry (W1C)
0x1A       ``DRY_WAIT``      RW      [15:0] wait in cycles of ``clk``, 1,024
                                     after a core reset, 0 for no filler
=========  ================  ======  ==========================================

A symbol that goes dry in the cycle of a write that clears ``STATUS.filler``
leaves the bit set. The top's ``STATUS`` register is the same as in the base
revision, because the status levels that the partitions pass to the top are
unchanged, so the filler flag is read in the partition registers only.

Strobes during a stalled symbol
-------------------------------

In both revisions a strobe that arrives while a partition is still building
sets ``STATUS.overrun``, at most one such strobe is remembered, and the next
symbol starts as soon as the current one has finished. In the base revision,
and in this one with a ``DRY_WAIT`` of 0, a symbol that waits for codeword
data finishes only when the data has arrived. In this revision the waiting
context goes dry after ``DRY_WAIT`` cycles and closes its symbol with filler,
the remaining contexts of the strobe follow, and then the remembered strobe
starts. A context whose queue is still dry in that symbol goes dry again
after a wait of its own. No symbol is dropped, and the symbols of a port keep
their order.
