==================
Partition sign-off
==================

The partition of ``route-skew``, routed in the frozen outline of 121.392 x
137.16 um from the ``base`` netlist (22,548 cells), was signed off whole with
``signoff run signoff/osb_port.toml --record -j 6``, the command of ``make
signoff-port`` on six cores. It read the DEF ``build/osb_port/final.def``
and the GDS ``build/osb_port/final.gds``, and took 26.5 minutes. Its
figures are in ``runs/signoff.csv`` and its report in
``build/signoff/osb_port/report.json``, which the top's sign-off reads.

Verdict
=======

::

    SIGNOFF PASS osb_port: 26 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults, record

The run was repeated on main at d6745e9 with ``make signoff-port`` (17.1
minutes). The partition had been rebuilt from synthesis there: its DEF and
views were bit for bit those above, but its GDS differed in the dates of
its library and structure records, and the bench had gained runs since, so
the earlier report no longer matched the files that the top's ``levels``
check compares. The repeat gave the same figures::

    SIGNOFF PASS osb_port: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.011582 hold_slack_ns=0.009215 power_mw=66.626
    ir: ir_drop_pct=1.031

Two earlier sign-offs of the partition failed one check each. That of
``route-final``, in the taller outline, failed ``structure`` on the unread
``fetch_rsp_chan`` inputs, which are now listed with their reason in
``signoff/osb_port.toml``. That of ``route-frozen``, the first layout in the
frozen outline, failed ``clocks`` with the port registers 68.9 ps from the
mean clock arrival at the slow corner (limit 44.4 ps). The cause and the fix
are in ``route-skew``.

Figures
=======

==============================  ===============================================
figure                          value
==============================  ===============================================
setup slack, func               +11.6 ps SS, +87.2 ps TT, +126.4 ps FF
hold slack, func and shift      +19.0 ps SS, +15.9 ps TT, +9.2 ps FF
clock latency, SS               246.9 ps
skew at port registers          5.8 ps SS, 6.9 ps TT, 9.6 ps FF (limit 44.4 ps)
skew over all registers, SS     17.5 ps
clock slew at registers, TT     27.7 ps (limit 60 ps)
router violations               0
DRC deck markers judged         0
static IR drop                  0.86% VDD, 1.03% VSS (limit 1.5%)
power, workload at TT           66.6 mW, 55.1 mW of it in the memories
placed cells, fill excluded     25,247 (signoff's count, taps excluded)
cell area                       4,016 um²
signal wire length              207,892 um
==============================  ===============================================

Not checked
===========

The DRC deck ran on 37 of the die's 182 windows, and 15,396 markers in 10
rules that the stock blocks also break were not judged. The memories are
black boxes in DRC and LVS, and their timing and power rest on the
typical-only view and the estimated macro power, so the slacks that touch
them, the power and the IR drop are estimates.
