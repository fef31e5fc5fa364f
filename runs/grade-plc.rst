============================================
The 1.2 GHz grade with the PLC ingress patch
============================================

The run ``grade-plc`` built the grade from synthesis to GDS and views on
the scripts of d2d3413, which add ``eco/g1200/rtl.patch`` to the grade's
copy of the ``filler`` RTL (specification, Speed grades, PLC ingress), and
signed off both levels whole (``make g1200-signoff-port``,
``g1200-signoff-top``). The project's checks of the grade then ran on the
same build. That build also passed the repair settings that record
``grade-first`` found to have no effect; they were taken out at c031896.
The clean run of release 1.2 rebuilds the grade without them (record
``release-1.2``).

.. image:: ../doc/images/osb_port_1200_routed.png

The routed partition of the grade (``make g1200-pictures-grade``, north
up): the six class and placement memories along the south edge and the
zone memory above them at the west, the logic above the macro row, the pin
channels between the memory pairs, and the pins on the west, north and
east sides, as in ``filler``.

Testbench and synthesis
=======================

All eleven runs of the locked testbench passed on the patched copy in the
simulator (``make g1200-bench``), and the sign-off's own bench runs, in
Verilator, measured 18,917 cycles for six channels, as for ``filler``
(limit 25,125 at the grade). The sign-off counted 22,943 synthesized cells
in the partition (22,800 for ``filler`` at 888.9 ps) and 13,769 at the top
(13,683). Coverage stayed at 100% of lines and branches at both levels, and
the mutant runs caught 29 of 30, with 19 of 20 and 20 of 20 in control
logic, as for ``filler``.

Top, stage by stage
===================

Slack in ps at SS; the classes are those of ``scripts/path_classes.tcl``.

=================  ==================  ==================
class              ``grade-first``     ``grade-plc``
=================  ==================  ==================
PLC capture, tree  -81.8 (4 failing)   -5.7 (4 failing)
all, tree          -86.3 (16 failing)  -5.7 (4 failing)
PLC capture,       -32.1 (4 failing)   +34.9
final
all, final         -32.1 (5 failing)   +34.9
hold, final, SS    +3.6                +9.6
and FF             +1.3                +8.2
SLVT, final        8.8%                7.4%
=================  ==================  ==================

With the patch the repair after the tree was no longer held back by a path
out of reach, and the encoder's XOR chain met timing there. At sign-off the
PLC capture path takes 291.0 ps from the pin to ``msg_words``, through
eleven cells of which three are the buffers up the channel; the sign-off of
``filler`` in release 1.1 read 327.6 ps through thirteen.

Sign-off
========

=====================================  ===================  ===================  ===================  ===================
figure                                 ``osb_port_filler``  ``osb_port_1200``    ``osb_top_filler``   ``osb_top_1200``
                                       1.1                                       1.1
=====================================  ===================  ===================  ===================  ===================
verdict                                SIGNOFF PASS         SIGNOFF PASS, 28     SIGNOFF PASS         SIGNOFF PASS, 29
                                                            checks                                    checks
period                                 888.9 ps             833.3 ps             888.9 ps             833.3 ps
setup slack, SS                        +7.3 ps              +16.9 ps             +28.3 ps             +23.2 ps
hold slack, SS                         +29.2 ps             +25.4 ps             +3.2 ps              +11.6 ps
hold slack, FF                         +9.0 ps              +6.2 ps              +5.1 ps              +7.7 ps
clock latency, SS                      251.7 ps             236.1 ps             515.3 ps             490.7 ps
clock skew, SS                         20.7 ps              20.3 ps              20.8 ps              29.0 ps
skew at port registers                 11.1 ps              8.1 ps               13.8 ps              18.1 ps
placed cells, fill excluded            26,505               26,222               21,472               21,022
cell area                              4,135.1 um²          4,099.1 um²          2,946.5 um²          2,915.0 um²
SLVT, routed                           2.1%                 3.9%                 6.0%                 7.4%
power, workload at TT                  66.8 mW              71.2 mW              308.1 mW             328.6 mW
static IR drop, worst rail             0.84%                1.36%                0.85%                0.90%
router violations, judged DRC markers  0, 0                 0, 0                 0, 0                 0, 0
=====================================  ===================  ===================  ===================  ===================

The partition's worst setup path is the input ``plc_cell_data[30]`` to its
pin register against the 600 ps kept by the top (specification, Speed
grades); inside, its pair advance reads +19.8 ps. The top's worst path is
``plc_valid`` to ``u_plc.msg_words[0]`` at +23.2 ps. The partition's
static drop rose with its memories' power, scaled with the clock to 5.34
and 3.2 mW: 1.36% against the limit of 1.5%. The top's DRC ran on the
windows that the sign-off draws (37 of the partition's 182 and 252 of the
top's 1,260), as for every level.

Project checks
==============

=====================================  ===============================================================
check                                  result
=====================================  ===============================================================
scan shift                             12 chains of the routed partition and all 56 of the top shift,
                                       no mismatch; 4 and 8 spare flops off the chains
reset check                            every control output known after both resets (the grade's RTL)
flat timing, both levels               setup +16.0 ps (SS, inside the partitions, bit extractor
                                       ``remaining[12]``), top +28.8 ps; hold +11.1 ps (SS) and
                                       +8.2 ps (FF)
floorplan and scan, partition          53.7% at global placement with 212 spares (limit 54%), SLVT
                                       6.5%, 12 chains of at most 466
floorplan and scan, top                5.7%, SLVT 3.7%, 8 chains of at most 516, channels at most 12 um
clock arrivals, routed top, SS         registers 503.1 ps mean (485.9 to 519.6), partitions' flops
                                       504.2 ps, partition pins 256.9 ps, ``axi_clk`` registers 508.7 ps
clock arrivals, routed top, FF         registers 264.7 ps, partitions' flops 278.7 ps
power density around the keep-out      0.51 W/mm² within 20 um, top region 0.80, partitions 4.28
worst drop points                      VDD 0.83% and VSS 0.90% over all pins, at ``u_port2`` and
                                       ``u_port3``; 0.27% and 0.28% within 20 um of the keep-out
equivalence, routed top                equal to the grade's RTL, partitions as black boxes
layouts against ``filler`` 1.1         partition and top: macros, power grid, die, rows and pins
                                       (269 and 524, supply pins among them) unchanged
=====================================  ===============================================================

The routed top clocks its registers 1.1 ps ahead of the partitions' flops
at SS, where release 1.1 had them 6.1 ps after.
