019: drop disable as a metal-only change of release 1.3
=======================================================

Drop disable (bit 235 of the set-threshold descriptor) and the settings read at counter index 11 were
asked for on the base layers of release 1.3, so the change had to be carried by its spare cells with metal
and vias alone (document "Parapet-RXA interface", sections Descriptors and Counters; plan, section Drop
disable on the base layers of release 1.3). The design's RTL and flow stay those of release 1.3, whose
layout ``make final`` rebuilds as the start. The change of RTL and testbench is ``eco/drop_disable.patch``,
applied to a copy, and the layout change is ``eco/drop_disable.eco``, laid out by ``make -C flow eco`` as
the variant ``eco_drop_disable``. The whole sign-off command gave SIGNOFF PASS on that variant with
``--record`` at commit 8a9f2a0 (figures committed in 9d6b520), with ``frozen`` holding it to the base
layers of release 1.3, ``equiv`` against the synthesis of the patched RTL and ``rtl`` against that RTL.
The patch then gained two testbench cases of the review (D8 and D9), and the whole command with
``--record`` passed again at commit 9f5bd6f and wrote the same figures.

.. image:: ../doc/parapet_rxa_drop_disable.png
   :width: 600
   :alt: south-west part of the final layout with the spares of the change and its nets highlighted

The part of the final layout from (0, 0) to (115, 50) um, with the 40 spare cells of the change in green and
its 99 nets in yellow, made by ``make -C flow eco-picture ECO=eco/drop_disable.eco ECO_PICTURE_AREA='0 0
115 50' ECO_PICTURE_RESOLUTION=0.05``. The margin registers sit at the west edge, the read-back's splices
at the south edge below the received and trimmed banks.

The change list
---------------

Every gate is a spare of release 1.3, named by its function in the list:

================================== ===== ========================================================= ==========
part                               gates spares (cluster)                                          distance
================================== ===== ========================================================= ==========
decode of index 11                 3     ``NAND3``, ``OR2``, ``BUF`` (15)                           0.2-6.9 um
drop disable and its hold gate     5     ``SDFH``, ``AO22``, two ``INV`` (12), ``NOR2`` (11)        2.6-10.6 um
gate on the drop decision          1     ``OR2`` (01)                                               13.6 um
margin bits through a buffer       14    six ``BUF`` and four ``INV`` pairs (00, 01, 02, 03, 10,     2.5-17.6 um
                                         11)
read-back, value bits 0 to 16      17    ``AO22`` (03, 04, 13)                                      2.6-19.9 um
================================== ===== ========================================================= ==========

The distance is that of the spare's cluster centre from the centre of the pins that the gate joins, which
the reach of 20 um bounds. No gate was refused. The spare flop is ``spare_12_sdfh_0``. The change touched
99 nets: 42 of release 1.3 (the sixteen margin outputs, the seventeen counter terms, eight nets of the
decode, the drop decision and the hold gate, and the spare flop's scan net) and 57 of its own or of the
spares' ties. They are listed in ``eco_changes.txt`` of the variant's reports and in the ``except`` list of
``signoff/parapet_rxa_eco.toml``.

Tries
-----

The list and the stage were settled in seven layouts, each judged on the flow's final report (setup at SS;
release 1.3 reads +43.5 ps there):

=====  =========================================================================  ==============
try    change                                                                     worst setup
=====  =========================================================================  ==============
a      first list, margin read straight from its registers                        n/a
b      the stage joins the loads of a spare flop's output (fix in the stage)      +34.4 ps
c      five margin bits through spare buffers                                     +43.3 ps
d      every untouched net named first in detailed routing                        +43.3 ps
e      every untouched wire held as special wiring while the router runs          +24.6 ps
f      buffer on the select, bits 14 and 16 spliced ahead of their buffers, ten   +18.5 ps
       margin bits buffered
g      buffered bits chosen by their slack, unbuffered bits placed first          +41.9 ps
=====  =========================================================================  ==============

In try a the inverter that gives drop disable's true value and the read-back gate of bit 16 stayed on
their tie nets, because the stage skipped every pin named after a spare flop's output, not only the flop's
own. The paths through them read as unconstrained, which showed it; the stage now joins such pins to the
flop's scan net. In try b the read-back's long wires hung straight on the margin registers, whose outputs
also start the comparator of ``below_margin``, and cost that path up to 130 ps (bit 4, +164.0 to +34.4 ps).

The sign-off command's ``frozen`` check on try c found two untouched nets, ``net7096`` and ``_017199_``,
moved by a via each on M4 to M6: the router had made way for the new wires. Naming every untouched net
first (try d) moved the same two. The stage now sets every untouched wire aside during detailed routing and
puts its shapes in as special wiring, which the router only avoids, and restores the wire afterwards (try
e). Only the 99 touched nets then differ from the start, but the new wires detour round the held ones: bit
16's ``AO22`` drove the 60 um wire to its word gate itself and fell to +24.6 ps. Try f spliced bits 14 and 16
ahead of the buffers that drive their long wires, put a ``BUF`` on the select and buffered ten margin bits,
but the bits left unbuffered then took the farther ``AO22`` clusters (bit 8 at +18.5 ps). Try g buffers the
ten bits with the least slack before the change, as far as the four clusters near the margin registers
hold ``BUF`` and ``INV`` cells, and lists the read-back gates of the unbuffered bits first, so that they take
the nearest clusters.

Paths before and after
----------------------

Setup slack at SS from the flow's final report of release 1.3 and of the variant, on the extracted wires
(``eco_summary.txt``):

==================================================== ================ ================
changed path, by the net or pin it passes            before, ps       after, ps
==================================================== ================ ================
margin registers (``_015316_`` to ``_015331_``)       131.6 to 281.8   61.2 to 150.1
counter terms of bits 0 to 16 (``_037350_`` ...)      197.1 to 385.4   58.0 to 225.9
index decode (``net1143``, ``net4625``, ``_024140_``, 214.2 to 298.2   70.0 to 150.5
``_024143_``)
``h5_time_ok`` into the drop decision (``_054760_/A``, 506.5, 533.8     282.0, 296.4
``remap7826/B``)
enable of ``u_margin_gate`` (``_027224_``)            462.2            446.0
descriptor bit 235 (``_000182_``) and the reset leaf  675.5, 592.5     629.5, 451.8
(``net5027``)
spare flop's scan net (``scan_chain3_54449``)         970.1            282.0
==================================================== ================ ================

The least slack of the change is +58.0 ps, on bit 16's read-back into ``pl_data[106]``, and +61.2 ps on
margin bit 6's comparator path. The margin registers had 131.6 to 194.5 ps before the change, below the
152 ps under which the plan's reach asks for timing, and were timed before each try.

Sign-off
--------

``signoff run signoff/parapet_rxa_eco.toml --record -j 6`` took 27.7 minutes:

::

   PASS  frozen       21 of 21 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 835 s
   PASS  bench        16 of 16 items passed, 1066 s
   PASS  coverage     3 of 3 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  gatesim      24 of 24 items passed, 1546 s
   PASS  mutants      2 of 2 items passed, 1634 s
   PASS  rtl          7 of 7 items passed, 1649 s
   SIGNOFF PASS parapet_rxa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept base_layers, placement, ports, pins, pin_order, outline and clock_tree with 0 changes, and
every wire and via on M1 to M7 but those of the 99 touched nets: cells_added, cells_removed, cells_resized
and cells_moved are 0 and nets_rerouted is 99. The masks that the change alters are its cost
(``eco_masks.txt``, shapes of the signal wiring of the two final DEFs compared layer by layer, a via
counting on its cut layer and on the metal of both its ends):

====== ===== =============== =============
mask   nets  shapes removed  shapes added
====== ===== =============== =============
M1     98    255             292
M2     99    694             951
M3     87    369             957
M4     75    314             974
M5     61    279             1036
M6     41    78              362
V1     98    255             292
V2     87    124             270
V3     75    102             338
V4     61    93              284
V5     41    52              241
====== ===== =============== =============

Eleven masks change: M1 to M6 and V1 to V5. M7 and V6 keep every shape, and no base layer changes. Every
new pin is reached on M1 and V1, so those masks change in any such change.

================================ ================== ==================
figure                           release 1.3 (017)  release 1.4 (019)
================================ ================== ==================
setup at SS, worst               +49.8 ps           +48.1 ps
hold at SS / FF, worst           +7.0 / +2.4 ps     +7.0 / +2.4 ps
power at TT                      65.46 mW           65.48 mW
IR drop                          2.17%              2.17%
placed standard cells            58,943             58,943
synthesis cells                  49,900             50,069
wire length                      524,779 um         526,688 um
================================ ================== ==================

The synthesis cells are those of the patched RTL, which ``equiv`` compares with the final netlist; the
layout keeps release 1.3's cells. The bench on the patched copy passed all 12 runs, coverage is 660 of 660
lines and 299 of 299 branches, and the mutants are 27 of 30 over all modules and 20 of 20 in control logic,
with the survivors 3, 17 and 20 of earlier runs.

``make own-checks`` on the variant's final DEF, with the patched RTL for the four-state run, passed 5 of 5:

::

   own-slvt         pass  slvt_share_pct 8.86 PASS
   own-utilization  pass  utilization_pct 64.32 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

The ``rtl`` check leaves the same 16 compare points of ``u_bitmap.h4_missing`` and
``u_admission.missing_digit`` to random cycles as for release 1.3. ``make equivalence-final``, which proved
them on release 1.3's final netlist, ended without a result on the changed netlist: against the patched RTL
the equivalence tool found no relation between the registers, with the stages of either synthesis as hints,
and against release 1.3's RTL it found the outputs differ, as they must. ``make -C flow eco-cones`` showed
instead that no touched net lies in the fan-in cones of those registers' arrays (19 registers, 195 nets),
so the logic of the 16 points is that of release 1.3's final netlist, where they were proven.

Hand-off
--------

``make handoff check-handoff readin-trial check-setup test-readin HANDOFF_VARIANT=eco_drop_disable`` passed
(hand-off check all passed, read-in trial 10 of 10 stages). The LEF abstract and the mission-mode SDC equal
release 1.3's byte for byte. The shift-mode SDC names another register as the reference pin of its port
budgets, since the mean clock arrival moved, with the same values. ``make compare-models`` compared the
timing models arc by arc with release 1.3's: 52 of 606 arcs at SS and 37 at FF moved by more than 0.5 ps,
by at most 14.9 ps (the minimum period of ``core_clk`` at SS, 1,103.1 to 1,118.0 ps) and 8.4 ps on a port
(setup of ``hdr_data[245]`` at SS); at FF by at most 3.4 ps. One arc, the clock to ``scan_out[4]`` at SS,
has a table of another size.

Not run or open
---------------

- The 16 random-cycle points are not proven on the changed netlist itself (above).
- The DRC deck ran on 50 of the die's 247 windows, so it did not necessarily see the changed wires; the
  router's checker in ``routing`` covers the whole die.
- The read-back takes 17 ``AO22``, one bit more than the spare plan's largest change, and all twelve ``BUF``
  and ``INV`` cells of the four clusters nearest the margin registers: a later change there finds no
  buffer or inverter within the reach of the margin registers' west group.
