============
Top sign-off
============

The routed top was taken through the sign-off's timing and electrical
checks three times, and a whole run was started on ``route-top`` and stopped.
Both layouts were made with a copy of the partition's abstract (see the
record ``route-top``), so neither run signs off the design.

Timing and electrical
=====================

Commands::

    signoff run signoff/osb_top.toml --only slack,electrical --out build/signoff-top-slack
    signoff run signoff/osb_top.toml --only slack,electrical --out build/signoff-top-slack2
    signoff run signoff/osb_top.toml --only slack,electrical --out build/signoff-top-slack3

The first, on ``route-top``, passed both checks in both modes and at all
three corners (2 minutes). The second, on ``route-top-frozen``, failed
setup at SS, timed with the partition's official slow view, which was still
that of the 140.4 um layout::

    setup/func/SS         fail -0.027816 ns, scan_in[35] to u_port2/scan_in[11];
                          2 of 8409 endpoints miss, by 0.0322 ns in all
    hold/func/SS          pass 0.01349 ns, cw_chan[2] to u_cw_ingress.pin_chan[2]$_DFF_P_/D
    setup/func/TT         pass 0.13728 ns, plc_valid to u_plc.msg_words[0]$_DFF_P_/D
    hold/func/FF          pass 0.009965 ns, cw_chan[2] to u_cw_ingress.pin_chan[2]$_DFF_P_/D
    output_hold/func/FF   pass 0.054415 ns, u_port3/scan_out[10] to scan_out[46]
    slew/func/SS          pass 0 pins over; worst load_slew8362/A 0.1884 ns (at most 0.32)
    capacitance/func/SS   pass 0 pins over; worst _21741_/Y 6.352 fF (at most 23.04)

The third, on ``route-top-straps``, left slack open with the same two
endpoints, now 34.4 ps short and 48.9 ps in all, and passed electrical::

    setup/func/SS  fail -0.034387 ns, scan_in[35] to u_port2/scan_in[11];
                   2 of 8409 endpoints miss, by 0.04893 ns in all
    hold/func/SS   pass 0.029671 ns, s_axi_rready to u_regs_axi.s_axi_rvalid$_DFFE_PP_/D
    hold/func/FF   pass 0.009797 ns, s_axi_rready to u_regs_axi.s_axi_rvalid$_DFFE_PP_/D
    setup/func/FF  pass 0.19701 ns, plc_valid to u_plc.msg_words[1]$_DFF_P_/D

In ``route-top`` the thinnest hold was 0.7 ps at FF (``scan_in[46]`` to
``u_port3/scan_in[10]``) and the worst setup +37.3 ps at SS.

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

The name clash came from the tree hooks, which gave the spine and trunk
buffers their nets' names. They now give them a ``_buffer`` suffix, and the
netlist of ``route-top-frozen`` passes the scan shift without a warning. The
SPEF fault was read against the new abstract, which no longer fitted that
layout. No whole run has been made on the later runs, and the items
under ``osb_top`` in ``signoff/pending`` stand for every check that is known
to fail or has not run.
