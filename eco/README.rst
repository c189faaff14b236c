Metal-only changes
==================

A change list describes a change of the routed layout that the spare cells carry, with every cell,
placement and base layer left as it is (plan, section Spare cells and metal-only changes). The flow lays
it out from the base variant's final database as a flow variant of its own:

::

   make -C flow eco ECO=eco/trial.eco

The list ``eco/NAME.eco`` gives the variant ``eco_NAME``, whose results, reports and logs stand beside
those of ``base`` in ``build/flow``. The base variant is only read, and ``make final`` builds it from the
design's own RTL and flow.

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
the register ``u_admission.op_payload[4][15]`` to one logic load, and a spare buffer in front of the two
logic loads of ``_010414_``, from ``u_heap.u_tail.upper_written_value[10]``. Neither net is a clock or
credit-loop net, and each keeps its scan load. The net names are those of release 2.0's netlist, so ``make
eco-checks`` lays the trial out and runs ``make -C flow eco-refusal`` on release 2.0's layout, which the base
builds up to commit f3c84f2 (release 2.2); later netlists give those names to other nets, and ``make
signoff`` no longer runs the trial. On the layout of release 2.0 (run 024) it took these spares:

===============  ========  ==================  ================================
gate             function  spare cell          distance to its cluster's centre
===============  ========  ==================  ================================
``pair_first``   INV       ``spare_16_inv_0``  7.2 um
``pair_second``  INV       ``spare_16_inv_1``  8.9 um
``far_buffer``   BUF       ``spare_47_buf_0``  15.5 um
===============  ========  ==================  ================================

The change touched seven nets: ``_000335_``, ``_010414_``, the new ``eco_pair_middle``, ``eco_pair_out``
and ``eco_far_loads``, and the tie nets ``spare_16_tie_0`` and ``spare_47_tie_0``. It altered the masks M1
to M6 and V1 to V5. Setup slack at SS, from the final report's extraction:

=============================================  ==========  =========
net or pin                                     before, ps  after, ps
=============================================  ==========  =========
``_000335_`` and its load ``_066544_/A``       +819.1      +793.8
``_010414_`` and ``_060141_/A2``               +545.7      +490.0
``_060140_/A``, moved to the buffer            +565.1      +513.7
=============================================  ==========  =========

``make -C flow eco-refusal`` on ``eco/refused.eco`` passed. The first ``XNOR2`` took the one cluster within
the reach, and the stage refused the second:

::

   eco: refused line 4, 'gate match_1 XNOR2 A=hdr_data[206] B=hdr_data[212] Y=eco_match_1': the nearest
   free spare XNOR2, spare_21_xnor2_0, lies 22.2 um from the centre (0.9, 41.4) of the gate's pins,
   beyond the reach of 20 um

The trial was not signed off on release 2.0's layout. Release 1.3's trial passed the whole sign-off
command with a ``[frozen]`` section holding it to that release's layout (run 017).

Drop disable
------------

Release 1.4 was drop disable and the settings read at counter index 11, laid out as a metal-only change
on 40 spares of release 1.3 (run 019). Its change list ``eco/drop_disable.eco``, its patch of the RTL and
testbench ``eco/drop_disable.patch`` and its sign-off configuration ``signoff/parapet_rxa_eco.toml`` stand
at commit eb5b4d2, which rebuilds release 1.3's layout and that change. From release 2.0 the patch is part
of ``rtl/`` and ``tb/``, and the function is built into the base layers.

Sign-off of a change
--------------------

A change that is released gets a sign-off configuration of its own, with the limits of the release, the
variant that its ``variant`` entry names, and a ``[frozen]`` section that holds the variant to the
release's final layout. Where the change alters the function, its ``design`` is the patched copy's
``design.json`` and ``files.synth`` the copy's synthesis netlist. Its ``except`` list names the nets that
the change list touches.
