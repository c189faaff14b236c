023: rows cut between the stacked bitmap banks
==============================================

Run 022 passed with the worst static IR drop at 2.44% (17.1 mV on VSS), which left the chip grid 0.39 mV
of the 2.5% that the block and the chip share. The 61 nodes over 15 mV all lay in one row at y = 44.28 um,
between ``u_bitmap.u_rcv_bank0`` and ``u_rcv_bank1``, under ``clkmacro_0`` (the strong buffer that drives a
bitmap macro's clock pins) and the tree buffer ``clkbuf_leaf_187_core_clk``:

::

   clkmacro_0                  M1 55.7820 44.2800 0.017107
   clkbuf_leaf_187_core_clk    M1 56.9700 44.2800 0.017082

The core grid's M5 straps stop at the macros and their halos, so the rows in the 4 um gap between the two
stacked banks were fed only through their rails from the gap's ends, some 10 um away. A soft blockage over
the gap kept the placer out, but the tree and the macro clock drivers are placed later and took the free
rows there. Commit 96b3ae3 cuts the rows in every gap between stacked macros in the floorplan, so no cell
can stand there. The netlist and every other setting stayed as in run 022.

The whole sign-off command with ``--record`` passed on the new layout (commit 96b3ae3):

=========================================  ================  ================
figure                                     run 022           run 023
=========================================  ================  ================
setup at SS                                +27.5 ps          +30.8 ps
hold at FF                                 +8.3 ps           +8.5 ps
static IR drop, worst rail                 2.44% (VSS)       2.28% (VDD)
drop on VDD and VSS                        15.3 and 17.1 mV  16.0 and 15.9 mV
power at TT                                71.85 mW          71.64 mW
port skew at SS (limit 52.6 ps)            27.4 ps           38.0 ps
utilization                                65.13%            65.49%
global route, edges over capacity          0                 0
=========================================  ================  ================

Hold at SS of this run was not kept: the next sign-off run emptied its folder before it was copied.
The worst drop now lies at the gap's west mouth (``clkmacro_0`` at 54.2 um), and the other nodes near it
lie around the bitmap banks, whose macros draw the most current. The chip grid keeps 1.5 mV on each rail.

Input buffers
-------------

The read-in trial of this layout's views passed, but its models read ``hdr_data[237]`` 3.5 ps looser than
the block, against at most 0.7 ps on run 022. Its setup at the budget was about 176 ps, where its
neighbours had 345 to 360 ps. The plan places every data input's buffer beside its pin, and the distances
from each input pin to the first cell on its net, from the DEFs of the stages, showed why:

========================  ========================================  ===========  ===========
port                      first cell                                placed       after CTS
========================  ========================================  ===========  ===========
``hdr_data[210]``         its register ``u_ingress.h0_data[210]``   79.7 um      79.7 um
``hdr_data[237]``         ``rebuffer989`` (INVx1)                   46.1 um      101.1 um
``cr_valid``              ``rebuffer985`` (INVx2)                   45.5 um      45.3 um
``hdr_data[207]``         ``input672``, its input buffer            beside       51.7 um
========================  ========================================  ===========  ===========

Timing-driven global placement had rebuffered two ports and taken the buffer of a third out before the
port buffer hook ran, and the hook passed over any port that did not drive one buffer. The repair after
the tree then moved ``input672``: dont_touch keeps a cell from being resized or removed, not from being
moved. Run 022's layout had the same kind of fault (``input677`` of ``hdr_data[212]`` stood 38.1 um from its
pin). Commit 5714939 adds a buffer beside the pin of any input that drives anything but one buffer, and
makes the 192 input buffers FIRM at the clock tree stage, so no later step moves them. That layout is run
024.
