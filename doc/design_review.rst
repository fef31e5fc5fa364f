==========================
ijssel-osb design review
==========================

Before design work, the specification was reviewed by working concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Only faults that could be shown with a failing case
were kept. The tables below hold the result, with the fix now in the
specification and the test or run that covers each fault. A cover marked
planned does not exist yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 22 18

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR1
     - Credits returned on read lose the prefetched words at every context
       switch.
     - Context 0 stops with 20 bits of word n used, word n+1 in the window
       and words n+2 to n+4 in flight. All five were read and credited, the
       upstream refills their slots, and the next symbol starts at word n+5.
       About 300 bits are lost and every later codeword of the channel is
       misframed.
     - serious
     - A word is credited only when the partition releases it. Requests carry
       the context and word offset, answers in flight are discarded at a
       switch, and the next symbol fetches again from the first word not
       consumed.
     - Bench run ``flow``: four symbols of context switches at full load with
       words in flight, all cells compared with the model. Every run checks at
       its end that the credits returned equal 32 plus the words released.
       The fetch protocol model checks the discard and refetch rules.
   * - DR2
     - Two banks cannot serve a pair that spans a codeword end.
     - A codeword of 16,200 bits is 253 words and 8 bits. At 12 bits per
       subcarrier, a pair that starts at bit 16,188 needs 4 bits of word 252,
       8 bits of word 253 and 12 bits of the next codeword's first data word,
       which follows its descriptor. An end test on the low bits alone also
       reads 40 remaining bits as 8.
     - serious
     - A three-word window, descriptors decoded on arrival, a flag for a
       remainder under 32 bits, and at least seven words fetched ahead.
     - Bench run ``content``, which fails unless codeword ends with a profile
       change fall at every bit phase of a pair at loadings 12, 11, 8 and 2.
       Slow-corner timing of the advance loop at placement and global route
       in the runs ``place-pipelined`` and ``place-channels``.
   * - DR3
     - The ``filler`` revision would put PRBS in place of data under ordinary
       load.
     - Four ports building at once want 1.5 words per clock from a stream that
       carries one. The four active regions hold 128 words and one empties
       within about 256 clocks while the upstream still holds data. Taking
       empty for dry turns about a quarter of the payload into PRBS and
       improves the throughput figure.
     - serious
     - A queue is dry only when the needed word has been missing for a wait
       set by a register, longer than the credit loop and the stream's
       service gap. The ``base`` revision stalls.
     - Bench run ``workload`` on the ``filler`` revision places no filler
       cell, and a directed case in which the upstream stops mid-symbol fills
       PRBS after the wait and closes with the filler entry: the bench of
       the ``filler`` revision (``make filler``), whose every run but the
       directed ``filler`` run must end with no filler symbol.
   * - DR4
     - Nothing classified the pointer region.
     - Excluded subcarriers 3,968 to 4,095 of a 192 MHz channel would take the
       first pointer cells. Cells above the meeting point were never written,
       so the drain sent stale cells of an earlier context.
     - serious
     - A downward classifier with the same pilot pattern shares the class-map
       macros, every one of the 4,096 cells is written once per symbol, and
       the meeting is decided from the cells owed to started codewords and the
       closing entry.
     - Every bench run compares all 4,096 cells of every symbol with the
       model. Bench run ``content`` with excluded bands at both ends and
       scattered pilots in the pointer region, over consecutive symbols of
       different content: bench run ``content``.
   * - DR5
     - The word where data and pointers meet is written twice, and the SRAMs
       have no bit mask.
     - Data ends at subcarrier 3,899 and pointers start at 3,900, in the same
       word of eight cells. The second whole-word write destroys four cells of
       the first. This happens in seven symbols of eight.
     - serious
     - The two partial words are merged and written once.
     - Bench run ``content`` with the meeting point at each of the eight
       positions of a word: bench run ``content``, which fails unless all
       eight positions occur.
   * - DR6
     - A core reset alone deadlocks the credit loop.
     - A region is full and the upstream holds no credit. ``rst_n`` clears
       the queue, no word is read, no credit returns, and the port stalls at
       that context for good.
     - serious
     - The block returns each channel's 32 initial credits after a core reset
       (held until ``CREDIT_START``, see case C), the upstream's counts clear
       with the same reset, and words offered during reset are ignored and
       never credited.
     - Bench run ``core_reset`` in mid-traffic with full and with empty
       regions, traffic to completion, and a transfer in the first cycle after
       the reset ends: bench run ``core_reset``.
   * - DR7
     - Choosing ``CHANNELS`` by cell count can cut a channel or add idle
       contexts.
     - With 26,400 cells at 6 and 23,900 at 5, the rule picks 5, and a port
       can no longer carry six channels.
     - serious
     - Fixed in part. Five is excluded because a port carries six channels.
       Six to eight stay in range, and a seventh or eighth context carries a
       channel and is tested as one. If the count is still off the estimate,
       the planned size is corrected.
     - Cell counts of the first synthesis at each ``CHANNELS`` value,
       recorded in the run ``synth-first-count`` (``CHANNELS`` is 8). Bench
       run ``contexts``, in which every context of every port carries a
       channel.
   * - DR8
     - The partition size was fixed by the geometry, so 54% could not be
       reached.
     - Three partitions of 125 um in a 1.4:1 outline gave about 125 x 133 um
       with 7,500 um² free. 54% at 26,000 cells then needs 0.156 um² per cell,
       while the kit's cells average about 0.11 um² with scan.
     - moderate
     - The partition is sized from the cell area of the first synthesis, its
       width from the narrowest pin channels that route and its height for
       54%, with room for SRAM hold buffers. Channel widths of at most 12 um
       hold the aspect. A shortfall at the smallest size the macros allow is
       reported, not padded.
     - Floorplan check in CI, reporting the utilization of each level.
       Sizing from the placed area in the run ``place-size``. Sizing at RTL
       freeze with the ``filler`` netlist (planned).
   * - DR9
     - The utilization of the floorplan is not the figure that sign-off
       reports.
     - 50% of the free area reads about 77% in the sign-off command's
       ``utilisation_pct``, which counts the macros.
     - moderate
     - The floorplan check reports both figures and holds the free-area figure
       to 54%.
     - Floorplan check in CI and the table of results in the README.
   * - DR10
     - The throughput limit was looser than the shortest symbol.
     - 6 x 4,096 / 1.04 gives 23,630 cycles, but the shortest 4K symbol
       (4,288 samples at 204.8 MHz) lasts 23,554.7 cycles. A result of 23,600
       would fall behind every symbol.
     - minor
     - The limit is 23,554 cycles.
     - Bench run ``workload``, its ``symbol_cycles`` figure against the top's
       limit.
   * - DR11
     - A PLC bus served in a fixed order lets a stalled port hold the others.
     - A port stalled on an empty codeword queue holds the bus, and the other
       ports wait at their PLC bands.
     - serious
     - Partitions request the PLC block of a context ahead of the band, and
       the encoder answers the requests in turn.
     - Bench run ``plc`` with one port stalled while the others pass their
       PLC bands.
   * - DR12
     - The ``filler`` flops must fit the ``base`` scan chains.
     - Chains of 600 flops in ``base`` leave no room for the ``filler`` flops
       without a new scan port.
     - moderate
     - The ``base`` chains hold at most 540 flops.
     - Chain check in CI and the scan shift simulation of the partition
       (``make scan-shift-port``). Both revisions and the top (planned).
   * - DR13
     - A 128-bit configuration bus crowds the channel between the rows.
     - The channel carries 300 to 360 signals in 12 um, and a 128-bit bus
       adds 96 data wires to a 32-bit one.
     - moderate
     - A 32-bit bus with a staging register in each partition, and the channel
       kept at 12 um.
     - Global-route overflow and congestion of the top in that channel,
       recorded in the runs ``place-top`` and ``place-pipelined`` (one track
       over at global route). Detailed routing (planned).
   * - DR14
     - The cell estimate leaves out the hold buffers of the SRAM inputs.
     - About 900 SRAM inputs per partition will take hold buffers.
     - moderate
     - The partition area allows for them.
     - Placed cell count after hold repair, recorded with the runs (planned,
       with the clock tree).
   * - DR15
     - Two outcomes were unstated.
     - An AXI reset during an outstanding configuration read, and a strobe
       during a stalled ``base`` symbol, had no defined result.
     - serious
     - The interface specification states both, in sections Resets and
       Partition registers.
     - Bench runs ``axi_reset`` and ``overrun``.
   * - DR16
     - The keep-out may miss the block's hot spot.
     - The keep-out stands in the top region, whose power density (about
       0.4 W/mm²) is far below a partition's (about 2 W/mm²), so the monitor
       may not see the hottest point.
     - minor
     - No change, because the position is the chip's requirement. The
       integration notes give the power density around the keep-out.
     - Floorplan check of the keep-out in CI. Power run with the activity of
       the workload run (planned).

Second review
=============

A second review worked five further cases through the revised
specification. All five held, and their fixes are part of the specification
(section Design decisions).

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 22 18

   * - case
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - A
     - A codeword that starts near the meeting point has no room for its own
       pointer.
     - A codeword in progress may fill cells up to rank ``D-(k+1)*C-1``. If
       it ends there and the next codeword starts in that cell, ``k`` grows
       by one and the bound falls ``C`` ranks below a cell that already holds
       its data, so its entry has nowhere to go.
     - serious
     - A codeword may start in a cell of rank ``r`` only if
       ``r < D-(k+2)*C``. Otherwise it waits for the next symbol, the cells up
       to the bound are pad, and the closing entry gives the first pad bit.
     - Bench run ``content``, which fails unless a symbol with pad occurs.
   * - B
     - A context tag cannot tell a stale fetch answer from a new one.
     - Requests for words 5, 6 and 7 of one context are in flight, and word 5
       is answered dry. The partition asks for word 5 again, and the answer
       for word 6, which carries the same tag, arrives first and is taken as
       word 5.
     - serious
     - The top answers every request in request order. At every restart the
       partition discards as many answers as it has requests outstanding, then
       requests again from the first word it needs.
     - Bench run ``flow`` with dry answers and refill. The fetch protocol
       model, which finds this case when answers are discarded by tag.
   * - C
     - Initial credits are lost when the encoders leave reset after the
       block.
     - The block returns 32 credits per channel in the cycles after a core
       reset. An upstream still in reset misses them, holds no credit and
       never sends.
     - serious
     - A channel's 32 initial credits are held until software sets its
       ``CREDIT_START`` bit, which is written once the upstream is out of
       reset with its counts cleared.
     - Bench runs ``core_reset`` (one port started 500 cycles late must get
       no credit before it) and ``registers``.
   * - D
     - The data limit ignored skipped subcarriers.
     - The limit was the downward front less the cells owed to pointers, a
       cell count taken from a subcarrier position. Excluded subcarriers and
       pilots between the two leave fewer data subcarriers than the pointers
       need, so entries and data overlap.
     - serious
     - A count pass gives ``D`` for each context and symbol, and both regions
       are bounded by data-subcarrier rank.
     - Bench run ``content``, which fails unless a skipped subcarrier lies
       just below the pointer region.
   * - E
     - One PLC queue lets a stalled port block the PLC messages of all
       others.
     - A message for a stalled port stands at the head of the shared queue.
       Messages behind it for other channels cannot be reached, their symbols
       carry fill blocks, and the queue fills and stops the PLC stream.
     - serious
     - The header names the channel, each channel has its own region, and
       ``PLC_FREE`` reads each region, so a stalled port holds only its own
       messages.
     - Bench runs ``plc`` and ``contexts``.

Release 1.1
===========

Release 1.1 adds spare cells to both levels and stand-alone hand-off
constraints. The cases below were worked through before the release was
built again.

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 22 18

   * - case
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The scripts that count or edit registers and gates would take the
       spares for logic.
     - A spare flop is a ``DFF`` cell with no scan input, and a spare gate
       drives nothing. The filler ECO's cone copy counted every ``DFF`` and
       ``SDF`` instance of the routed base as a register and swept every gate
       without load, and its edit reused the nearest flop's clock leaf and
       scan link. The floorplan check and the scan shift check failed a flop
       off the chains, the stitch took every ``SDF`` instance, and the
       netlist that equivalence reads kept everything but taps, fill and
       decaps.
     - serious
     - Spares are named ``spare_N_CELL_K``, and the cone copy, the ECO edit,
       the stitch, the floorplan check, the scan shift check and the netlist
       for equivalence leave that prefix out or list it apart. Both ECO steps
       stop if a spare changes.
     - The filler ECO reports every spare unchanged at both levels. The
       floorplan check rejects a spare that is free to move
       (``make floorplan-check-faults``).
   * - S2
     - Spares take area from the partition's 54% sizing.
     - The free area of the partition is 7,521 um², of which 54% is
       4,061 um². The ``filler`` netlist placed 4,035.5 um² at the freeze,
       which leaves about 25 um² for every spare of a partition.
     - moderate
     - The partition holds 16 clusters of 1.23 to 1.52 um² (212 cells,
       20.8 um²), and the top, whose own logic fills about 6% of its free
       area, 32.
     - Floorplan check of the ``filler`` netlist placed with its spares
       (53.8%, run ``spares-place``) and of ``base`` in CI.
   * - S3
     - The top's input capture registers are clocked at the mean, so the
       zero minimum budgets of its inputs cost hold buffers.
     - At FF the codeword capture registers stand about 15 ps after the
       register from which the budgets count, and 361 of the top's 817 hold
       buffers sit on the codeword ports.
     - minor
     - None. An own branch 20 ps ahead of the mean removed 169 of those
       buffers but added more on the queue inputs and the scan hops, and
       the top's total rose to 1,076.
     - Runs ``grt-top-inputs-early`` and ``grt-top-inputs-lifted``.
   * - S4
     - The hand-off constraints need the sign-off's installation.
     - Both constraint files sourced the sign-off's ``sdc.tcl`` for the
       mean clock arrival, which chip integration does not have.
     - moderate
     - The hand-off writes a constraint file for each mode and corner
       (``scripts/handoff_sdc.tcl``), with every port delay a number against
       the clock at the block's clock pin: the budget plus the late or early
       clock arrival at the register from which the project's constraints
       count it. No file is sourced and no pin inside the block is named.
     - ``make handoff-base`` and ``handoff-filler`` time every level, mode
       and corner with both files on the same views in a plain OpenSTA
       session and compare every port's setup and hold slack within
       0.1 ps. ``make handoff-check-fault`` rejects a file that sources
       ``sdc.tcl``, and ``make handoff-compare-fault`` a budget made 5 ps
       longer (integration notes, Hand-off views).

Release 1.2: the 1.2 GHz grade
==============================

Release 1.2 closes the ``filler`` netlist at 1.2 GHz in the outline of
release 1.1 (specification, Speed grades). These cases were found in the
grade's plan before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 22 18

   * - case
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The locked pending row ``*`` covers the released configurations
       too.
     - A miss of ``osb_port`` or ``osb_top`` at 1.125 GHz, in ``base`` or
       ``filler``, could stand as an open item while the grade is open.
     - serious
     - No pending row names ``osb_port``, ``osb_top`` or their ``filler``
       configurations, and ``make release`` judges all six configurations
       with the release bars, which let nothing stay open.
     - ``signoff/pending`` and ``make release``.
   * - G2
     - OCV on the top's port paths falls on both whole latencies.
     - A budget counts from a reference register, and the sign-off removes
       no pessimism against it, so 5% falls on the reference's latency and
       on the capture register's: about 59 ps at the top's 593 ps after the
       grade's first tree. Counted on the unshared latency alone, the PLC
       capture path would look closed while the sign-off missed it.
     - serious
     - The specification derives the top's port cycle with OCV on both
       latencies. The PLC capture path is closed by the grade's RTL patch,
       which leaves ``plc_valid`` and ``plc_ready`` only a choice between
       two looked-up fills; neither a clock of its own for ``msg_words``
       nor sharing more of the tree could close it.
     - Records ``grade-first`` and ``grade-plc``; sign-off of
       ``osb_top_1200``.
   * - G3
     - The partition has about 15 um² of room for the grade.
     - 54% of the 7,521 um² free area is 4,061 um², and ``filler`` with its
       spares placed at 53.8%. Sizing up the cells of the grade's paths
       before placement would break the sizing.
     - moderate
     - Synthesis and placement of the grade keep the partition's flow, and
       most changes of the repairs after placement are threshold-voltage
       swaps, which keep each cell's footprint: 4,231 of the 5,552 cells
       resized after the partition's first tree (record ``grade-first``).
       The floorplan check holds the grade to 54% at global placement.
     - Floorplan check of ``osb_port_1200`` (53.7% at global placement,
       record ``grade-first``).
   * - G4
     - The grade's clock and repair fixes could reach the released
       configurations.
     - The top's trunk and repair settings are read by ``base``, and
       ``filler`` is an ECO on ``base``'s routed top; the trunk sits
       between two failures of ``base``.
     - moderate
     - The grade has its own designs, constraints, flow configurations and
       sign-off configurations (suffix ``_1200``) and its own RTL patch.
       Files that ``base`` and ``filler`` read changed only where their
       make variables expand as before; no flow script changed.
     - The clean run, with the figures of ``base`` and ``filler`` in
       ``runs/signoff.csv`` equal to those recorded at 5447318.
   * - G5
     - A new power grid would move the block's supply pins.
     - The top's M7 straps are the block's supply pins, so a new grid
       changes the chip's floorplan.
     - moderate
     - The grid stays as released, and no macro or partition moved. From
       release 1.2.1 the grade's partition draws its VDD straps on M5 from
       0.924 um (case D1); its supply pins on M6 and every VSS shape stay.
     - ``make compare-layouts-grade-port`` and ``-top``, which compare the
       grade's routed levels with ``filler`` of release 1.1, pins (the
       supply pins among them), grid, macros, die and rows frozen; the
       partition's comparison lists VDD's M5 straps and their via stacks
       apart, with their reason.

Release 1.2.1: the grade's static drop
======================================

Release 1.2's grade dropped 1.36% in its partition, against 1.5%, where
total power set about 0.9%. These cases were found in locating the worst
points of every configuration's partition (record ``drop-grade``).

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 22 18

   * - case
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - The north pins cut the VDD straps short of the top VDD rail.
     - The pins run on M5 in step with the 5.4 um strap pitch, so 15 of the
       16 VDD straps east of the profile-zone macro end below the rail and
       84 um of it has one via stack. In the grade of release 1.2 the port
       registers and buffers on the top row dropped 9.51 mV (1.36%).
     - moderate
     - The grade's VDD straps start at 0.924 um, where each clears the
       pins by 0.24 um; the grade reads 0.91%. ``base`` and ``filler``
       keep their grid as released, where that rail reads 4.96 mV, below
       their worst point.
     - Sign-off ``ir`` of ``osb_port_1200``; ``make drop-map-port``;
       ``make compare-layouts-grade-port``.
   * - D2
     - The inner pin channels' rails are fed from one side.
     - The rails stop at the macros' halo short of the strap pair over the
       next memory, so a 5.8 um section has one via stack. A large clock
       buffer at its far end set the partition's worst point in releases
       1.0 (1.03%, three buffers within 2.1 um) and 1.1 (0.82%, one).
     - moderate
     - None in this release: the figures stand within the limit, and the
       grid of ``base`` and ``filler`` stays as released. Open in the
       README.
     - ``make drop-map-port`` and ``drop-map-port-filler`` in
       ``make signoff``.
   * - D3
     - The memory clock buffers stand together at the clock trunk.
     - Seven BUFx6f and the trunk driver draw about 160 uW within 1 um. On
       the grade's new grid that spot is worst, at 0.91%.
     - minor
     - None taken: ten sites of padding on each buffer brought it to
       3.8 mV and the partition to 0.67%, but the top, rebuilt on the new
       views, missed setup by 7.9 ps on a path of its own.
     - Record ``drop-grade``.
   * - D4
     - The grade's ``osb_plc`` was tied to ``filler``'s only by the
       testbench runs.
     - A change of function in the patched ingress that the eleven runs do
       not reach would go unseen; the proof of the routed top is against
       the patched RTL.
     - moderate
     - One netlist of the grade's ``osb_plc`` is proved equal to both RTL
       versions, and a wrong copy must fail against ``filler``'s.
     - ``make equiv-plc-grade`` and ``equiv-plc-fault`` in
       ``make signoff`` and CI.

After release 1.2.1: flat timing and the build
==============================================

These cases were found in explaining the grade's flat setup against its
top's sign-off (record ``release-1.2.1``, Flat timing against the tops'
sign-off) and in rebuilding ``filler`` on a fresh checkout for its second
DRC draw. Neither changes a layout.

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 22 18

   * - case
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D5
     - Flat timing counted port budgets from a register inside a
       partition.
     - The flat session read the top's constraints before its parasitics,
       so ``sdc.tcl`` picked the register nearest the mean clock arrival
       on timing without wires and over the partitions' flops as well. In
       the grade it took a flop of ``u_port1`` 7.9 ps after the mean of
       the top's registers, and the flat setup from ``tx0_ready`` read
       +2.8 ps where the top's sign-off reads +15.5 ps; in ``base`` and
       ``filler`` the flat hold at the top's inputs read 4.9 and 4.5 ps
       more than it has.
     - moderate
     - The script reads the wires first and again after the constraints,
       and takes the mean over the top's own registers (integration notes,
       Port budgets). The rest of the difference, about 5 ps on the top's
       port paths, lies between the flow's and the sign-off's extraction.
     - ``make flat-timing-reference-fault``; ``make g1200-port-path-terms``;
       record ``release-1.2.1``.
   * - D6
     - A fresh checkout rebuilt the top from placement.
     - Constraint files and scripts stood as plain prerequisites of the
       partition's views and of reports, so the new dates of a checkout
       rewrote the views, and the top's placement, which follows their
       dates, ran again on a build whose inputs had not changed.
     - minor
     - Such files stand in by a stamp of their content, as the flow stages'
       inputs already did.
     - Record ``release-1.2.1``.

Faults at the ports of the RTL
==============================

These faults were found by driving ``osb_top`` at its pins in both
revisions. They lie in the RTL of every configuration, so all six levels
were laid out again (record ``rtl-mends``).

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 22 18

   * - case
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D7
     - A class-map or zone write to the context being built waited for its
       symbol to end, and the register interface with it.
     - The end of a symbol waits for codeword words, for the receiver and
       for ``CREDIT_START``. A map write to a context whose channel had
       not been started, followed by its ``CREDIT_START`` bit, deadlocked
       until a core reset.
     - serious
     - Zone writes no longer wait, since the build loads its zones once.
       The first class-map write of a build moves that context's map into
       the zone memory's upper half, which serves the registers until the
       build ends and is then copied back (specification, Count pass).
     - Bench run ``races``.
   * - D8
     - The pointer loading was read live during a symbol.
     - A ``CTX_CFG`` write during a context's symbol gave its pointer list
       cells of two loadings and moved the end of the data region.
     - serious
     - The loading is taken when the context's symbol starts.
     - Bench run ``races``.
   * - D9
     - A strobe in the cycle in which a remembered strobe started was kept
       without setting ``STATUS.overrun``.
     - The sequencer counted only its states as building, not the
       remembered strobe, and ``STATUS.building`` read 0 for that cycle.
     - moderate
     - A remembered strobe counts as building, and a strobe that meets
       building sets overrun (interface specification, Registers).
     - Bench run ``races``.
   * - D10
     - An AXI4-Lite transfer held behind another across a short core reset
       was served after it.
     - The read or write that waited in the slave while the core was in
       reset was issued once the core came back, answered OKAY, and a
       write landed on the cleared registers.
     - moderate
     - Each held address or data half remembers that the core went down,
       and its transfer is answered SLVERR.
     - Bench run ``races``.

Flat timing of the mended layouts
=================================

The flat check of ``filler`` failed on the mended layouts while the top's
sign-off passed the same path with 47.9 ps to spare (record
``flat-budgets``).

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 22 18

   * - case
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D11
     - Flat timing counted output budgets from the reference register's
       early arrival.
     - The flat session gave the timer each port delay with its reference
       pin, and the timer took that pin as an output's capture clock: setup
       at its early arrival, with the early derate and reconvergence
       credit, hold at its late one. At SS the reference's two arrivals
       differ by 81.9 ps, and the output from ``u_port3``'s chain end to
       ``scan_out[45]`` read -0.9 ps where the sign-off reads +47.9 ps.
     - moderate
     - The script sets each budget as a number against the clock, from the
       reference register's late arrival for ``-max`` and its early one
       for ``-min``, as the sign-off and the hand-off's constraints count
       them (integration notes, Port budgets).
     - ``make flat-timing-budget-fault``; record ``flat-budgets``.
