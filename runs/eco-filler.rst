============================================
Filler revision as an ECO on the routed base
============================================

The ``filler`` revision was brought into the routed and signed-off ``base``
databases of both levels as a scripted ECO. The base's RTL, scripts and
databases are unchanged. The partition started from its final database
(``6_final.odb`` of the base, with fill), since that is the layout that
signed off, and the fill was taken out before the edit and laid again after
routing. The top started from its own final database in the same way.

Commands, at f1be10f; the layouts and netlists of both levels came out byte
for byte the same again at 918c164::

    make eco-port eco-port-timing equiv-port-filler FILLER_FROZEN=1
    make scan-shift SCAN_TOP=osb_port SCAN_OUT=build/filler/port/scan SCAN_NETLISTS=build/filler/port/final.v
    make eco-top eco-top-timing equiv-top-filler FILLER_FROZEN=1
    make scan-shift SCAN_TOP=osb_top SCAN_OUT=build/filler/top/scan \
      SCAN_NETLISTS="build/filler/top/final.v build/filler/port/final.v"
    signoff run signoff/osb_port_filler.toml --only design,lock --out build/eco-signoff-port-design
    signoff run signoff/osb_top_filler.toml --only design,lock --out build/eco-signoff-top-design
    signoff run signoff/osb_port_filler.toml --only equiv,rtl,frozen,slack,electrical,routing \
      --out build/eco-signoff-port-layout
    signoff run signoff/osb_top_filler.toml --only equiv,rtl,frozen,slack,electrical,routing \
      --out build/eco-signoff-top-layout
    make eco-cones-fault

``FILLER_FROZEN=1`` takes the revision's patched copy and netlist in
``build/filler`` as they stand. Their content stamps no longer match the
current ``eco/filler/test.patch`` and ``tools/tools.mk``, and a plain make
would rebuild them first.

Method
======

The stages are in ``eco/filler/filler.mk``, each with its own database in
``build/filler/port`` and ``build/filler/top``.

=========  ==================================================================
stage      what it does
=========  ==================================================================
cones      compares the base's routed netlist with the revision's synthesized
           netlist and writes the patch (``eco/filler/cones.py``)
edit       applies the patch, places the new cells with the base cells
           locked, stitches the new flops and repairs the new logic on
           placement estimates (``eco/filler/eco_edit.tcl``)
route      routes the changed nets incrementally, repairs again on extracted
           wires, routes what the repair changed, and lays the fill
           (``eco/filler/eco_route.tcl``)
finish     the flow's own final report and GDS merge on the routed database,
           as a variant ``eco`` of the flow
views      the partition's LEF and its timing views at slow, typical and fast,
           one corner a session, as the base's
=========  ==================================================================

The cone copy pairs registers, ports and memory pins by name. Both netlists
are simulated on 12,288 patterns of register states and port values (a
third fair, a third mostly one, a third mostly zero) with ``scan_en`` held
low. An endpoint has changed when its next value differs or when it reads a
new register. Its cone is then copied from the new netlist down to register
outputs and ports, and to database nets that carry the same function (or
its complement, through a new inverter). Each such reuse, and each endpoint
left alone, is proved in a SAT sweep before it stands; what is not proved
is copied instead. Database gates that then drive nothing are swept.

New flops become ``SDFH`` scan flops as in the base. Each takes the clock
leaf and ``scan_en`` net of the nearest base flop on the plain clock and is
spliced into that flop's chain just ahead of it. Changed registers keep
their base instances, under the names that the new netlist gives them.

New cells start at the mean place of their connected cells and are
legalized with every base cell ``LOCKED``. Repair sees every base cell and
every untouched net as ``dont_touch``, so only new cells and the nets they
load can change.

Patch
=====

==================================  =============  =========
item                                ``osb_port``   ``osb_top``
==================================  =============  =========
endpoints changed                   387            2
new registers                       76             0
of these, not proved unchanged      6              0
database nets reused, proved        346            15
reuses refused by the proof         10             0
cells copied (gates, flops, ties)   928            8
base cells swept                    287            11
registers renamed                   677            0
==================================  =============  =========

At the partition the changed endpoints are the context store's 240 state
registers (now reset), the entry queue (one bit wider), the bit extractor's
output head, take and carry registers and its mode, the sequencer's state,
and the register block's read data. At the top they are bits 0 and 1 of the
register block's answer, which read ``BLOCK_ID``.

The six undecided endpoints are the class reader's popcount
``counted_ones[1:6]``, whose base logic is built otherwise than the new
netlist's. A short search did not prove them unchanged, so their cones were
copied.

Layout
======

================================  ==============  ==============
figure                            ``osb_port``    ``osb_top``
================================  ==============  ==============
cells added, edit and repair      953 + 27        8 + 4
base cells removed                287             11
base cells moved                  0               0
base cells resized                0               0
nets routed again                 1,724 + 170     43 + 14
router violations                 0               0
placed cells without fill         25,940          22,063
flops on chains                   5,589 in 12     unchanged
longest chain                     523             unchanged
================================  ==============  ==============

The counts are given in two parts, the edit and the repair after routing.
Every new flop sits within 2.4 um of the flop that it was spliced ahead of.
The base had 25,247 and 22,062 placed cells without fill, and the
partition's SLVT share went from 4.0% to 4.8%. The partition's placement moved 270 new cells up to
15.2 um from their first places, since the rows near the bit extractor are
full; no base cell moved. The partition's abstract came out byte for byte
the base's (the views stage compares it), so the top keeps its LEF and the
partitions keep their positions. Outline, pins, macros and power grid are
those of the base at both levels.

Advance loop
============

The loop's paths were read on the routed base before the edit, with the
project's extraction at the slow corner (0.63 V, 100 C). Its worst path in
the base ends at ``remaining_small``, at +43.1 ps. The block's worst path,
+9.6 ps, is the port stream's output registers, not the loop.

=========================================  ============  ============
endpoint (SS, extracted)                   ``base``      ``filler``
=========================================  ============  ============
``mode[0]``, ``mode[1]`` (worst)           +129.5 ps     +21.6 ps
``remaining[2]``                           +44.5 ps      +20.1 ps
``remaining_small``                        +43.1 ps      +29.0 ps
``fill[7]``                                +64.6 ps      +47.8 ps
=========================================  ============  ============

The mode register's new worst path runs from ``dry_count`` through the
16-bit compare with ``DRY_WAIT`` (a ripple of five ``OA222`` stages, about
250 ps) and the mode's new input to its D pin. The new cells were placed at
the mean of their neighbours, which put the gates that drive the two mode
bits within 9 um of them. The remaining count lost 24 ps. Its worst path
now starts at the profile register, and two of its nets (the inverted
profile bit and a decoded load) each drive one copied gate more than in the
base; the rest is rerouted wire. Every loop path meets with at least 20 ps.

Timing
======

Timing is from the final databases, extracted by the project's rules, with
the port budgets taken from the built tree (``make eco-port-timing`` and
``eco-top-timing``; base figures with the same script on the base).

===============================  ============  ============
figure                           ``base``      ``filler``
===============================  ============  ============
partition setup, SS              +9.6 ps       +10.1 ps
partition hold, SS               +18.8 ps      +16.3 ps
partition hold, FF               +9.2 ps       +9.3 ps
partition TNS, SS                0             0
top setup, SS                    +31.8 ps      +31.8 ps
top hold, SS                     +16.6 ps      +16.6 ps
top hold, FF                     +8.2 ps       +8.2 ps
===============================  ============  ============

The top's base figures were taken with the base's partition views and its
ECO figures with the revision's. The partition's worst setup path is the
port stream's (``tx_chan[0]``), as in the base. Every figure that involves
the SRAMs rests on their typical-only view and is an estimate.

Checks
======

The partition's routed netlist was proved equal to the revision's RTL by the
equivalence tool (``equiv-port-filler``), as ``equiv-port-placed`` does for
the base, and the top's routed netlist to its revision's RTL with the
partition as a black box and both clocks listed (``equiv-top-filler``).
Every chain of both levels shifts (``SCAN SHIFT PASS``).

The sign-off's checks on both levels (``build/eco-signoff-port-layout`` and
``build/eco-signoff-top-layout``) all pass: equiv (against the revision's
netlist), rtl, frozen (pins, pin order and outline as in the base's DEF),
slack, electrical and routing. Their figures, with the base's from the
whole sign-off runs ``signoff-port`` and ``signoff-top``:

==========================  ==========  ==========  ==========  ==========
figure                      partition   partition   top         top
                            ``base``    ``filler``  ``base``    ``filler``
==========================  ==========  ==========  ==========  ==========
setup, SS                   +11.6 ps    +11.9 ps    +39.9 ps    +40.2 ps
hold, FF                    +9.2 ps     +9.4 ps     +8.7 ps     +8.7 ps
cells_added                             1,657                   12
cells_removed                           964                     11
cells_resized                           0                       0
cells_moved                             0                       0
nets_rerouted                           2,276                   69
router_violations           0           0           0           0
==========================  ==========  ==========  ==========  ==========

The sign-off counts each of the 677 renamed registers once as added and
once as removed, so the partition's ``cells_added`` is the 980 new cells
and those registers. The configurations bound ``cells_added`` at 2,000 at
the partition, the revision's planned size in the specification, and at 22
at the top, twice the 11 cells of the two old cones there. ``cells_moved``
is bounded at 0 at both levels. The checks ``design`` and ``lock`` pass at
both levels. The top's run read the partition's ECO views and GDS; the
partition's report that its configuration names does not exist yet, since
it comes from the whole run.

What failed and how it was fixed
================================

The first patch took database nets for the new netlist's on the random
patterns alone. The sign-off's rtl check then found the mode, carry, take
and PRBS registers of the bit extractor different from the RTL (33
registers, with counterexamples), although the patterns had shown no
difference from the new netlist. Every reuse and every endpoint left alone
is now proved in a SAT sweep. Five reuses of that patch could not be
proved, ten of the present one were refused and their cones copied, and
the rtl check passes.

The equivalence tool first gave no answer (exit 2): 677 changed registers
kept the base's names, whose suffix names another kind of flop than the
revision's synthesis gives, and the tool found no relation between them.
The sign-off's comparison with the revision's netlist failed for the same
reason on 3,537 registers. The edit now gives them the new netlist's names,
and the tool proves the layout equal to the RTL.

The sign-off's comparison with the revision's netlist then left three
popcount registers of the class reader undecided. Endpoints that a short
search does not prove unchanged are now copied.

The target ``eco-cones-fault`` shows that the proof catches what the
patterns miss. Its case (``tests/cases/eco_rare_*.v``) takes a 32-bit
compare into a register that the base ties low; the patterns see no
difference, and the register is rewired.

A first version of the stages named the base's final database as a make
prerequisite. A make run then rebuilt the base partition from synthesis to
routing, since the stamp rule's forced update reads as a change there. The
base was carried on to its final database with its own finish stage: its
DEF came out byte for byte the earlier one and its GDS differed only in
record dates, and the rebuilt files were given their earlier dates again.
The stages now read the base databases through a content stamp only.

Not checked
===========

The whole sign-off of either level was not run; it is reserved
(``make signoff-port-filler`` and ``signoff-top-filler`` hold the rules).
The sign-off's DRC deck, LVS, antenna, power and IR checks were not run on
the ECO. Flat timing across both levels was
not run on the revision. The goals in the sign-off configurations are not yet
judged, since only the whole run reads them.
