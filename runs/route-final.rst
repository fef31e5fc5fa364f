=======================
Partition routed to GDS
=======================

The partition was routed with the memory clocks of ``route-memory-clocks``
(``make finish-port views-port THREADS=6``), from the netlist of commit
a500f2a (22,548 cells). Each stage from the clock tree to the GDS takes
under two minutes on six threads, and the whole chain from the netlist about
four. Three faults came to light in the first routed layout
(``route-lead``): two router violations, a port without a buffer, and a
netlist in which one port had two drivers. They were mended at their causes
and the chain was run again (``route-final``).

Router violations at a west pin
===============================

Detailed routing of ``route-lead`` ended with two violations on M4::

    Violations left: 1 Corner Spacing on M4, 1 Lef58SpacingEndOfLine on M4.
      2 at ( 0.24 114.47 ) - ( 0.25 114.55 ): pins or wires hemmed in by
      obstructions or supply wires

The pin ``fetch_rsp_data[21]`` ends 0.24 um inside the west edge, exactly
where the first M5 strap (VSS, 0.24 to 0.36 um) drops its via stack to each
VSS rail. The via's M4 landing stood 0.025 um below the pin's corner, under
the 0.04 um that the corner and end-of-line rules ask. The pin script now
moves any west pin that lands within two tracks of a VSS rail by whole
tracks until it is clear. 30 of the west pins moved by one or two tracks,
and detailed routing ended with no violation.

A scan input without a buffer
=============================

``signoff --only slack,electrical`` failed one item on ``route-lead``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between:
    scan_in[7]

Port buffers are inserted at global placement, before the chains are
stitched, so each ``scan_in`` met its first flop directly. Hold repair had
put buffers on the other eleven. The hook after the clock tree now gives a
buffer, kept through later repairs, to every input that still reaches a
cell other than a buffer: ``scan_en``, ``test_mode`` and eight of the scan
inputs.

Two drivers on scan_out[0]
==========================

The whole sign-off of the same layout failed ``structure``, ``equiv`` and
``rtl`` on one net::

    fail drivers: 1 nets with drivers that can fight not listed under
    [[allow]] what = "drivers": scan_out[0]
    fail macros: 1 of 909 macro inputs differ from the synthesised netlist:
    u_builder.u_class_reader.u_zone_sram.u_macro/addr_in[7]

Synthesis had named the tie-low net of the profile-zone memory's constant
address bit ``scan_out[0]``. Stitching moved the port onto its chain and
left the tie net with the port's name, so the written netlist drove
``scan_out[0]`` from both the tie cell and the chain. The hook before the
clock tree now renames a net that bears the name of a port that it does not
carry (``tied_scan_out_0``).

Results
=======

Slacks are sign-off's, at SS for setup and FF for hold. The global-route
figures are the flow's own, after its repair.

=====================================  ==============  ===============
figure                                 ``route-lead``  ``route-final``
=====================================  ==============  ===============
setup slack, SS                        +12.8 ps        +20.8 ps
hold slack, FF                         +9.0 ps         +8.6 ps
setup slack at global route            +11.1 ps        +10.7 ps
global-route overflow, reserve only    3 tracks        3 tracks
router violations                      2               0
port buffers missing                   1               0
=====================================  ==============  ===============

``route-final`` has 29,879 cells with taps and without fill, of which 1.9%
are SLVT, and 4,184 um² of standard cells, 52.9% of the free area (50.3% at
placement). The tree reaches the registers in 261 ps at SS, with 38 ps
between the mean and the furthest register on a port path.

Not checked
===========

The overflow of 3 tracks that remains at global route is described in
``route-memory-clocks``. The memories' timing rests on their typical-only
view, so every slack that involves them is an estimate.
