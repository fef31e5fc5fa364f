============
Top sign-off
============

The routed top of ``route-top`` (see that record) was taken through the
sign-off's timing and electrical checks, and a whole run was started and
stopped. The layout was made with a copy of the partition's abstract and
before the frozen outline, so neither run is a sign-off of the design as it
now stands.

Timing and electrical
=====================

Command::

    signoff run signoff/osb_top.toml --only slack,electrical --out build/signoff-top-slack

Both checks passed, in both modes and at all three corners (2 minutes).
The worst items of the functional mode::

    setup/func/SS         pass 0.037286 ns, plc_valid to u_plc.msg_words[2]$_DFF_P_/D
    hold/func/SS          pass 0.002214 ns, plc_data[2] to u_plc.msg_chan[2]$_DFF_P_/D
    output_setup/func/SS  pass 0.068195 ns, u_port1/scan_out[2] to scan_out[14]
    hold/func/FF          pass 0.00074 ns, scan_in[46] to u_port3/scan_in[10]
    output_hold/func/FF   pass 0.0538 ns, u_regs_axi.s_axi_bresp[0]$_DFFE_PP_/QN to s_axi_bresp[0]
    slew/func/SS          pass 0 pins over; worst load_slew9485/A 0.1842 ns (at most 0.32)
    capacitance/func/FF   pass 0 pins over; worst _21696_/Y 6.105 fF (at most 23.04)
    port_buffers          pass 0 ports meet logic with no buffer or pad between

The hold slacks of 0.7 and 2.2 ps are thin, and flat timing finds the SS
hold of ``plc_data[2]`` 10.8 ps short.

Whole run
=========

Command::

    signoff run signoff/osb_top.toml -j 4 --out build/signoff/osb_top

It was stopped after 80 s, when the partition's views were found being
rewritten for the outline of 121.392 x 137.16 um (the abstract already at
the new height, its Liberty and GDS not yet). By then::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    ERROR rtl          yosys exited with 1: final.v:60709: ERROR: Cannot add cell
                       `\axi_clk_column' because a signal with the same name was
                       already created
    ERROR structure, crossings, power, ir, equiv   the same
    ERROR parasitics, slack, clocks, electrical, sdc, constrained,
          exceptions   [ERROR STA-1670] parasitics/SS.spef line 386695, syntax error

The name clash comes from the tree hooks, which gave the spine and trunk
buffers their nets' names. They now give them a ``_buffer`` suffix. The SPEF
fault was read against the new abstract, which no longer fits the layout.
The checks for grid, routing, power, drop, DRC, LVS, levels and the rest did
not run, so the items under ``osb_top`` in ``signoff/pending`` stand for
what is known to fail.
