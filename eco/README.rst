Metal-only changes
==================

A change list describes a change of the routed layout that the spare cells carry, with every cell,
placement and base layer left as it is (plan, section Spare cells and metal-only changes). The flow lays
it out from the base variant's final database as a flow variant of its own:

::

   make -C flow eco ECO=eco/trial.eco

The list ``eco/NAME.eco`` gives the variant ``eco_NAME``, whose results, reports and logs stand beside
those of ``base`` in ``build/flow``. The base variant is only read. The design's RTL and flow are those of
release 1.3, so ``make final`` rebuilds that release's layout as the base variant, and ``make check-start``
compares its synthesis netlist, final DEF, netlist and SPEF with the sums of release 1.3
(``flow/start.sha256``). ``make test-check-start`` shows the comparison failing on a DEF with one byte
changed.

A change of function also changes the RTL and the testbench. These changes stand in ``eco/NAME.patch``,
which ``make -C flow eco-source ECO=eco/NAME.eco`` applies to a copy of ``rtl/``, ``tb/`` and
``design.json`` in ``build/eco/NAME``, with a ``design.json`` that names the copy. ``make -C flow eco-synth
ECO=eco/NAME.eco`` synthesizes the copy in a build folder of its own, for the equivalence check of the
change's sign-off.

Change lists
------------

A list holds one statement a line, and ``#`` starts a comment.

=====================================  ===========================================================================
statement                              meaning
=====================================  ===========================================================================
``gate NAME FUNCTION PIN=NET ...``     a new gate of that function, carried by a free spare cell; every pin of the
                                       function is given, with the net that it joins
``move INSTANCE/PIN NET``              the pin leaves its net and joins NET
=====================================  ===========================================================================

A net that the layout lacks is created. Names are those of the final database, and an instance name may
be written with plain brackets. The pins are those of the spare cell:

=================================================  =================
function                                           pins
=================================================  =================
``INV``, ``BUF``                                   A, Y
``NAND2``, ``NOR2``, ``AND2``, ``OR2``, ``XNOR2``  A, B, Y
``NAND3``                                          A, B, C, Y
``AOI21``, ``OAI21``                               A1, A2, B, Y
``AO22``                                           A1, A2, B1, B2, Y
``DFF``                                            D, QN
=================================================  =================

A spare flop keeps its clock, its scan enable and its place in the scan chain. Its QN stays on the scan
net, so the list gives QN a new name, which then stands for that net, and the loads that join it share
it with the next flop's scan input.

Choice of spares
----------------

A spare is free while its inputs are on its cluster's tie-low net and its output is open, or, for a
flop, while its data pin is tied. Each gate, in the order of the list, takes the free spare of its
function whose cluster centre lies nearest the centre of the pins that the gate will join, counting
those of gates already placed. The distance is Manhattan, as ``SPARE_REACH`` is. Where no free spare of
the function lies within the reach, the stage refuses the list, names the statement and the distance,
and writes no layout.

The stage rewires the spares and the moved pins, removes the wires of every touched net and routes them
again, incrementally in global routing and then in detailed routing, on the flow's layers and settings.
The detailed router moves wires already in the design to make way for new ones, so during its run the wire
of every untouched net is set aside and its shapes stand in as special wiring, which the router avoids.
The wires are put back afterwards, and only the touched nets' wiring differs from the start.
The stock final report and the GDS follow, as in the base flow. ``eco_summary.txt`` in the variant's
reports lists the cells used, the touched nets and the setup slack at SS of each touched net and moved
pin, before and after, from the final report's extraction.

Trial
-----

``eco/trial.eco`` keeps the function. It puts two spare inverters in series on ``_000335_``, which runs from
the register ``u_admission.op_payload[4][15]`` to one load, and a spare buffer in front of two of the four
loads of ``_010414_``, from ``u_heap.u_tail.upper_written_value[10]``. Neither net is a clock, scan or
credit-loop net. On the release flow's final layout with spare cells (run 017), before the stage held the
untouched wires, the stage took 51 s at 8 threads, and detailed routing ended with no violation. The
tables and the sign-off below are from that run.

===============  ========  ==================  ================================
gate             function  spare cell          distance to its cluster's centre
===============  ========  ==================  ================================
``pair_first``   INV       ``spare_12_inv_1``  8.7 um
``pair_second``  INV       ``spare_12_inv_0``  14.3 um
``far_buffer``   BUF       ``spare_47_buf_0``  16.0 um
===============  ========  ==================  ================================

The change touched seven nets: ``_000335_``, ``_010414_``, the new ``eco_pair_middle``, ``eco_pair_out``
and ``eco_far_loads``, and the tie nets ``spare_12_tie_0`` and ``spare_47_tie_0``. Setup slack at SS, from
the final report's extraction:

========================================  ==========  =========
net or pin                                before, ps  after, ps
========================================  ==========  =========
``_000335_`` and its load ``_063302_/A``  +869.7      +843.8
``eco_pair_out``                          n/a         +843.8
``_010414_``                              +527.9      +534.1
``_070811_/B2``, moved to the buffer      +676.5      +622.8
``_070811_/B3``, moved to the buffer      +679.5      +622.7
========================================  ==========  =========

``signoff run signoff/parapet_rxa_eco.toml --record --out build/signoff_eco -j 8`` passed in 23 minutes:

::

   PASS  frozen       22 of 22 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 745 s
   SIGNOFF PASS parapet_rxa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 0 cells added, removed, resized or moved and 7 nets rerouted, all of them
excepted by name. Against the release layout's own sign-off, the worst setup slack went from +49.8 to
+48.7 ps and the worst hold slack from +2.40 to +2.47 ps, and power stayed at 65.46 mW. The figures of
this run are recorded in ``runs/signoff.csv`` under ``parapet_rxa_eco``. The DRC deck ran on 50 of the
die's 247 windows, as it does at this size, so the deck did not necessarily see the changed wires; the
router's checker in the ``routing`` check covers the whole die.

That sign-off ran with the configuration of release 1.3 (commit cb7e67a). ``signoff/parapet_rxa_eco.toml``
now signs off drop disable (below).

With the untouched wires held, the trial takes the same three spares and its seven nets are the only
wiring that differs from the start. The slack after the change is then +844.2 ps on ``_000335_`` and
``eco_pair_out``, +533.0 ps on ``_010414_`` and +623.5 and +623.4 ps on the moved pins, and the final DEF is
no longer that of run 018's trial.

``make -C flow eco-refusal`` on ``eco/refused.eco`` passed. The first ``XNOR2`` took the one cluster
within the reach, and the stage refused the second:

::

   eco: refused line 4, 'gate match_1 XNOR2 A=hdr_data[206] B=hdr_data[212] Y=eco_match_1': the nearest
   free spare XNOR2, spare_21_xnor2_0, lies 22.3 um from the centre (0.7, 41.5) of the gate's pins,
   beyond the reach of 20 um

Run on a copy of the trial list in place of ``eco/refused.eco``, the same target failed, as it must
("the stage carried ..., which it must refuse").

Drop disable
------------

``eco/drop_disable.eco`` and ``eco/drop_disable.patch`` make release 1.4: drop disable in the set-threshold
descriptor and the settings read at counter index 11 (document "Parapet-RXA interface"), on the base
layers of release 1.3. The plan's section Drop disable on the base layers of release 1.3 derives every
splice from the netlist of release 1.3, and run 019 records the layout, the spares it took and the slack of
every changed path.

::

   make -C flow eco-synth eco ECO=eco/drop_disable.eco
   make -C flow eco-picture ECO=eco/drop_disable.eco ECO_PICTURE_AREA='0 0 115 50' ECO_PICTURE_RESOLUTION=0.05

Sign-off
--------

``signoff/parapet_rxa_eco.toml`` signs off the variant that its ``variant`` entry names, with the limits
of the release and a ``[frozen]`` section that holds the variant to the release's final layout. Its
``design`` is the patched copy's ``design.json``, and ``files.synth`` the copy's synthesis netlist. Its
``except`` list names the nets that the change list touches, and changes with the list.

``make -C flow eco-refusal`` runs the stage on ``eco/refused.eco``, which needs more ``XNOR2`` spares at
one spot than lie within the reach, and passes only if the stage refuses it.
