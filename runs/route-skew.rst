===========================================
Memory clocks on the trunk of the partition
===========================================

The partition was routed in the frozen outline of 121.392 x 137.16 um with
the back-end stages of ``route-final`` (run ``route-frozen``). Its whole
sign-off passed every check but ``clocks``, where the port registers stood
too far from the mean clock arrival at the slow and typical corners::

    FAIL  clocks       8 of 10 items passed
        fail port_skew/func/SS/clk: 0.068913 ns (at most 0.044444),
        plc_cell_chan_in[1]$_DFF_P_/CLK at 0.2345, mean 0.3034; 78 of 260 port registers over
        fail port_skew/func/TT/clk: 0.044495 ns (at most 0.044444),
        plc_cell_chan_in[1]$_DFF_P_/CLK at 0.1666, mean 0.2111; 1 of 260 port registers over

The limit is 5% of the 888.889 ps period, or 44.4 ps, at every corner.

Cause
=====

The tree builder balanced the registers' tree before the memories were
hung on it::

    [INFO CTS-0901]  Latency 259.1 - 269.5 ps, skew 10.4 ps, largest slew at a register 37.7 ps, wire 7415 um

Below the root and the trunk buffer ``clkbuf_1_0__f_clk``, the tree splits
into three branches. The hook after the tree then hung each memory two
levels above its nearest leaf, which put four memories on
``clknet_2_0_0_clk`` and three on ``clknet_2_1_0_clk``. Each memory's clock
pin is 25 fF, against 0.45 fF for a scan flop, and its wire runs down to
the macro row. With that load the two nets reached a slew of 194 ps and
144 ps at the slow corner, and every buffer below them switched late. The
third branch (``clknet_leaf_0_clk``, 1,850 registers in the north-east)
carries no memory and kept the builder's latency. At sign-off the registers
at the slow corner fell into two groups:

====================  =========  ===========================================
clock arrival, SS     registers  branch nets
====================  =========  ===========================================
230 to 245 ps         1,850      ``clknet_leaf_0_clk``
290 to 356 ps         3,663      ``clknet_2_0_0_clk``, ``clknet_2_1_0_clk``
====================  =========  ===========================================

The mean of 303.4 ps lies between them, so the port registers on the free
branch came out up to 69 ps early. They are the plc registers, the strobe
and reset registers, and some of the cfg and tx registers. The load is the
same at every corner, and only the slow corner, where slew costs most, went
far past the limit.

Fix
===

The hook after the tree now finds the trunk, the first net below the clock
port that feeds more than one cell (``clknet_1_0__f_clk``), and hangs each
memory there through a ``BUFx6f`` of its own, placed beside the trunk
buffer. The trunk then carries seven buffer inputs, and every register
branch sees the same load, so the balance that the builder made holds. Each
memory buffer drives its macro's pin and wire alone.

The memories' clock edge stays ahead of the registers' by about as much as
before, which keeps the 50 ps of hold on their inputs with few buffers, as
in ``route-memory-clocks``. In a timing session on sign-off's layout and
parasitics (late arrivals, derates included), the memories are clocked 100
to 117 ps before the registers' mean at the slow corner and 50 to 66 ps
before it at the fast corner, against 111 to 140 ps and 53 to 68 ps in
``route-frozen``.

The chain from the tree to the GDS was run again (``make finish-port
views-port THREADS=6``, 1.5 minutes to the GDS), and the partition passed
its whole sign-off (``runs/signoff-port.rst``).

Results
=======

Slacks and clock figures are sign-off's, apart from the slacks into the
memories, which come from the session above. Buffer counts and overflow are
the flow's own.

=======================================  ==================  ================
figure                                   ``route-frozen``    ``route-skew``
=======================================  ==================  ================
port-register skew, SS                   68.9 ps             5.8 ps
port-register skew, TT                   44.5 ps             6.9 ps
port-register skew, FF                   31.9 ps             9.6 ps
skew over all registers, SS              123.6 ps            17.5 ps
mean clock arrival, SS                   303.4 ps            246.9 ps
clock slew at registers, TT              28.6 ps             27.7 ps
setup slack, SS                          +23.8 ps            +11.6 ps
hold slack, FF                           +9.7 ps             +9.2 ps
setup slack into the memories, SS        +99.6 ps            +83.6 ps
hold slack into the memories, FF         +28.5 ps            +40.9 ps
hold buffers after the tree              1,626               588
hold buffers at global route             713                 242
repair buffers in the layout             3,349               1,828
global-route overflow after repair       2 tracks            13 tracks
router violations                        0                   0
cells, taps included, fill excluded      30,331              28,785
cell area (sign-off)                     4,134.8 um²         4,015.5 um²
=======================================  ==================  ================

The worst setup path is the input ``tx_ready`` into the stream registers
in both runs. Its registers now sit at the mean instead of about 60 ps
before it, so the path has more time, and the repair after the tree, which
stops once the flow's own slack is met, sized less (5,009 cells resized,
against 7,131). The hold buffers fell by two thirds, because the late
branches no longer captured far behind the early one.

The overflow that remains after repair is 13 tracks on 13 gcell edges, each
with free tracks, and the tightest area is 106% at the top of the western
inner pin channel, as before. Detailed routing ended with no violation.

Not checked
===========

The tree of the taller outline, whose sign-off read 38.3 ps, was not kept,
so why it passed there was not examined. The memories' timing rests on
their typical-only view, so every slack that involves them is an estimate.
