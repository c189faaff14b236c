029: the derivative as a drop-in for release 2.0's slot
=======================================================

Release 2.1's derivative (run 026) left the chip grid less supply allowance than release 2.0, put the first
cell of the ``core_clk`` tree 74 um from its pin, and stitched its ``ts_clk`` flops at the head of chain 3.
The causes, read from run 026's database, and the fixes are in the plan (document "Parapet-RXA plan",
section Drop-in figures (release 2.2)); the ninth review (document "Parapet-RXA design review") read them
before the first layout. This run is the derivative's layouts with the fixes, from commit 0bbe015 with the
working-tree edits that later commits hold, each built by ``make -C flow CONFIGURATION=parapet_rxa_ctx64
final`` at ``THREADS=8``, or stopped after global routing (``grt``). The base rebuilt release 2.0's four
files byte for byte with every flow change (``make check-base``).

Layouts
-------

Each layout kept the chain map by setting and the clock step of the plan. Overflow is the final global
route's gcell edges over capacity, each one track over with free tracks; the drop is sign-off's ``ir``.

====  ==============================================================  ==========  ============  ===============
try   change against the try before                                   overflow    setup, flow   drop VDD / VSS
====  ==============================================================  ==========  ============  ===============
1     M6 every 2.88 um over the whole width, offset 0.873 um          18          +46.4 ps      14.2 / 13.9 mV
2     every second M6 strap stops at x 95 um                          6           +43.7 ps      14.9 / 14.2 mV
3     the east kept as run 026's grid (two sets of M6 straps)         14          global route  not run
4     memory macros' M5 0.408 um every 1.08 um, M6 extras to x 70     8           global route  not run
5     run 026's grid, with only the chain map and clock step          7           global route  not run
6     try 2, the router given 100 iterations                          6           global route  not run
7     try 2, placement density 0.56                                   6           global route  not run
8     try 2, heap macros 1.08 um lower                                18          global route  not run
9     try 2, heap macros 2.16 um lower                                6           global route  not run
10    try 2, heap macros 3.24 um lower                                1           +22.4 ps      not run
11    try 10, received banks' M5 straps 1.08 um east                  0           +31.5 ps      14.0 / 14.1 mV
12    try 11, routed hold margin 14 ps                                0           +31.5 ps      see below
====  ==============================================================  ==========  ============  ===============

Try 1 met the drop with room, but its global route ended with 18 edges over, around the heap's level-6
macros and east of them. Try 2 gave the heap and the logic east of x 95 um the base's M6 density again and
left 6 edges, all at the north-west corner of ``u_heap.u_l6_odd.u_macro`` in the band above the heap's
macros, on M2, M4 and M6. The nets over them are the 64 ``rtx_data`` outputs and ``rtx_valid``: the
request generator's registers stand at (55.2, 104.5) um on average, beside the upper half, against (39.6,
38.5) um in release 2.0, and the bus runs east above the heap to the pins at x 162 to 168 um.

Tries 3 to 5 showed that the overflow does not follow the grid alone. With the east exactly run 026's
grid, with the extra straps narrowed to the memory column, and with run 026's grid unchanged, the global
route still ended with 7 to 14 edges, east of the heap at (158.5, 71.8) to (169.9, 106.0) um, where the
placement had moved. The chain map alone changes the first placement's nets, and so every placement after
it. Tries 6 and 7 changed nothing: the router stopped on its own after 7 of the 100 iterations, and the
placer raised a density of 0.56 to the 0.60 that the free area allows (GPL-0302). Tries 8 and 9 did not
move both pairs of heap macros, because the macro script's search for M4 tracks moved them back by up to
seven rows. Try 10 moved both pairs eight rows lower and cut the rows above them, and left one M5 edge at
the south-west corner of ``u_bitmap.u_rcv_bank1.u_macro`` (capacity 4, usage 5), where the bank's first
macro strap stands 0.2 um from its pin face, as in run 007. Try 11 moved the banks' straps 1.08 um east and
ended global routing with no edge over capacity:

::

   M6              309983        124873           40.28%             0 /  0 /  0
   Total          2430930        931486           38.32%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (34.2, 59.3) (36.5, 61.6) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

Sign-off's ``slack`` on try 11 read setup +32.7 ps at SS, and hold +18.5 ps at SS and +9.4 ps at FF. Hold at
SS was below run 026's +23.4 ps, at ``u_msg_table.g_live[229].count[0]`` and one more end, both near the
routed repair's 10 ps at FF. Try 12 pads hold to 14 ps on the routed layout; the repair put in 240 hold
buffers at 254 ends, and the global route, which runs before it, is try 11's. Sign-off's ``slack`` then
read:

::

   func SS setup +33.4 ps, hold +28.6 ps; func FF hold +12.8 ps
   shift SS hold +28.6 ps; shift FF hold +12.8 ps

Try 12 is the derivative's layout of release 2.2.

Sign-off
--------

The whole sign-off command signed try 12 off with ``--record`` at commit d143ff3 (``-j 8``), which wrote
its 20 figures into ``runs/signoff.csv``:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-slvt         pass  slvt_share_pct 14.34 PASS
   own-utilization  pass  utilization_pct 65.46 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

Sign-off's ``ir`` reads 14.0 mV on VDD at the macro clock driver ``clkmacro_2`` (74.2, 58.1 um) and 14.1 mV
(2.02%) on VSS at ``clkmacro_9`` (45.4, 54.5 um), at 74.46 mW, of which 62.4 mW in the macros. The scan
chain tracer reads chain 0 with 1,011 flops and its lockup latch after the 71st, and the other chains'
lengths and output inversions equal release 2.0's. ``make equivalence-final CONFIGURATION=parapet_rxa_ctx64``
proved the 17 points that sign-off's ``rtl`` check left to random cycles (seven bits of
``u_bitmap.h4_missing`` this time, against six) on the final netlist. Coverage is 100% of lines and
branches, and mutants 27 of 30 and 20 of 20 control, with the survivors 3, 17 and 20 of runs 024 and 026.
``make context-bench`` compared 150,918 reads with none different.

The hand-off folder passed ``make check-handoff``, all ten stages of the read-in trial, ``check-setup``
and ``test-readin``. ``make compare-abstract`` found the abstract equal to release 2.0's, and
``test-compare-abstract`` saw it fail on a pin moved by a track. The models' clock pins, trees and
timing against release 2.0's and release 2.1's derivative are in the integration notes (section
Derivative parapet_rxa_ctx64).

=============================================  =====================  =====================  =====================
figure                                         release 2.0 (run 024)  run 026                run 029
=============================================  =====================  =====================  =====================
setup at SS                                    +34.8 ps               +22.3 ps               +33.4 ps
hold at SS / FF                                +19.9 / +8.5 ps        +23.4 / +8.5 ps        +28.6 / +12.8 ps
static drop, VDD / VSS                         15.2 / 15.8 mV         16.7 / 16.6 mV         14.0 / 14.1 mV
power at TT                                    71.69 mW               74.39 mW               74.46 mW
``core_clk`` pin, SS model                     1.84 fF                10.89 fF               1.29 fF
``ts_clk`` flops and lockup latch              chain 0                chain 3                chain 0
global route, gcell edges over capacity        4                      0                      0
placed standard cells, taps and fill aside     61,747                 61,051                 61,398
utilization of the frozen outline              65.36%                 65.39%                 65.46%
SLVT share of standard cells                   15.44%                 13.10%                 14.34%
wire length (sign-off)                         539,431 um             529,750 um             539,347 um
=============================================  =====================  =====================  =====================

Utilization is 0.07 points above run 026's, with the routed repair's 240 hold buffers among the new cells.
The other figures of the plan's targets are met.

DRC draws
---------

The M6 straps changed over the west of the die up to x 95 um, the banks' M5 straps and the heap's macros
moved, and every window's cells and wires came out of a new placement, so the windows over the changed grid
are nearly all 247. The sign-off run drew its own 50 windows, and fifteen more runs of ``signoff run
signoff/parapet_rxa_ctx64.toml --only drc --seed N``, each with its own ``--out``, drew seeds 1, 5, 10, 12,
17, 20, 24, 30, 34, 39, 43, 48, 57, 60 and 61. The seeds were picked so that together they draw every tile that
any of 68 seeds drew: the 68 were first started on the same layout and stopped as soon as the command had
written its 50 window files, whose tiles ``scripts/drc_windows.py`` named, and a full draw later took the
same tiles as its start had. Only the sixteen full runs count. None found a marker beyond a stock
block's (111,968 to 124,243 markers in the 14 to 16 rules that stock blocks break).

The sixteen draws covered 230 of the 247 tiles (19 columns by 13 rows, north at the top; each figure is
the number of draws that took the tile):

::

     12    2   2   1   2   7   4   5   3   6   5   1   3   1   .   1   4   4   1   1
     11    3   4   5   2   2   2   3   1   4   5   1   2   1   .   1   5   1   6   6
     10    4   3   1   .   1   2   1   1   4   5   1   3   1   2   3   4   2   3   5
      9    1   4   1   .   2   2   .   3   4   5   3   2   4   2   5   6   5   8   3
      8    2   6   2   .   4   2   .   2   6   2   1   4   8   1   4   6   3   4   3
      7    3   4   6   .   2   2   .   1   6   2   5   4   6   8   4   1   5   4   4
      6    4   5   1   3   3   7   .   3   3   3   3   2   9   3   2   2   4   6   4
      5    3   3   1   .   1   2   .   4   5   2   4   5   4   4   4   7   3   7   6
      4    3   2   2   .   2   2   .   5   6   5   3   4   3   4   1   5   4   5   5
      3    3   5   1   .   2   3   .   2   6   4   6   5   2   7   4   7   3   4   2
      2    1   6   3   .   1   1   2   2   5   3   4   6   2   6   5   8   5   3   3
      1    4   5   2   1   1   3   2   5   1   5   7   6   4   5   4   1   6   4   1
      0    2   5   6   4   3   2   5   3   2   4   3   4   4   6   3   2   4   5   1
           0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18

No draw, and none of the 68 seeds started, took the other 17 tiles: the 15 that lie wholly over the context
halves (column 3) and the received and trimmed banks (column 6), and two over the heap's ``u_l7_odd`` and
``u_l6_even`` macros and the blocked gap between them, whose rows are cut (13, 11 and 12). Their straps are
those of the macro grids and the M6 straps over them; the deck did not run on them.
