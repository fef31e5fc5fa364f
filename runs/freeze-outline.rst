=====================================
Outline frozen for the filler netlist
=====================================

The outline of 121.392 x 140.4 um was sized with an allowance of 2,000
``filler`` cells, but the revision adds only 252 cells in synthesis (record
``filler-synth``). The ``filler`` netlist was therefore placed in that
outline to measure its area (run ``freeze-size``), the partition height was
set from it for 54%, and both levels were placed again in the frozen outline
(runs ``freeze-outline`` and ``freeze-outline-filler``).

Both netlists were synthesized from commit 2ee7d3a, the ``filler`` one from
the copy with the revision's patches. The ``filler`` netlist now goes through
the partition's own flow, floorplan and hooks in a work folder of its own
(``make place-filler``), with the flops swapped for scan flops, the chains
stitched after global placement and the setup repair after detailed
placement. The run ``freeze-size`` was ``make place-filler THREADS=3`` with
the outline before the freeze. The other runs, with the frozen outline in
``flow/floorplan.mk``::

    make synth place-port place-port-full place-filler views-port place-top THREADS=3
    make route-estimate route-estimate-filler floorplan-check floorplan-check-filler THREADS=3
    signoff run signoff/osb_port.toml --only placement --out build/signoff-port-placement

The sign-off placement check reads the DEF that its configuration names, so
the detailed placement of each netlist was written there for its own run
(``--out build/signoff-filler-placement`` for the ``filler``) and removed
afterwards. The floorplan check was run on the detailed placements. The
figures before the freeze come from a clean export of the same commit with
the same targets. They equal those of ``place-pipelined`` and
``place-top-slices``, so the flow is repeatable.

Sizing
======

In the outline before the freeze the ``filler`` netlist placed with 28,231
cells, 3,579 of them taps, and 4,034.6 um² of cell area::

    PASS  utilization  51.0% of the core less macros and blockages (limit 54.0%),
          77.2% with macros; 28231 cells, 4035 um2

The partition area for 54% is then 4,034.6 / 0.54 + 9,129.1 = 16,600.6 um²,
and at the width of 121.392 um the height is 136.75 um. Rounded up to an
even number of rows this is 508 rows, or 137.16 um, above the 126 um of the
macros. The free area is 121.392 x 137.16 - 9,129.1 = 7,521.0 um², which the
measured area fills to 53.6%.

The die width is 3 x 121.392 + 4 x 12 = 412.176 um, unchanged, and its
height is 412.176 / 1.4 = 294.41 um, rounded to 294.3 um as before. The north
and south channels grow from 0.75 um to (294.3 - 2 x 137.16 - 12) / 2 =
3.99 um, and the channel between the rows keeps its 12 um. The keep-out stays
in the top region, since 0.35 x 294.3 + 17.5 = 120.5 um is below
3.99 + 137.16 = 141.15 um.

The width was kept. A 1.4:1 die with every channel at most 12 um would allow
119.664 um at this area (pin channels of 4.836 um on average, north and south
channels of 0.48 um), but the present pin channels already overflow at global
route.

Results
=======

Slacks are at the slow corner with ideal clocks and 27 ps of setup
uncertainty, before any hold repair. Utilization is the floorplan check's
figure on the detailed placement. The figure with macros equals the sign-off
command's ``utilisation_pct``, which read 78.70% for ``base`` and 79.07% for
``filler`` in the frozen outline (``check_placement: clean``, every cell
within 12.42 um of a tap). The early sign-off run passed its four checks
(placement, exceptions, constrained and sdc) on the ``base`` global
placement in the frozen outline, and on the ``filler`` detailed placement
in the outline before the freeze.

=========================================  =======================  =======================
figure                                     121.392 x 140.4 um       121.392 x 137.16 um
=========================================  =======================  =======================
``base`` free-area utilization             50.2%                    52.8%
``base`` utilization with macros           76.9%                    78.7%
``base`` placed cells and area             27,763, 3,974 um²        27,748, 3,974.7 um²
``base`` setup slack, placement            +36.6 ps                 +40.3 ps
``base`` hold slack, placement             +7.9 ps                  -8.8 ps
``base`` setup slack, global route         +8.4 ps                  +16.4 ps
``base`` hold slack, global route          +4.4 ps                  -9.1 ps
``base`` global-route overflow             4 tracks                 8 tracks
``base`` tightest area                     104% at (34.2, 80.9)     108% at (82.1, 27.4)
``base`` SLVT share                        3.9%                     5.7%
``filler`` free-area utilization           51.0%                    53.7%
``filler`` utilization with macros         77.2%                    79.1%
``filler`` placed cells and area           28,231, 4,034.6 um²      28,040, 4,035.5 um²
``filler`` setup slack, placement          +42.9 ps                 +44.6 ps
``filler`` hold slack, placement           +6.0 ps                  +7.5 ps
``filler`` setup slack, global route       +14.4 ps                 +20.9 ps
``filler`` hold slack, global route        +3.2 ps                  +4.7 ps
``filler`` global-route overflow           12 tracks                11 tracks
``filler`` SLVT share                      4.2%                     4.2%
top setup slack, placement                 +32.1 ps                 +28.9 ps
top hold slack, placement                  +22.1 ps                 +22.2 ps
top setup slack, global route              +22.2 ps                 +38.0 ps
top hold slack, global route               +21.6 ps                 +21.6 ps
top global-route overflow                  1 track                  14 tracks
top tightest area                          106% at (184.7, 144.8)   100% at (185.8, 150.5)
top SLVT share                             4.6%                     4.8%
channels north and south, as placed        0.76 and 0.82 um         3.97 and 4.03 um
channel between the rows, as placed        11.93 um                 11.98 um
=========================================  =======================  =======================

The worst setup endpoints are still in the bit extractor in both netlists
(``buffer[8]`` in ``base``, ``remaining_small`` in ``filler``), and at the
top in the PLC message buffer (``u_plc.msg_words[0]``).

Congestion
==========

Neither partition routes globally without overflow, in either outline. In
the frozen outline the ``base`` overflow doubled to 8 tracks, one track on
each of 8 gcell edges on M3, M5 and M6: at the foot of the western inner pin
channel (x = 43.3 to 44.5 um, y = 1.7 to 8.6 um), at the east edge of the
middle macro pair (76.4, 2.9), inside the eastern inner channel (78.7 to
82.7 um, y = 27.4 to 29.1 um) and where the western inner channel enters the
logic strip (38.2, 77.5). 0.3% of the partition is above 100%: 8 tracks
over on 8 gcell edges, none short of tracks, and the tightest area, from
(82.1, 27.4) to (84.4, 29.6) um, at 108% of what detailed routing can fill
(the router's lines are in ``tools/excerpts/global-route.txt``).

The ``filler`` netlist, placed differently, went from 12 to 11 tracks, so the
change is of the size that one placement differs from another. The top's
overflow rose from 1 to 14 tracks, all horizontal and on M2, M4 and M6, in
the channel between the rows. Thirteen lie in a column of gcells at x = 188.7
to 189.8 um, from y = 142.5 to 150.5 um, above ``u_port2`` and below the
cluster of top logic east of the keep-out, and one lies at the corner of
``u_port2`` (145.4, 143.6). No gcell there is above 100% of what detailed
routing can fill.

Hold at the chain input
=======================

The one hold violation of ``base`` is the first flop of chain 11,
``plc_cell_data_in[20]``, which stands at (108.7, 135.5) um beside its
``scan_in[11]`` pin on the north edge. The scan inputs have a minimum
input delay of 0, and the path from the pin arrives at 2.6 ps against
11.7 ps required (-9.1 ps at global route). The next endpoint has
+11.5 ps. The hold repair with the clock tree is expected to buffer it.

Scan chains at the old outline
==============================

In the outline before the freeze the floorplan check failed the chain item
on the ``filler`` placement (``1 chains, longest 466 ... 5123 scan flops off
chain``). The setup repair had put inverter pairs (``INVx2``) behind seven
scan inputs, and the check follows buffers only. A trace that also follows
inverters found all 12 chains and 5,589 flops, with an even number of
inverters on every hop. In the frozen outline the repair put none there, and
the check passed on all three placements. The check was not changed.

Not checked
===========

The clock tree, hold repair and detailed routing were not run, so the
overflow above is not yet known to route clean, and the hold buffers of the
SRAM inputs are not yet in the area. The ``filler`` netlist was not proved
equal to its RTL, and the early sign-off run was not repeated on it in the
frozen outline. The memories' timing rests on their typical-only view, so
the slacks are estimates.
