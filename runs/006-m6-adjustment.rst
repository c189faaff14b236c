006: M6 edges over capacity at the macro pin faces
==================================================

The flow was run again from synthesis on the RTL of the working tree after commit 6600ce1, which holds
edits in progress in six RTL files and the lockup latch's renamed net. It closed timing, but the first
global route left seven M6 edges one track over the adjusted capacity:

::

   M6              344804        110215           31.96%             1 /  0 /  7
   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   comment: capacity:6 usage:7 congestion:1
   bbox = (70.6800, 62.1300) - (71.2500, 62.7000) on Layer -

All seven lay within a micron of the east face of the upper trimmed bank, where the pins' wires turn up
to M6 beside a power strap. Run 005 had shown one such edge at the pin face of a level 7 macro. Later
incremental routes cleared them and detailed routing ended with no marker, but the global route itself
was not free of overflow.

=========================================  =========  ========================  =============
M6 adjustment                              edges      tightest area             detailed route
=========================================  =========  ========================  =============
0.25, the platform's                       7          96%                       0 markers
0.20                                       3          104%                      not run
0.25, with 0.1 more in 2 um at pin faces   77         93%                       not run
0.15                                       0          107%, 0.5% of the die     0 markers
=========================================  =========  ========================  =============

A cut by region only takes capacity away, so the strips along the pin faces made it worse. With 0.15
on M6 no route step overflows, and the area that the router rates fullest (107% of what detailed
routing can fill) lies at the west face of the upper received bank, which detailed routing also closed
without a marker. The adjustment of 0.15 is set in the global routing hook.

::

   Total          2588222        554766           21.43%             0 /  0 /  0
   6_final slow setup: worst 32.79 ps, total 0.00 ps, 0 endpoints failing
   6_final fast hold: worst 9.14 ps, total 0.00 ps, 0 endpoints failing
   6_final shift_fast hold: worst 9.68 ps, total 0.00 ps, 0 endpoints failing

The layout has 49,990 standard cells and 10,756 um2 of cells and macros, 50.5% of the core, with 2,414
hold buffers. Sign-off's placement, macros, grid, routing, slack, clocks, electrical, drc and lvs checks
passed on it, with 38.7 ps of setup slack at SS and 8.1 ps of hold slack at FF. Power, IR drop and the
logic checks were not run.
