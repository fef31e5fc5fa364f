========================================================
RTL mends at the ports: one layout of all configurations
========================================================

Four faults of the RTL were found at the pins of ``osb_top`` in both
revisions: a class-map write to the context being built held the whole
register interface until the symbol ended (design review D7), the pointer
loading was read live during a symbol (D8), a strobe in the cycle in which a
remembered strobe started left ``STATUS.overrun`` clear (D9), and an
AXI4-Lite transfer held behind another across a short core reset was served
after it (D10). Three lie in ``osb_port`` and one in the top, so every
configuration was synthesized and laid out again: ``base`` from synthesis,
``filler`` as the ECO on the new ``base``, and the 1.2 GHz grade from
synthesis. This record gives the runs that decided the mends and the
layout, and the clean sign-off run of all six levels.

Tests before and after
======================

Each fault has a bench run of its own, written from the interface
specification. On the RTL before the mends (``848688b`` with the runs
added) each fails in ``base`` and in ``filler``:

=====================  =================================================================
run                    failure on the RTL before the mends
=====================  =================================================================
``map_write``          the map write to a context waiting for words answered after
                       3,976 cycles, and only after the bench let the upstream go at
                       its bound of 2,000; a context made active before its channel
                       was started: map write not answered at all
``pointer_loading``    434 of 4,096 cells differ from the model; the pointer list
                       closes at 1,262.5 with entry 117 failing its parity, where
                       the model closes it at 2,536.0 with 129 entries
``overrun_edge``       a strobe remembered at the edge left ``STATUS.overrun`` clear,
                       and ``STATUS.building`` read 0 in that cycle
``held_transfers``     the transfer held behind the other was answered OKAY after the
                       reset, and the held write changed ``STAGE[1]``
=====================  =================================================================

On the mended RTL all 14 bench runs of ``base`` and all 15 of ``filler``
pass in the simulator (``make bench``, ``make filler-bench``).

The map copy, and why the copy goes through STAGE
=================================================

The wait that D7 describes protected the count pass: ``D`` is counted from
the map when the symbol starts, and the scanner and the downward classifier
read the map again later, so a word that changes in between breaks the rank
bounds. The mend keeps the builder's map still and serves the registers
from a copy in the zone memory's upper half, which the zones leave unused
(specification, Count pass).

A first version carried the words through the access path's own 128-bit
answer register, with its own inputs into both memories' write ports. The
partition's synthesis read 12,309.1 area units against 12,265.0 before the
mends (+44.9, the memories included in both), and the revision ``filler``
had about 15 um² left under the floorplan's 54% when it was sized, so that
version was not kept. The version kept carries every word through
``STAGE``, which feeds both write ports already, saves ``STAGE`` beside the
copy and restores it, and makes register accesses wait meanwhile. The read
answer goes from the memories straight into ``STAGE``, so the answer
register is gone.

==========================================  ===========  ================  ===========
figure (``base`` partition synthesis)       before       first version     kept
==========================================  ===========  ================  ===========
cells                                       22,555       22,799            22,625
registers                                   5,513        5,532             5,405
area, memories included                     12,265.0     12,309.1          12,259.2
==========================================  ===========  ================  ===========

``make floorplan-check-filler`` on the revision placed in the frozen outline
read 53.8% of the free area before (4,046 um², 28,184 cells) and 53.7%
after (4,038 um², 28,752 cells), spares included in both.

A unit probe of the class reader, written for this mend and not kept,
measured the first class-map write of a build answered in 277 cycles,
later writes in 4, and the write-back in 257 cycles, with ``STAGE``
unchanged across the copy. The interface specification bounds both at 400
cycles (Where requests meet).

The grade's closure
===================

``base`` and ``filler`` closed on their flow as it was. The grade's
partition and top did not, each by a few ps at a pin register, whose setup
budget and hold both bind. Sign-off slack of the ``--only slack,electrical``
runs (``make g1200-signoff-port-slack``, ``-top-slack``):

========================================  ================================  ============================
grade, try                                setup (SS)                        hold (worst corner)
========================================  ================================  ============================
partition, flow as released               -1.4 ps, ``tx_ready`` to          +6.6 ps (FF)
                                          ``tx_data[20]``, 7 endpoints
partition, repair keeps 10 ps of setup    +8.6 ps                           -0.5 ps (FF), ``sym_strobe``
                                                                            to ``strobe_in``
partition, repair keeps 5 ps              -1.25 ps, ``fetch_rsp_data[54]``  +5.3 ps (FF)
                                          to its pin register
partition, 5 ps and swaps after routing   +5.1 ps                           +5.3 ps
top, flow as released                     +9.5 ps                           -2.9 ps (SS), ``cw_chan[2]``
                                                                            to its pin register
top, constraints read again, swaps        +5.9 ps                           +8.0 ps
partition, constraints read again, swaps  +6.1 ps                           +8.3 ps
========================================  ================================  ============================

In the partition, detailed routing takes back what the repair kept on the
input paths into their pin registers (the flow read -0.35 ps after routing
where its repair had stopped at +5). In the top, the flow's constraints
keep the port budgets' reference from the tree as built, and the routed
tree moves the registers' mean: read again on the routed tree, the flow's
own timing shows the sign-off's miss (-2.8 ps against -2.9 ps).

The hook after detailed routing (``flow/scripts/route_swap.tcl``, set in
the grade's two flow configurations) extracts the routed wires, reads the
constraints again, and moves cells on paths short of the hold margin to the
next slower threshold voltage, then cells on paths short of the setup
margin to the next faster one. The footprint stays, so no wire changes, and
a swap stays only where the other check keeps its margin at the endpoint
and in the whole block. The partition took 17 swaps and the top 6, all
buffers and one inverter, for example::

    swap input119 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L: setup -0.35 to 7.09, hold 19.88 to 17.98
    swap input5 BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L: hold 4.42 to 7.82, setup 148.21 to 143.16

The sign-off run
================

``make signoff`` ran on the build of the runs above, not on a clean checkout, from
bdb07d8, and ended after 85 minutes with one failed step,
``flat-timing-filler-check``. The bench case of 962fac9 and the grade's
constraint comment of 146ea88 were committed during the run; the steps that
started after them took them (the bench from ``signoff-top-filler`` on, the
comment with the grade's synthesis, after which the grade's partition read
the same slack as before it). The function checks of ``osb_port``, ``osb_top`` and
``osb_port_filler``, which had run on the earlier bench, were run again at
962fac9 (``signoff run ... --only lock,design,bench,coverage,mutants`` with
output folders of their own) and passed. ``runs/signoff.csv`` is the file
that the recorded runs wrote.

::

    SIGNOFF PASS osb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_filler: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_filler: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =======  ================================================
steps                               minutes  result
==================================  =======  ================================================
``base``, sign-off and checks       26.6     all pass
``filler``, ECO, sign-off, checks   30.2     all pass but ``flat-timing-filler-check``
the grade's steps                   28.4     all pass
==================================  =======  ================================================

=====================================  ============  ============  ============  ============  ============  ============
figure                                 ``osb_port``  ``osb_top``   port filler   top filler    port grade    top grade
=====================================  ============  ============  ============  ============  ============  ============
setup slack, SS                        +23.7 ps      +30.1 ps      +20.6 ps      +30.2 ps      +6.1 ps       +5.9 ps
hold slack, SS                         +21.1 ps      +12.8 ps      +16.2 ps      +12.9 ps      +17.4 ps      +12.5 ps
hold slack, FF                         +6.7 ps       +4.9 ps       +2.8 ps       +4.8 ps       +8.3 ps       +8.0 ps
port skew, worst corner                10.8 ps       23.9 ps       11.4 ps       23.9 ps       10.8 ps       15.9 ps
synthesized cells (sign-off count)     22,618        13,717        22,883        13,694        22,912        13,817
placed cells, fill excluded            25,776        21,423        26,474        21,420        26,501        20,819
SLVT, routed                           2.8%          6.8%          2.9%          6.8%          10.0%         11.9%
power, workload at TT                  66.4 mW       306.5 mW      66.5 mW       307.1 mW      71.0 mW       327.7 mW
static IR drop, worst rail             0.94%         0.84%         0.94%         0.84%         0.84%         0.90%
lines and branches covered             100%, 98.1%   100%, 98.7%   100%, 98.3%   100%, 98.7%   100%, 98.3%   100%, 98.7%
mutants caught, control logic          29/30, 20/20  30/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20  29/30, 20/20
symbol period, six channels            18,917        18,917        18,917        18,917        18,917        18,917
=====================================  ============  ============  ============  ============  ============  ============

Coverage and mutants of ``osb_port``, ``osb_top`` and ``osb_port_filler``
are those of the runs at 962fac9; on the earlier bench the same runs had
read 99.7% of lines and 96.8% of branches for ``osb_port``. The SLVT shares
count the standard cells of each routed DEF, fill and taps excluded. The
ten branches that no run reaches are waits of the map copy for the zone
memory while the build loads its zones, and waits of the write-back for a
build that the hold keeps from starting.

The project's checks
--------------------

=================================  ==================================================================
check                              result
=================================  ==================================================================
scan shift                         all 56 chains of each configuration, no mismatch
reset check                        every control output known after both resets
flat timing, ``base``              setup +17.9 ps (SS), hold +14.1 ps (SS) and +6.3 ps (FF)
flat timing, ``filler``            setup -0.9 ps (SS) at the top's ``scan_out[45]``, +7.6 ps inside
                                   the partitions; hold +14.1 ps (SS) and +6.3 ps (FF); fails
flat timing, grade                 setup +14.2 ps (SS), hold +13.4 ps (SS) and +7.9 ps (FF)
floorplan and scan                 partition 52.8% (``base``) and 53.4% (grade) of the free area at
                                   placement; chains of at most 451 and 457 flops in the partition,
                                   516 at the top
layout comparisons                 frozen items unchanged; the grade's VDD straps on M5 listed apart
equivalence                        routed tops and ``filler``'s routed levels equal to their RTL; the
                                   grade's ``osb_plc`` equal to ``filler``'s, the wrong copy rejected
=================================  ==================================================================

``filler``'s flat miss lies on the function mode's output path from the
chain end of ``u_port3`` (``u_builder.u_bit_extractor.buffer[20]``) through
seven buffers of the top to ``scan_out[45]``. The top's sign-off reads that
path at +47.9 ps through the partition's view. The two required times
differ by 80 ps: the flat session counts the output budget from a capture
arrival of 450.0 ps at its reference register (``u_cw_ingress.pin_chan[2]``,
whose late arrival it gives as 531.9 ps) and removes 16.6 ps of pessimism,
while the sign-off counts it from 546.5 ps at ``u_regs_core.cfg_addr[4]``.
The launch side differs by 31 ps the other way. In the sign-off's report
the capture clock path of that check has the same delays as the launch
path where the two share buffers (``clk_column_buffer`` 47.7 ps,
``clk_spine_buffer`` 38.8 ps), so no early derate shows on it, while the
flat session times its capture clock early. Why the flat session's capture
arrival lies so far below the reference register's late arrival was not
looked into further, and the item stands in ``signoff/pending``. In
``base`` flat timing passes with +17.9 ps, and the path is not among its
worst.

The thinnest port path of each partition was ranked with a one-off script,
not kept, that timed every port on the sign-off's SS parasitics and its
effective constraints. Its slacks are not the sign-off's, so only their
order and differences are used: ``tx_ready`` into the stream registers is
about 7 ps below any other port path in ``base`` and ``filler``, and in the
grade the ``fetch_rsp_data`` inputs into their pin registers are about
1.4 ps below it.

After the run
=============

``make pictures`` and ``make g1200-pictures-grade`` drew the routed levels
again. ``make -j2 handoff`` wrote the hand-off views of both revisions and
of the grade in 18 minutes: all 96 files of the three view sets passed its
check, and its 36 comparisons of port slacks with the project's constraints
passed, the worst within 0.0001 ps (``base``), 0.0010 ps (``filler``) and
0.0003 ps (grade). The symbol period at the largest data load
(``make workload-peak``, 4,056 data subcarriers a symbol, codewords of
14,000 to 16,383 bits) was 19,906 to 20,295 cycles over the four ports and
symbols 1 to 3, in the simulator at its default seed.

Not run: ``make release``, and a second DRC draw of the new layouts.
