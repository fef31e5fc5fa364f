==================
Partition sign-off
==================

The routed partition of ``route-final`` was signed off whole with
``make signoff-port`` (``signoff run signoff/osb_port.toml --record``), on
the netlist of commit a500f2a, the DEF ``build/osb_port/final.def`` and the
GDS ``build/osb_port/final.gds``. The run took 19.5 minutes. Its figures
are in ``runs/signoff.csv`` and its report in
``build/signoff/osb_port/report.json``, which the top's sign-off reads.

Verdict
=======

::

    SIGNOFF FAIL osb_port (not signed off): 26 passed; failed: structure;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    FAIL  structure    5 of 6 items passed, 89 s
        fail unread_input: 3 unread inputs not listed under [[allow]]
        what = "unread_input": fetch_rsp_chan[0], fetch_rsp_chan[1],
        fetch_rsp_chan[2]

The one failing item comes from the RTL, not the layout. The partition
registers ``fetch_rsp_chan`` at its pins, and the builder ignores it
because the top answers fetches in request order, so synthesis removes the
registers and the three inputs reach no logic. The item is listed in
``signoff/pending``.

Figures
=======

==============================  =======================================
figure                          value
==============================  =======================================
setup slack, func               +20.8 ps SS, +100.0 ps TT, +136.2 ps FF
hold slack, func and shift      +21.9 ps SS, +14.7 ps TT, +8.6 ps FF
clock latency, SS               261 ps
skew at port registers, SS      38.3 ps (limit 44.4 ps)
clock slew at registers, TT     26.6 ps (limit 60 ps)
router violations               0
DRC deck markers judged         0
static IR drop                  1.17% VDD, 1.28% VSS (limit 1.5%)
power, workload at TT           66.6 mW, 55.1 mW of it in the memories
placed cells, fill excluded     26,300 (signoff's count, taps excluded)
cell area                       4,080 um²
signal wire length              209,538 um
==============================  =======================================

Not checked
===========

The DRC deck ran on 39 of the die's 195 windows, and 15,455 markers in 10
rules that the stock blocks also break were not judged. The memories are
black boxes in DRC and LVS, and their timing and power rest on the
typical-only view and the estimated macro power, so the slacks that touch
them, the power and the IR drop are estimates.
