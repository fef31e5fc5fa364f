================================================
Top on the partition's final views and abstract
================================================

The top was rebuilt from placement to GDS on the partition's views, abstract
and GDS of its passing layout (``route-skew``), with the abstract that the
Makefile now writes. Three runs are recorded; ``route-top-final`` is the
layout that the whole sign-off judged.

==========================  ============================================================
run                         what changed
==========================  ============================================================
``route-top-order``         official abstract with its pins cut open; scan ports in port
                            order over the whole north edge (to the tree only)
``route-top-centred``       scan ports in port order around the midpoint of the
                            partitions' scan pins (to the GDS)
``route-top-final``         as ``route-top-centred``, with the PLC queue's array registers
                            named as the sign-off's rtl check reads them (a3e22aa)
==========================  ============================================================

Commands, at a3e22aa for ``route-top-final``::

    make views-port THREADS=6
    make place-top cts-top grt-top route-top finish-top THREADS=8
    make flat-timing scan-shift-top equiv-top-final THREADS=2
    signoff run signoff/osb_top.toml --only slack,electrical,rtl,structure,equiv --out build/signoff-top-pre

The partition's views were rebuilt from synthesis first: its final DEF and
its three timing views came out bit for bit those of ``route-skew``; its GDS
differed only in the dates of its library and structure records, and the
partition's whole sign-off was run again on it (record ``signoff-port``).

Abstract
========

The abstract that ``write_abstract_lef -bloat_occupied_layers`` gives
closes M1 to M6 over the whole partition, its 267 signal pins included, and
the top's pin access found no access point on 584 pin instances (all the M5
pins of the four copies). ``scripts/abstract_pins.py`` now cuts the blockage
of each pin's own layer open from the edge to 0.1 um past the pin, with
0.1 um at each side, and fails if a pin is still covered. A pin-access
session on the placed top of ``route-top-straps``, read from its DEF, found
an access point on every pin with the cut abstract, and left 584 pins
without one with the uncut abstract; both routed layouts below have no
router violation. The abstract of the layout is now the one that
sign-off reads; the hand-cut copies of the earlier runs are gone.

Scan ports
==========

In port order over the whole north edge, ``scan_in[0]`` stood at the west
end, 390 um from its pin on ``u_port0``, and ``route-top-order`` missed
setup by 76.4 ps after the tree on that path (18 endpoints, all scan inputs
of the partitions). The port order runs the partitions' scan inputs from
``u_port0`` (north-east) to ``u_port3`` (south-east) and then their scan
outputs in the same order, so the scan ports cannot follow their pins; the
114 scan and test ports now stand in port order at a 0.6 um pitch from
216.8 to 295.2 um, around the midpoint of the westmost and eastmost
partitions' scan pins. The worst setup after the tree went to -11.0 ps
(``plc_valid`` into the PLC queue), and the floorplan check passes.

Register names
==============

The whole sign-off of ``route-top-centred`` failed ``rtl`` on 53 registers
and four pins of the PLC queue's memory: it had paired none of the 256
registers of ``u_plc``'s arrays ``words``, ``read_ptr`` and ``upper_half``.
It reads them as stores of whole words with the channel index reversed
(``words[p][(7-c)*4+b]`` for the netlist's ``words[p][c][b]``). Scratch
runs of the check on copies of the DEF with those names found the mapping:
with the channel index reversed in all three arrays ``rtl`` passed all
7 items; the other mappings tried (channel not reversed, port reversed,
bit reversed) paired or proved fewer. ``make synth`` now gives the top's
netlist these names (``TOP_RTL_ARRAYS``), and the top was laid out again
from synthesis. Listing ``u_plc.*`` under ``[[retimed]]`` instead was
tried and stopped: the random cycles never moved the PLC path.

Results
=======

=================================  ===============  ===============  ================
figure                             ``-order``       ``-centred``     ``-final``
=================================  ===============  ===============  ================
setup after placement, SS          +41.5 ps         +30.4 ps         +27.6 ps
setup after the tree (flow)        -76.4 ps         -11.0 ps         -2.6 ps
hold after the tree (flow)         +10.2 ps         +9.7 ps          +10.0 ps
setup at global route              --               +20.3 ps         +16.8 ps
edges over reserve, global route   --               18, free tracks  11, free tracks
tightest area at global route      --               103%             105%
router violations                  --               0                0
setup / hold, final report         --               +28.6 / +10.4    +31.8 / +9.5
sign-off setup, SS                 --               +21.2 ps         +39.9 ps
sign-off hold, FF                  --               +10.7 ps         +8.7 ps
=================================  ===============  ===============  ================

A dash marks a stage that the run did not reach. Sign-off figures come from
``--only slack,electrical`` for ``route-top-centred`` and from
``signoff-top-pre`` for ``route-top-final``; the whole runs are in the
record ``signoff-top``. The final netlist of ``route-top-final`` holds
22,062 cells, 2,075 of them hold buffers.

Sign-off slack of ``route-top-final`` (``signoff-top-pre``)::

    setup/func/SS   0.039896 ns, plc_valid to u_plc.msg_words[2]$_DFF_P_/D
    hold/func/SS    0.016232 ns, cw_valid to u_cw_ingress.pin_valid$_DFF_P_/D
    hold/func/FF    0.008685 ns, cw_valid to u_cw_ingress.pin_valid$_DFF_P_/D
    output_hold/FF  0.053094 ns, u_regs_axi.s_axi_rresp[0]$_DFFE_PP_/QN to s_axi_rresp[0]
    setup/shift/SS  0.359131 ns
    PASS  structure, equiv, electrical, slack, rtl

Clock tree
==========

``make cts-top`` on ``route-top-final``, with ``scripts/clock_report.tcl``
one corner a session (latest arrival from the clock pin, derates in; the
partition flops add the view's insertion at the pin's slew)::

                         SS                      FF
    clk registers        588.4 ps mean, 39.2 ps  294.9 ps mean, 35.7 ps skew
    queue clock pins     579.0 ps mean           294.4 ps mean
    partition pins       309.9 to 310.6 ps       159.3 to 174.2 ps
    partition flops      571.2 ps mean           315.2 ps mean
    axi_clk registers    585.3 ps mean, 0.9 ps   299.3 ps mean, 1.1 ps skew
    scan_en              3,722 sinks, 205 buffers in 14 levels, slowest edge 120.7 ps

The partition's own tree takes 260.6 to 261.4 ps at SS by the views of
``route-skew``. The sign-off's clock check of the routed top measures a
latency of 517.7 ps, 40.7 ps of skew among the top's registers and 22.3 ps
at its port registers at SS (whole run on ``route-top-centred``).

Flat timing
===========

``make flat-timing`` on ``route-top-final`` (both levels' final netlists and
parasitics, the partition's read once for each copy)::

    SS  setup_slack_ps 13.3   hold_slack_ps 13.2
        internal_setup_slack_ps 20.7 u_port0/u_builder.u_bit_extractor.words_left[8]$_DFFE_PP_/D
        max top 13.3 plc_ready
    FF  setup_slack_ps 185.0  hold_slack_ps 9.2
        internal_hold_slack_ps 9.2 u_port1/u_builder.u_context_store.g_context[7].state_bank[12]$_DFF_P_/SI

On ``route-top-centred`` flat timing missed on two port paths, by 13.5 ps
setup at SS (``tx3_ready`` to ``u_slice3.fill[1]``) and 10.3 ps hold at FF
(``tx0_valid``), where the sign-off passed them by 21.2 and 10.7 ps: the
port budgets count from the mean register arrival, which the flat run takes
over the partitions' 22,000 registers as well (573.8 ps against the
sign-off's 550.7 ps at SS). Paths that touch no data port had +20.7 ps and
+9.2 ps there, as in ``route-top-final``.

Scan shift and equivalence
==========================

``make scan-shift-top`` traced and shifted all 56 chains of
``route-top-final`` (48 through the partition copies, 8 of the top) with no
mismatch. ``make equiv-top-final`` proved the routed netlist equal to the
top's RTL, ``osb_port`` as a black box: equal at all 222 outputs and 1,035
box pins, with ``scan_en`` at 0 (the verdict line is in
``tools/excerpts/route-top-final.txt``).

Not checked
===========

- The memories' timing rests on their typical-only view, so every slack is
  an estimate.
- The top's power and IR drop: see the record ``signoff-top``.
