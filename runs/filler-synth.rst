=====================================
Filler revision: bench and synthesis
=====================================

The revision ``filler`` was built with ``make filler THREADS=2`` on the RTL
and testbench of commit 1f9296a, with the patches and the target as they are
committed. The target copies
``rtl/`` and ``tb/`` into ``build/filler``, applies ``eco/filler/rtl.patch``
and ``eco/filler/test.patch`` without fuzz, runs every bench run and the run
``filler`` in the simulator, and synthesizes ``osb_port`` from the copy with
the project's synthesis script at the slow corner. The base partition was
synthesized from the same commit with the same script for comparison.

Changes
=======

The dry wait is a 16-bit count in the bit extractor, beside the pair
advance. It runs while the pair at the head waits for codeword bits or a
descriptor, and starts again at every advance and every word taken into the
window. When it reaches ``DRY_WAIT``, the extractor's mode is set to pad
outside the advance decision, so the one-clock loop gains one input to the
mode register and nothing else. Pad cells then take PRBS bits in place of
zeros, the codeword in progress is kept as the carry of the context, and the
filler entry, one bit wider than the other entries, is queued behind the
starts. The PRBS is a 23-bit register with a 47-bit look-ahead and a shifter
by the pair's loading. The context state is now cleared by the core reset,
so that a context with no codeword yet fills at profile 0 in four-state
simulation too.

Results
=======

Area is the Liberty area, of which the seven memories take 8,943.6 um2.
Slack is the synthesis estimate of the layout at 889 ps.

============  ======  =====  =========  =====  ======  =========
revision      cells   flops  cell area  SLVT   slack   area
============  ======  =====  =========  =====  ======  =========
``base``      22,555  5,513  3,321.3    5.9%   +1 ps   12,265.0
``filler``    22,807  5,589  3,369.1    6.4%   0 ps    12,312.7
============  ======  =====  =========  =====  ======  =========

The revision adds 252 cells and 47.8 um2 of cells (1.4%), far fewer than the
2,000 cells that the plan allowed. The floorplan holds 286 um2 for it, about
six times what it takes, so the free-area utilization with this netlist is
expected near 51% rather than 54%. That figure is an estimate from the placed
``base`` area and has not been placed. The 76 added flops bring the
partition to 466 flops a chain over twelve chains, within the 540 of the
``base`` chains.

The latest paths of the estimate, in ps of slack:

============  ==========================================================  =====
revision      path                                                        slack
============  ==========================================================  =====
``base``      ``start_room[4]`` to ``remaining_small`` (pair advance)     1.2
``base``      ``fill[0]`` to ``fill[6]`` (pair advance)                   1.5
``filler``    ``ctx_index[1]`` to ``words_left[7]`` (context restore)     0.4
``filler``    ``profile[0]`` to ``fill[7]`` (pair advance)                4.0
``filler``    ``profile[1]`` to ``prbs[20]`` (PRBS step)                  6.9
============  ==========================================================  =====

The pair advance still closes at 889 ps by the estimate, with 4.0 ps of
slack on its worst path against 1.2 ps in the base. The latest path is now
the context restore at the start of a context, whose logic the revision does
not change. The estimate's own lines stand with the synthesis tool's log
excerpts.

Bench
=====

Every run passed on the patched copy in the simulator and in Verilator, each
built from the copy's root. The four runs that
stall on purpose (``core_reset``, ``flow``, ``plc``, ``overrun``) write a
``DRY_WAIT`` of 0 and check the stall of the base revision. All other runs
check at their end that no symbol closed with filler and that no partition
set ``STATUS.filler``.

=================  =================  ==========
run                simulator          Verilator
=================  =================  ==========
``workload``       pass               pass
``backpressure``   pass               pass
``core_reset``     pass               pass
``axi_reset``      pass               pass
``content``        pass               pass
``flow``           pass               pass
``plc``            pass               pass
``overrun``        pass               pass
``registers``      pass               pass
``contexts``       pass               pass
``filler``         pass               pass
=================  =================  ==========

The workload placed no filler cell and gave ``FIGURE symbol_cycles 18844``
in the simulator (18,905 for the base) and 18,917 in Verilator, the same as
the base there. The longest wait for a word in the
runs ``workload``, ``content``, ``contexts`` and ``backpressure`` over seven
seeds was 293 cycles, measured with a counter added to a scratch copy of the
extractor, which sets the reset value of ``DRY_WAIT`` at 1,024.

The run ``filler`` passed over seeds 1 to 16. It places filler in a context
never fed, at profile 0, in a channel cut in mid-codeword and in one cut at a
codeword end, both with a wait of 6,000 cycles and an overrun strobe during
it, and again from rank 0 in the next symbol of both. The cut codewords then
go on at rank 0 with no entry. A trickle with gaps of 512 to 724 cycles,
inside the reset wait, places no filler. The model compares every cell,
PRBS and pointer cells included, and each filler symbol must come at least
``DRY_WAIT`` cycles after its strobe and after the channel's last word.

Six altered copies of the extractor were run against the bench in the
simulator: a wait fixed at 16 cycles, a wrong seed, no carry of the codeword
in progress, no filler bit in the entry, a wrong PRBS step and a count that a
word does not restart. The run ``filler`` failed on all of them, and
``workload`` on the fixed wait. The last one passed until the trickled
channel was given short codewords, whose descriptors arrive a gap before
their data.

Not checked
===========

The revision has not been placed, scan-stitched, proved equal to its RTL or
signed off, and its timing is the synthesis estimate only. The utilization
above is an estimate. The mutants were run by hand and are not part of the
sign-off mutant set.
