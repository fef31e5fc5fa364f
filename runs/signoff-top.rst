============
Top sign-off
============

The top was signed off whole twice on layouts built with the partition's
own abstract and views (record ``route-top-final``). The last whole run, on
``route-top-final``, ends OPEN: every check passes except power and IR
drop, which stop on a power limit that the top's locked limits give for a
memory that the top does not hold, and stand in ``signoff/pending``.
Earlier layouts, built with a hand-cut copy of the abstract, were taken
through the timing and electrical checks only.

Whole runs
==========

Command (``make signoff-top``)::

    signoff run signoff/osb_top.toml --record --out build/signoff/osb_top

``route-top-centred`` (37.7 minutes)::

    FAIL  structure  unread_input: s_axi_araddr[0], s_axi_araddr[1],
                     s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  rtl        53 of 3496 registers' next states differ from the RTL:
                     u_plc.read_upper, u_plc.fill, u_plc.free_count[0] ...;
                     4 of 1035 macro inputs differ: u_plc.u_sram.u_macro/addr_in[0] ...
    ERROR power, ir  power.macro_mw: fakeram_256x128 must be a macro of the
                     layout, with a power above zero
    FAIL  levels     osb_port: no run of its own has judged this GDS
    PASS  the other 24 checks; setup +21.2 ps SS, hold +10.7 ps FF

The low address bits are ignored by the interface specification
(Registers) and are now listed under ``[[allow]]``. The ``rtl`` failure was
one of names: the check paired none of the PLC queue's array registers
(record ``route-top-final``, Register names), and the top was laid out
again with them renamed; ``make equiv-top-final`` proved the routed netlist
equal to the RTL before and after. ``levels`` failed because the partition's
report had been made before its GDS was written again and before the
bench's latest runs; the partition's whole run was repeated (record
``signoff-port``).

``route-top-final`` (35.4 minutes)::

    SIGNOFF OPEN osb_top (not signed off): 27 passed; open: power, ir;
    not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  power  error run: power.macro_mw: fakeram_256x128 must be a macro of
                 the layout, with a power above zero [open: ...]
    OPEN  ir     the same
    PASS  rtl 7 of 7, structure 7 of 7, equiv 6 of 6, slack 42 of 42,
          electrical 13 of 13, clocks 16 of 16, routing 6 of 6, drc 3 of 3,
          lvs 7 of 7, levels 1 of 1, gatesim 20 of 20, crossings 4 of 4
    figures: setup_slack_ns=0.039896 hold_slack_ns=0.008685
             synth_cells=13676 cell_area_um2=2997.1 wire_length_um=2.9011e+05

==============================  ===============================================
figure (``route-top-final``)    value
==============================  ===============================================
setup slack, func               +39.9 ps SS, +154.1 ps TT, +210.2 ps FF
hold slack, func and shift      +16.2 ps SS, +12.5 ps TT, +8.7 ps FF
setup slack, shift              +359.1 ps SS
clock latency, SS               492.2 ps
clock skew, top's registers     26.2 ps; at port registers 13.8 ps
clock slew                      26.7 ps
placed cells, utilisation       22,062 cells, 60.5% (with the partitions)
router violations, DRC          0; 0 judged deck markers (95,299 stock)
wire length                     290,112 um, 198,845 vias
cells of all levels             103,806
==============================  ===============================================

The power limit: the locked limits of ``osb_top`` give
``power.macro_mw.fakeram_256x128 = 5.0`` beside the entry for the 256x64
queues. The top holds the 24 256x128 memories only inside the four
partitions, whose power the sign-off takes from the partition's own run, and
the command stops on an entry for a memory that is not a macro of the
layout. The limit belongs to ``osb_port`` alone, so the top's power and IR
drop are unmeasured; the rows ``osb_top:power:run`` and ``osb_top:ir:run``
stand in ``signoff/pending`` with that reason.

Timing and electrical, earlier layouts
======================================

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

Stopped whole run
=================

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
layout. The layouts of that time were not signed off whole; their items stood in
``signoff/pending`` until the runs above.
