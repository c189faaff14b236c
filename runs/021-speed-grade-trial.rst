021: trial of the 950 MHz speed grade
=====================================

Release 2.0 runs ``core_clk`` at 1.052 ns, with the port budgets at their share of the period (475 ps west
and east, 685 ps north), on new base layers. Drop disable and the settings read-back of release 1.4 were
first folded into the RTL and testbench (commit b458648), and the constraints, ``design.json`` and the
testbench runs took the new period (commit 767dd8d). The twelve testbench runs passed at
``+period_ns=1.052``. The layout was then built three times, a to c, each to GDS.

Paths by class
--------------

``make -C flow path-classes`` gives the worst setup slack at SS of each class of path, with the number of
endpoints within 50 ps. On the placed database the clock is ideal and the wires are estimated. On the
final database the wires are the flow's extraction. A path takes the first class whose start or end
matches, in the order of the table.

==================================== ================ ================ ================ ================
class                                placed, try a    final, try a     placed, try c    final, try c
==================================== ================ ================ ================ ================
``scan_en``                          > 50             +41.0 (20)       > 50             +46.5 (3)
header and placement ports           > 50             +34.8 (4)        > 50             > 50
credit loop and request path         +40.4 (1)        +22.4 (41)       +47.4 (2)        +30.8 (28)
heap levels and tail                 +40.8 (32)       +29.6 (129)      > 50             +36.9 (42)
admission arithmetic                 +42.7 (1)        +20.2 (30)       +29.0 (7)        +18.1 (10)
message tables and bitmaps           > 50             > 50             > 50             > 50
ingress, egress and placer           > 50             > 50             > 50             > 50
==================================== ================ ================ ================ ================

No class failed at placement, so no pipeline or logic change was made. Synthesis at the new period gave
51,416 cells against 50,069 for the patched RTL at 1.176 ns. The worst final paths of try c end at the
enable of a counter's clock gate in the admission (``u_admission.g_counter[5].u_gate.u_icg/ENA``) and at
``rtx_data`` from its register.

Tries
-----

=====  ===========================================================  ===========  ===========  ===========
try    change                                                       setup SS     hold SS      hold FF
=====  ===========================================================  ===========  ===========  ===========
a      first layout at 1.052 ns (commit 767dd8d)                    +30.6        +17.6        +5.9
b      hold repaired again on the routed layout's extracted wires   +30.6        +17.6        +8.5
c      every pin kept where the abstract of release 1.4 has it      see run 022
=====  ===========================================================  ===========  ===========  ===========

Slack is sign-off's, in ps (``--only slack,electrical,clocks`` for a, the whole command for b).

Try a met every timing check. Its worst hold at FF was +5.9 ps on a level-5 heap register
(``u_heap.g_level[5].u_level.g_entry[8].stored_value[45]`` to ``g_entry[31].stored_spare[45]``). Global
routing had left every end at least +10.1 ps at FF, the repair margin, and the flow's own extraction of
the routed layout read +5.8 ps. The routed wires came out shorter than the global route's estimate, which
is the cause that release 1.3 met on ``ts_time[6]`` (+2.4 ps, run 017). Try b repairs hold once more at
the end of detailed routing, on extracted wires and to the same margin. That added 11 hold buffers and
rerouted their nets in one round, and the flow's extraction then read +10.1 ps at FF. Sign-off read +8.5
ps. Try b passed every check of the whole sign-off command but ``record``, whose figures were those of
release 1.3 (period, power, cells, area and wire length).

The project's scan chain check then failed on try c, which has the same repair: it traced 11 of the 16
chains, and five ended at a flop whose scan output went to an ``HB1xp67`` delay cell. The detailed routing
stage sets no dont-use list, so the repair had taken the platform's barred cells. With the list set in the
hook, the repair added 10 buffers of the allowed sizes, hold at FF stayed +10.1 ps in the flow's
extraction, and every chain traced and shifted (commit 21f0d91).

Try b's pins had moved. The pin placer chooses each pin's place within its edge's region from the
placement, so 794 lines of the LEF abstract differed from release 1.4's, and the timing models' largest
change of pin capacitance was 22.6 fF (``rtx_data[18]``). The chip keeps the block's outline and pins, so
try c places every signal pin on the layer, centre and size of release 1.4's abstract
(``flow/pin_positions.txt``). Its abstract then equals release 1.4's byte for byte, and its global route
ended with no gcell edge over capacity (try a: one edge on M3, one track over, at the west pin face of
``u_bitmap.u_rcv_bank0``). Try c is the layout of run 022.

Not run
-------

Try a's sign-off ran only slack, electrical and clocks. DRC of tries a and b ran on the command's own 50
windows.
