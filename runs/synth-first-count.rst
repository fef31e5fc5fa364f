=========================
First synthesis and count
=========================

The first synthesis of both levels was run as soon as the RTL compiled, to
set ``CHANNELS`` and to check the planned sizes of 24,000 cells for
``osb_port`` and 12,000 for ``osb_top``. The partition was synthesized alone
at ``CHANNELS`` of 6, 7 and 8, each from a copy of the package with only that
value changed. The top was synthesized at 6 with ``osb_port`` as a black box.
Nothing was tuned.

Command
=======

The runs used the project's synthesis script at the slow corner, with the
RVT, LVT and SLVT libraries and the memory views, on two threads::

    make synth
    make -f build/synth-chN/run.mk THREADS=2 run

The second form is ``make synth``'s own rule on the scratch copy of the
package in ``build/synth-chN/rtl``.

Results
=======

Cells count every instance, memories and black boxes included. Area is the
Liberty area, of which the seven memories of a partition take 8,943.6 um2 and
the five of the top 3,439.9 um2. Slack is the synthesis estimate of the
layout at 889 ps, from the synthesis log.

=========  ========  ======  =====  ==========  =========  ======  =========
level      channels  cells   flops  cell area   SLVT       slack   area
=========  ========  ======  =====  ==========  =========  ======  =========
osb_port   6         22,348  5,307  3,264.7     9.6%       +1 ps   12,208.3
osb_port   7         22,482  5,346  3,268.4     9.1%       +4 ps   12,212.1
osb_port   8         22,614  5,385  3,285.8     7.9%       0 ps    12,229.4
osb_top    6         11,534  3,268  1,691.6     1.9%       -2 ps   5,131.4
=========  ========  ======  =====  ==========  =========  ======  =========

At 6 channels the synthesis log gave 22,348 cells, 5,307 of them registers,
and the clock of 889 ps met with 1 ps to spare by its estimate of the
layout, on the path from ``u_builder.u_bit_extractor.skip_bits[0]`` to
``u_builder.u_bit_extractor.buffer[0]`` (the log's lines are in
``tools/excerpts/synth-first-count.txt``).

Each further context adds 39 flops and about 130 cells, because the class maps
and codeword regions are already sized for eight contexts and only the
context registers grow. All three sizes come within 7% of the planned 24,000
cells. The figure nearest to the plan is that of 8 contexts, 1,386 cells
short of it. Six contexts stayed as planned until the RTL was complete.

Count with the complete RTL
===========================

The count was repeated once the builder was complete and all bench runs
passed in the simulator (commit 4b65af7), with ``make synth`` at 6 contexts
and the same rule on scratch copies of the package at 7 and 8.

=========  ========  ======  =====  =========  ======
level      channels  cells   flops  area       slack
=========  ========  ======  =====  =========  ======
osb_port   6         22,153  5,387  12,205.5   +3 ps
osb_port   7         22,366  5,426  12,231.7   +3 ps
osb_port   8         22,494  5,465  12,259.0   +1 ps
=========  ========  ======  =====  =========  ======

Eight contexts come nearest to the planned 24,000 cells, so ``CHANNELS`` is
set to 8. The partition is still 1,506 cells (6%) under the plan at that
size, and the planned count is corrected to about 22,500 cells for the
``base`` netlist before scan, taps and repair. The design was neither padded
nor cut to reach the plan.

The top at 11,534 cells is 4% under its plan of 12,000. Its worst path in the
estimate runs from a black-box output of ``u_port0`` to ``tx0_data``, whose
timing is a guess until the partition has a Liberty view.

The SLVT share stays far below the limit of 28% of the cells of a level at
every size.

First placement
===============

The partition at 6 channels went through the flow to global placement with
the project's floorplan, pins, grid and scan scripts. Scan insertion swapped
all 5,307 flops and stitched twelve chains of at most 443 flops on ``clk``. The
estimated worst setup slack was 29.7 ps with ideal clocks, hold 19.0 ps, and
the final overflow 0.099. The flow reported 13,007 um2 of design area
(memories included) and 89% utilization by its own count. The synthesized and
the placed netlists were both proved equal to the RTL.

Not checked
===========

The counts rest on RTL that was still being written, and the bench did not
pass any run at the time. Timing after the clock tree, routing and the
memories' typical-only views are not part of these figures, and those that
rest on the memories' Liberty are estimates.
