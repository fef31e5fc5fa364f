=====================================================
Flat timing of the mended layouts, and a clean run
=====================================================

The ``make signoff`` run of record ``rtl-mends`` ended with one failed
step, ``flat-timing-filler-check``: flat setup of ``filler`` read -0.9 ps
at SS, where the top's sign-off passed the same path with 47.9 ps to
spare. That run also started from a build, not from a clean checkout. This
record gives the diagnosis, the mend of the flat script (2534496), its
figures before and after on the same databases, and the clean run.

Failing lines before
====================

``build/filler/flat/flat-slow.rpt`` of the ``rtl-mends`` build, with the
script as it stood at 9b048aa::

    setup_slack_ps -0.9
    hold_slack_ps 14.1
    reference_clk u_cw_ingress.pin_chan[2]$_DFF_P_/CLK late_ps 531.9 mean_ps 531.9 registers 3620
    max top          -0.9 scan_out[45]
    max u_port3       7.7 u_port3/u_builder.u_bit_extractor.prbs[2]$_DFFE_PP_/D

The path, from the chain end of ``u_port3``
(``u_builder.u_bit_extractor.buffer[20]``) through eight buffers of the
top to ``scan_out[45]`` (function mode, SS), capture side::

     888.9  888.9   clock clk (rise edge)
     450.0 1338.9   clock network delay (propagated)
     -27.0 1311.9   clock uncertainty
      16.6 1328.5   clock reconvergence pessimism
           1328.5 ^ u_cw_ingress.pin_chan[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -200.0 1128.5   output external delay
           1128.5   data required time
          -1129.4   data arrival time
              -0.9  slack (VIOLATED)

The top's sign-off of the same layout (``osb_top_filler``, func, SS) reads
the path through the partition's view at +47.9 ps: the capture arrival at
its reference register ``u_regs_core.cfg_addr[4]`` is 546.5 ps, the
required time 1,208.4 ps and the arrival 1,160.5 ps.

Diagnosis
=========

The flat script passes the top's constraints to the timer with each port
budget against a reference pin, the register of the top nearest the mean
late clock arrival. The expanded clock paths of the session
(``report_checks -format full_clock_expanded`` to ``scan_out[45]``, a
probe that is not kept) show how the flat session's timer takes that pin:

- For an output's setup it takes the reference register's early arrival,
  with the 5% early derate on each buffer of its branch, and gives
  reconvergence credit for the buffers that branch shares with the
  launching one (``clk`` to ``clk_spine_buffer``, 16.6 ps). The reference's
  early arrival is 450.0 ps, its late one 531.9 ps; the 81.9 ps between them
  are the derates of both sides and the slews that go with them.
- For an output's hold it takes the late arrival, less the same credit.
- For an input, launch counts from the late arrival for setup and from the
  early one for hold.

The sign-off counts a ``-max`` budget from the reference's late arrival and
a ``-min`` budget from its early one, for inputs and outputs alike, with no
credit (its paths above and ``clk_column_buffer`` at 47.7 ps on both sides
of the output path). The hand-off's constraints, which the project writes
as numbers and compares with the sign-off's port slacks to 0.001 ps
(integration notes, Hand-off views), take the same arrivals. The same
script and constraints in OpenSTA 3.1.0 (``sta``) also read the path from
the late arrival: +64.4 ps against a required time of 1,193.9 ps, at its own
reference register 532.0 ps late.

So every output's setup in the flat session stood 65.3 ps (81.9 less 16.6)
below the reading of the constraints that the sign-off applies, and every
output's hold stood higher by the same amount. The integration notes
(Port budgets) count each budget from the mean clock arrival, a single
time, not from an early-derated capture. The path passes by 47.9 ps at
sign-off; after the mend, the next output of ``clk`` in the flat session,
``cw_credit[27]``, reads +126.5 ps.

Mend (2534496)
==============

``scripts/flat_timing.tcl`` sets each port delay against a reference pin
as a number against the clock, the reference register's late arrival
for ``-max`` and its early one for ``-min``, as the hand-off's constraints
do. It stops on an option that it does not handle, and when no delay was
resolved. Its report gives both arrivals of each reference.
``make flat-timing-budget-fault`` widens the scan output budget from 200 to
400 ps and must see a scan output fail: ``base`` read -82.9 ps and the grade
-56.0 ps at a scan output. ``make flat-timing-reference-fault`` still
rejects constraints that ask for no mean arrival. Both run in
``make signoff``.

Before and after, on the same databases
========================================

The databases of the ``rtl-mends`` build, SS and FF, flat timing of all
three configurations:

=================  ============================  ============================
configuration      before (9b048aa)              after (2534496)
=================  ============================  ============================
``base``           setup +17.9 ps, hold +14.1    unchanged
                   (SS), +6.3 (FF)
``filler``         setup -0.9 ps at              setup +7.6 ps (SS), inside
                   ``scan_out[45]``; hold +14.1  the partitions; top +30.0 ps
                   (SS), +6.3 (FF)               at ``u_plc.msg_words[1]``;
                                                 hold unchanged
grade              setup +14.2 ps, hold +13.4    unchanged
                   (SS), +7.9 (FF)
=================  ============================  ============================

The path to ``scan_out[45]`` after the mend::

     888.9  888.9   clock clk (rise edge)
       0.0  888.9   clock network delay (propagated)
     -27.0  861.9   clock uncertainty
       0.0  861.9   clock reconvergence pessimism
     331.9 1193.8   output external delay
           1193.8   data required time
          -1129.4   data arrival time
              64.4  slack (MET)

The 331.9 ps are the budget of 200 ps less the reference's late arrival of
531.9 ps. The flat session now reads the path 16.5 ps better than the
sign-off: 14.6 ps of that lie between the two reference registers (531.9
against 546.5 ps), and the rest between the flow's extraction and the
sign-off's, and between the flat netlist and the partition's view.

Clean run
=========

``make signoff`` was run on a fresh clone of 2596355, which holds the mend,
with an empty build folder and an empty home folder. It ended with exit
status 0 after 86 minutes (5,170 s) on 15 cores, with none of its 48 steps
failed:

::

    SIGNOFF PASS osb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_filler: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_filler: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS osb_port_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osb_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =======
steps                               minutes
==================================  =======
``base``, sign-off and checks       31.8
``filler``, ECO, sign-off, checks   27.4
grade, sign-off and checks          27.0
==================================  =======

The project's scripts in it all passed: scan shift through the 56 chains
of each of the six levels, the four-state reset check, flat timing of the
three configurations, the two flat faults of ``base`` and of the grade, the
floorplan and scan check, the clock arrivals, the power density, the worst
drop points and the drop-map fault, equivalence of each routed top with its
RTL and of the revision's routed levels, the proof of the grade's
``osb_plc`` against ``filler``'s and its fault, and the layout comparisons
of ``filler`` with ``base`` and of the grade with ``filler``.

Flat timing in the run (``FLAT/flat-CORNER.rpt``)::

    base     slow  setup_slack_ps 17.9   hold_slack_ps 14.1
    base     fast  setup_slack_ps 205.6  hold_slack_ps 6.3
    filler   slow  setup_slack_ps 7.6    hold_slack_ps 14.1
    filler   fast  setup_slack_ps 205.6  hold_slack_ps 6.3
    grade    slow  setup_slack_ps 14.2   hold_slack_ps 13.4
    grade    fast  setup_slack_ps 168.3  hold_slack_ps 7.9

    scan output budget 200 ps too wide: rejected     (base -82.9 ps at scan_out[45],
                                                      grade -56.0 ps at scan_out[21])

The ``runs/signoff.csv`` that its recorded runs wrote equals the committed
file in every row, and the final DEF files of all six levels equal those
of the ``rtl-mends`` build byte for byte, so the
layouts, their pictures and the sign-off figures of record ``rtl-mends``
stand for this run. The function checks ran again on the clean checkout:
coverage 100% of lines at every level, and of branches 98.1% (``base``
partition), 98.7% (``base`` top), 98.2% (``filler`` partition), 98.7%
(``filler`` top), 98.2% (grade partition) and 98.7% (grade top); mutants
29 of 30 in every partition and in the tops of ``filler`` and the grade, 30
of 30 in ``base``'s top, and 20 of 20 in control logic everywhere.

``make -j2 handoff`` followed on the same build (18 minutes, exit status
0): 96 files of three revisions pass their check, and all 36 comparisons of
port slacks between the stand-alone constraints and the project's lie
within 0.0010 ps.

Not run: ``make release``, and a second DRC draw of these layouts.
