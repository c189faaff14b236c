Metal-only changes
==================

A change list describes a change of the routed layout that the spare cells carry, with every cell,
placement and base layer left as it is (plan, section Spare cells and metal-only changes). The flow lays
it out from the base variant's final database as a flow variant of its own:

::

   make -C flow eco ECO=eco/trial.eco

The list ``eco/NAME.eco`` gives the variant ``eco_NAME``, whose results, reports and logs stand beside
those of ``base`` in ``build/flow``. The base variant is only read.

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
The stock final report and the GDS follow, as in the base flow. ``eco_summary.txt`` in the variant's
reports lists the cells used, the touched nets and the setup slack at SS of each touched net and moved
pin, before and after, from the final report's extraction.

Sign-off
--------

``signoff/parapet_rxa_eco.toml`` signs off the variant that its ``variant`` entry names, with the limits
of the release and a ``[frozen]`` section that holds the variant to the release's final layout. Its
``except`` list names the nets that the change list touches, and changes with the list.

``make -C flow eco-refusal`` runs the stage on ``eco/refused.eco``, which needs more ``XNOR2`` spares at
one spot than lie within the reach, and passes only if the stage refuses it.
