017: spare cells and metal-only changes
=======================================

Release 1.2 had no spare cells, so any fix after the base layers would have needed new base layers and a
whole re-closure. This run places 70 clusters of spare cells over the core, keeps the input port buffers
beside their pins through every repair, and re-closes the layout in the frozen outline. The RTL does not
change. The whole sign-off command gave SIGNOFF PASS on the layout of commit aa9f214, with ``--record`` at
commit 7cbd172 (figures committed in 77c25f0), and the project's own checks passed on the same final DEF.
The layout was built from the working tree, whose layout files were then committed as 39c4e8c (spares) and
aa9f214 (input buffers), and the release run 018 rebuilt the same final DEF from a clean checkout. A
metal-only change that keeps the function was then laid out on that layout by the new stage and signed off
with ``[frozen]``, and a change that the spares cannot carry was refused.

.. image:: ../doc/parapet_rxa_spares.png
   :width: 600
   :alt: final layout with the spare clusters highlighted

The final layout of commit aa9f214 with the spare cells highlighted in green and the macros named, made by
``make -C flow spares-picture``.

Changes
-------

- A stage after the power grid (``flow/spares.tcl``, settings in ``flow/spares.mk``) places 70 clusters
  of 27 RVT cells, FIRM and dont_touch, on a grid of 10 by 7 points. Each cluster has its own tie-low
  cells and one spare scan flop on the ungated ``core_clk``, which joins the scan chains. The spare flops
  become dont_touch once the tree is built (``flow/post_cts.tcl``).
- Every input port buffer and the wire from its pin are dont_touch once the buffer is placed beside its
  pin (``flow/port_buffers.tcl``).
- ``make -C flow test-spares`` runs the stage alone on the floorplan, where it passes, and on a grid of
  twice the pitch, where it must fail. CI runs it.
- ``make equivalence-final`` proves the sixteen registers that the sign-off's ``rtl`` check leaves to
  random cycles on the final netlist.
- The metal-only change stage (``make -C flow eco``), its change lists in ``eco/`` and the sign-off
  configuration of its variants (``signoff/parapet_rxa_eco.toml``).

The plan derives the cluster, the reach and the grid (section Spare cells and metal-only changes).

Spare cells
-----------

The stage's own report on the floorplan:

::

   spares: 70 clusters of 27 cells (5.67 x 0.54 um), grid 10 x 7, 29 moved off their grid point
   spares: farthest of 16189 points of the rows from a cluster 19.8 um (at 57.8 44.4), reach 20.0 um

On a grid of twice the pitch (``make -C flow test-spares``) the stage failed, as it must:

::

   spares: 20 clusters of 27 cells (5.67 x 0.54 um), grid 5 x 4, 4 moved off their grid point
   spares: farthest of 16189 points of the rows from a cluster 37.0 um (at 142.0 121.1), reach 20.0 um
   Error: spares_trial.tcl, 7 spares: a point of the core rows lies 37.044 um from the nearest cluster, beyond the reach of 20.0 um

The 29 clusters that moved are those whose grid point fell in a macro or within 3 um of one. Five of them
stand in the channel between the context RAM and the received banks, two in the channel between the L7
macros and one in that between the L6 macros. Pairs stand about 6 um apart east of the bitmap banks,
where two grid columns meet at the macros' east edge. The farthest point, 19.8 um from a cluster, lies in
the channel west of the received banks, beside the gap between them.

=====================================  ==============================================================
figure (final layout, ``make breakdown``)  value
=====================================  ==============================================================
spare cells                            1,890 (70 flops, 140 ``INVx2``, 70 ``BUFx4``, 1,260 other logic
                                       cells, 280 ``TIELOx1``, 70 ``TIEHIx1``)
their cell area                        206 um2, 0.94 points of utilization
cells serving them                     22 hold and repair buffers on their scan and scan enable wires
their power at TT                      0.075 mW (0.072 mW in the spare flops' clock pins)
=====================================  ==============================================================

On the final layout all 1,890 spares have the master, place, orientation and FIRM status that the stage
gave them, and all are dont_touch. The 16 scan chains hold 1,010 or 1,011 flops (16,168 with the spares).

Re-closure
----------

======================================  ================  ================  ===========================
figure                                  run 015 (1.2)     run 017           target
======================================  ================  ================  ===========================
placed standard cells                   56,890            58,943            at most 60,000
of them spare cells                     0                 1,890
utilization of the frozen core (own)    63.38%            64.32%            at most 65%
power at TT                             64.96 mW          65.46 mW          at most 66.96 mW
setup at SS                             +35.2 ps          +49.8 ps          met
hold at SS / FF                         +20.6 / +7.4 ps   +7.0 / +2.4 ps    met
IR drop                                 2.07%             2.17%             at most 2.5%
SLVT share (own)                        2.91%             8.86%             at most 28%
scan length spread (own)                0.10%             0.10%             at most 10%
port skew at SS                         23.8 ps           35.2 ps           at most 58.8 ps
coverage, lines / branches              100 / 100%        100 / 100%        at least run 015's
mutants, all / control                  90% / 100%        90% / 100%        at least run 015's
global route overflow                   20 edges          29 edges          
======================================  ================  ================  ===========================

Power rose by 0.50 mW. The spares take 0.075 mW of it, almost all in their flops' clock pins. The clock
tree rose from 2.82 to 3.08 mW with 47 more buffers for the 70 new sinks, the registers from 4.56 to
4.63 mW and the logic from 2.45 to 2.63 mW. The timing repair swapped more cells to SLVT this time (8.86%
against 2.91%), which took the setup slack from +35.2 to +49.8 ps and raised the leakage.

The worst hold is +2.4 ps at FF, on ``ts_time[6]`` into ``u_timesync.sampled_time[6]``. Its input buffer
stands at the pin and drives 12.5 fF of wire to the register, and the 5% derate on the clock arrivals of
the reference and the capture register takes 25.7 ps. Global routing had left it +10.2 ps, above the
repair margin, and the routed wire came out shorter. Every other end keeps at least +6.6 ps at FF.

The global route leaves 29 gcell edges up to three tracks over their adjusted capacity, all horizontal,
in a strip 12 um long at the south edge of the core below the context RAM (x from 25.6 to 37.1 um, y below
1.7 um). Detailed routing ended with no marker. Run 015's overflow lay elsewhere (x from 152 to 164 um).

Paths
-----

``make -C flow reqgen-paths`` on the final layout (the flow's extraction at SS):

========================================================  ===================================  ==========
path                                                      worst endpoint                       slack, ps
========================================================  ===================================  ==========
``cr_valid`` to its register, north input budget 765 ps   ``u_reqgen.credit_seen``             +118.4
credit to pop: credit registers to the removal            ``u_heap.full``                      +343.1
pop to place: heap root into the places                   ``u_reqgen.place_floor[3][15]``      +183.2
check to request: H5 into ``rtx_valid`` and ``rtx_data``  ``u_reqgen.rtx_data[11]``            +209.4
request to port, north output budget 765 ps               ``rtx_data[45]``                     +88.3
reinsert of the check ahead into the fifth key            ``u_admission.h5_ahead_gap[25]``     +72.9
the whole block                                           ``u_timesync.sampled_time[30]``      +43.5
========================================================  ===================================  ==========

The block's worst setup path now runs from ``scan_en`` into the scan enable of the ``ts_clk`` registers
in ``func``, against the port's 530 ps budget. The sign-off command gives it +49.8 ps. The worst path of
run 015, the fifth key, has +72.9 ps.

Input buffers and hand-off
--------------------------

All 192 input ports that drive one buffer have it dont_touch on the final layout, at most 7.6 um from the
pin (``scan_en``). ``cr_valid`` keeps the buffer that was placed beside it. ``make handoff check-handoff
readin-trial check-setup test-readin`` passed:

::

   pass: SS: worst setup slack at a budget 118.57 ps (port0_cr_valid)
   pass: SS: worst hold slack at a budget 7.27 ps (port0_ts_time[6])
   pass: SS: model at most 5 ps looser than the block, loosest 0.48 ps (setup of port0_pl_data[51]: model 300.359863, block 299.884216)
   pass: FF: worst hold slack at a budget 2.74 ps (port0_ts_time[6])
   pass: FF: model at most 5 ps looser than the block, loosest 0.17 ps (setup of port0_hdr_data[205]: model 505.917084, block 505.751221)
   read-in trial of .../build/handoff: 10 stages passed, 0 failed

The models read at most 0.48 ps (SS) and 0.17 ps (FF) looser than the block, where release 1.2 read
1.08 and 1.78 ps on ``cr_valid``.

Random-cycle points on the final netlist
----------------------------------------

``make equivalence-final BUILD=... SIGNOFF_DIR=...`` took the sixteen points from this run's
``rtl/points.txt`` and proved them between the RTL and the final netlist, spares included, with
``scan_en`` held low:

::

   equivalence-final: PASS, 16 of 16 points proven

Metal-only change trial
-----------------------

The stage (``make -C flow eco ECO=eco/trial.eco``) laid out a change that keeps the function on the final
layout of this run, as the flow variant ``eco_trial``, in 51 s at eight threads. It puts two spare
inverters in series on ``_000335_``, from ``u_admission.op_payload[4][15]`` to its one load, and a spare
buffer in front of two of the four loads of ``_010414_``, from ``u_heap.u_tail.upper_written_value[10]``.
Both nets had over 500 ps of setup slack at SS, and neither is a clock, scan or credit-loop net.

===============  ========  ==================  ================================
gate             function  spare cell          distance to its cluster's centre
===============  ========  ==================  ================================
``pair_first``   INV       ``spare_12_inv_1``  8.7 um
``pair_second``  INV       ``spare_12_inv_0``  14.3 um
``far_buffer``   BUF       ``spare_47_buf_0``  16.0 um
===============  ========  ==================  ================================

The touched nets are ``_000335_``, ``_010414_``, the new ``eco_pair_middle``, ``eco_pair_out`` and
``eco_far_loads``, and the tie nets ``spare_12_tie_0`` and ``spare_47_tie_0``. Setup slack at SS from the
final report's extraction:

========================================  ==========  =========
net or pin                                before, ps  after, ps
========================================  ==========  =========
``_000335_`` and its load ``_063302_/A``  +869.7      +843.8
``_010414_``                              +527.9      +534.1
``_070811_/B2``, moved to the buffer      +676.5      +622.8
``_070811_/B3``, moved to the buffer      +679.5      +622.7
========================================  ==========  =========

The whole sign-off command ran on the variant with ``signoff/parapet_rxa_eco.toml`` and ``--record``, in
its own ``--out`` folder, in 23 minutes. Its ``[frozen]`` table holds the variant to this run's final DEF:
base layers, placement, ports, pins, pin order, outline, clock tree and logic, and every wire and via on
M1 to M7 but those of the seven touched nets.

::

   PASS  frozen       22 of 22 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 745 s
   SIGNOFF PASS parapet_rxa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================  =======
frozen figure                 value
============================  =======
``cells_added``               0
``cells_removed``             0
``cells_resized``             0
``cells_moved``               0
``nets_rerouted``             7
============================  =======

Against this run's sign-off, the block's worst setup went from +49.8 to +48.7 ps and its worst hold from
+2.40 to +2.47 ps, and power stayed at 65.46 mW. The figures are recorded in ``runs/signoff.csv`` under
``parapet_rxa_eco``. The trial is not released.

``make -C flow eco-refusal`` runs the stage on ``eco/refused.eco``, six ``XNOR2`` compares of header bits at
one spot by the west edge. The first took the one cluster within the reach, and the stage refused the
second and wrote no layout:

::

   eco: refused line 4, 'gate match_1 XNOR2 A=hdr_data[206] B=hdr_data[212] Y=eco_match_1': the nearest
   free spare XNOR2, spare_21_xnor2_0, lies 22.3 um from the centre (0.7, 41.5) of the gate's pins,
   beyond the reach of 20 um

The same target fails when given a list that the spares can carry.

The variant's hand-off folder (``make handoff check-handoff HANDOFF_VARIANT=eco_trial``) passed its checks,
and the read-in trial passed on it (``make readin-trial READIN_PACKAGE=build/handoff_eco_trial
READIN_DIR=build/readin_eco_trial``), 10 stages of 10. Its LEF abstract and its constraints equal the
release's byte for byte. The netlist differs in the connections of the trial's gates and nets, and the
timing models in the fourth digit of some values (a slew index of 27.0132 ps against 27.0131 ps). The
read-in figures stayed within 0.2 ps of the release's: worst setup at a budget 118.46 ps at SS
(``cr_valid``, 118.57 ps on the release), worst hold 2.74 ps at FF (``ts_time[6]``, the same), and the
models at most 0.48 ps (SS) and 0.17 ps (FF) looser than the block.

Not run or not checked
----------------------

- The DRC deck ran on 50 of the die's 247 windows, as the sign-off command does at this size.
- The spares' own function is not tested: no testbench reaches them, and a spare becomes logic only
  through a change list, whose variant the sign-off command then judges.
- The stage's path for a spare flop (its QN joins its scan net) ran once on a scratch list, and not through
  sign-off.
- A 16-bit multiplexer change needs two clusters. The second nearest lies up to 26.7 um from a point of
  the rows away from the core's edges and 34.8 um at a corner, beyond the reach, as found by measuring the
  cluster centres of this run.
- The DRC deck's 50 windows need not include the trial's changed wires. The router's own check in
  ``routing`` covers the whole die.
