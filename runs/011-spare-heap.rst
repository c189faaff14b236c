011: heap with a spare entry per node, closed in the frozen outline
===================================================================

The heap was redesigned after RTL freeze so that it takes an insert or a removal in every cycle (plan,
section Heap; design review, third review). It adds 6,095 flops, and the block was taken through the whole
flow from synthesis again, in the outline fixed at RTL freeze. Three layouts were built before the one
that signs off, and each miss was fixed at its cause.

=====  ========  ===================================================  ==========================================
try    commit    change                                               outcome
=====  ========  ===================================================  ==========================================
a      26dd314+  new heap and request generator                       global route: 4 edges over, 0.8% of the
                                                                      die above 100%; routed with no marker
b      becb016   half density at the south mouths of both heap        global route: 1 edge over, 0.1% above
                 channels                                             100%; sign-off (at 614dd87, same layout):
                                                                      port skew 59.8 ps at SS against 58.8
c      71ca89f   weak clock buffer upsized where the macro drivers    arrivals within 23.2 ps of the mean;
                 hang                                                 sign-off: slew 379 ps against 320 on the
                                                                      ``test_mode`` net
d      2884ef7   ``test_mode`` fanout repaired with ``test_mode``     the layout below
                 free, before global routing
=====  ========  ===================================================  ==========================================

Size
----

Synthesis gives 58,456 cells (41,615 before), of them 16,444 registers, and 68,875 standard cells are
placed (48,429), against the ceiling of 96,000 in the locked limits. Utilization of the frozen core rises
from 50.6% to 68.6% (own check). Hold repair inserts about 4,500 buffers (3,182 after the tree and 1,336
at global route, against 1,471 and 992 before), most of them on the short paths between a node's value and
spare and on the macro inputs.

Congestion
----------

The first global route (try a) went over the adjusted capacity by one or two tracks on four gcell edges,
at the lower pin corner of both odd heap macros and east of L6, with 0.8% of the die above what detailed
routing can fill (tightest 112%). The level-to-level buses leave the channel between each even and odd
heap macro at its south mouth, and the placer had filled the mouths with the level logic. Both mouths are
now held to half density (``flow/macros.tcl``), which left one edge over and 0.1% of the die above 100%
(tightest 107%). The final layout has two edges one track over the adjusted capacity, with free tracks:

::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (171.0, 63.8) (173.3, 66.1) um: 107% of what detailed routing can fill; 0.3% of the die is above 100%.

One lies on the gcell column that the L7 odd macro's pin edge splits at x 121.5 um, whose free part has a
capacity of 4 tracks, and one in the standard cells near x 120 um, y 52 um. Detailed routing was started
from this route and ended with no marker. The channel west of the received banks, held to half density
since run 009, stayed below 100% in every try.

Port skew
---------

The sign-off run on try b failed one item:

::

   FAIL  clocks       15 of 16 items passed, 1818 s
           fail port_skew/func/SS/core_clk: 0.059809 ns (at most 0.0588), u_heap.g_level[3].u_level.spare_valid[7]$_DFFE_PP_/CLK at 0.3792, mean 0.3194; 22 of 16373 port registers over

Four leaf buffers over the heap's upper levels were 55 to 65 ps later than the mean. They hang below a
``BUFx3`` of the tree (``clkbuf_6_25_0_core_clk``), which the tree builder had used as a balancing delay
and on which the post-tree step then also hung the drivers of all four heap macros' clock pins
(``flow/post_cts.tcl``). That step now upsizes such a buffer to ``BUFx12f`` when it takes a macro driver.
A trial on the routed database gave a spread of 23.6 ps with ``BUFx12f`` and 34.8 ps with ``BUFx6f``; the
rebuilt layout gives 23.2 ps (flow's extraction, SS).

Slew on test_mode
-----------------

The sign-off run on try c failed two items:

::

   FAIL  electrical   11 of 13 items passed, 393 s
           fail slew/func/SS: 6 pins over; worst rebuffer959/A 0.3794 ns (at most 0.32), _073258_/A1 0.3794 ns (at most 0.32)

The net is the ``test_mode`` input's inverter (``INVx1``) at the south edge, with loads up to 75 um north.
``test_mode`` is held by case analysis in both modes, so the timer propagates no slew on its fanout and
repair passed it by. ``flow/pre_grt.tcl`` now runs repair once with ``test_mode`` free in both modes before
global routing, which resized the inverter and added one buffer; the flow's extraction then reads 244 ps.

Classes, first try against the final layout
-------------------------------------------

Slack is the flow's own figure on extracted wires at SS (setup) and at SS and FF (hold), except where
the sign-off command is named.

=================================  ====================  ====================
class                              try a                 final (try d)
=================================  ====================  ====================
setup, flow                        +29.2 ps              +23.8 ps
hold SS / FF, flow                 +24.3 / +8.9 ps       +27.0 / +9.2 ps
slew, capacitance (sign-off)       379 ps (try c)        235 ps, limit 320 ps
port skew at SS (sign-off)         59.8 ps (try b)       21.6 ps, limit 58.8
global route, edges over           4                     2
die above 100% of what routes      0.8%                  0.3%
router markers                     0                     0
static IR drop (sign-off)          2.12% (try b)         2.08% (14.5 mV)
=================================  ====================  ====================

Heap paths
----------

``make -C flow heap-paths`` on the final layout (flow's extraction, SS, without the sign-off command's
5% on-chip variation):

================================  ===========================================================  ========
start                             end                                                          slack
================================  ===========================================================  ========
L4 index (16-way reads)           L4 spare of node 7, through the level-5 candidates            +33.0 ps
L5 index (32-way reads)           L4 spare of node 9, through the level-5 spare read            +23.8 ps
L6 read clock                     L5 spare of node 23, through the L6 merge and compare         +129.3 ps
L7 read clock                     L6 spare of node 35, through the leaf merge and compare       +186.9 ps
================================  ===========================================================  ========

The level-5 read is the block's worst path. The L6 and L7 reads, which the redesign put a stage ahead
of their compares, keep more than 100 ps.

Sign-off
--------

The whole sign-off command ran on the final layout at commit 2884ef7 with ``--record``, which wrote
``runs/signoff.csv``:

::

   PASS  electrical   13 of 13 items passed, 381 s
   PASS  slack        36 of 36 items passed, 387 s
   PASS  drc          3 of 3 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  clocks       16 of 16 items passed, 1662 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ================================  ================================
figure                           run 009                           run 011
===============================  ================================  ================================
setup slack, SS (func)           +94.6 ps                          +37.4 ps
hold slack, SS / FF              +34.6 / +10.9 ps                  +27.7 / +8.8 ps
port skew at SS                  22 ps                             21.6 ps
power at TT (macros)             69.7 mW (55.1 mW)                 70.5 mW (55.1 mW)
static IR drop                   2.24% (15.7 mV)                   2.08% (14.5 mV)
die                              183.924 x 122.850 um              183.924 x 122.850 um (goal)
utilization                      50.6%                             68.6%
cells at synthesis, placed       41,615, 48,429                    58,456, 68,875
router markers, DRC              0, 0                              0, 0
coverage, lines / branches       99.7% / 99.3%                     99.7% / 99.4%
mutants, all / control           86.7% / 90%                       86.7% / 95%
heap drain, stale discard        996 cycles, n/a                   940 cycles, 64 cycles
===============================  ================================  ================================

The project's own checks on the same final DEF (``make own-checks``): SLVT 1.91% of standard cells,
utilization 68.57% of the frozen core, 16 chains of 1,027 or 1,028 flops (spread 0.10%), all 16 shifted
without a wrong or unknown bit, and no unknown control output after reset.

Mutant survivors: 2 (a tie between equal keys broken the other way; the specification leaves the order of
equal keys open, so no test at the ports can call it wrong), 17 (the heap's full flag stuck low) and 20
(one L6 spare key bit stuck low), which the block cannot show at its ports because it never offers an
insert to a full heap and because a stored key may lie below the true one; ``make -C tb/heap mutants``
kills both. 29 (counter 5 at saturation) and 97 (the wheel) have proofs in the document "Parapet-RXA
proofs on mutant survivors". Survivors 9, 15 and 20 of run 009 are killed by the testbench since commit
f21fced.

Not checked: the density limits were tried with one placement seed each; the two gcell edges over their
adjusted capacity were not cleared; the DRC deck ran on 50 of the die's 247 windows, as the sign-off
command does at this size.
