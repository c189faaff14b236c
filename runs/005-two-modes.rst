005: func and shift repaired together
=====================================

From the clock tree on, the flow now reads ``constraints/shift.sdc`` as a second mode beside func, with
its own slow and fast scenes, so that hold repair after the tree and at global routing sees both. The
tree is built without a non-default rule. Synthesis and placement were kept from run 004 (RTL of commit
c1d570f), and the flow files are those of commit b41738c.

Before repair, shift held the misses that sign-off had found in run 004, and repair closed them with the
func ones:

::

   4_cts_before_repair shift_slow hold: worst -124.75 ps, total -2110.66 ps, 88 endpoints failing
   4_cts_before_repair shift_fast hold: worst -76.68 ps, total -4167.98 ps, 279 endpoints failing
   4_cts shift_fast hold: worst 10.02 ps, total 0.00 ps, 0 endpoints failing
   [INFO RSZ-0032] Inserted 1439 hold buffers.

The first global route left one track over on one M6 edge at (121.4, 99.2) um, beside the pins of the
west-facing level 7 macro, within the tracks that the 0.25 adjustment holds back. The later incremental
routes stored no congestion marker, so the final route had no overflow, and no adjustment was changed.
Detailed routing ended with no marker, and the GDS held no shape on M8, V7, V8 or M9.

=====================================  ==============  ==============
                                       run 004         run 005
=====================================  ==============  ==============
flow: setup at SS                      +71.3 ps        +32.0 ps
flow: hold at SS, FF (func)            +24.0, +9.3 ps  +30.4, +8.5 ps
flow: hold at SS, FF (shift)           not timed       +30.4, +8.5 ps
sign-off: shift hold at FF             -82.3 ps        +8.1 ps
sign-off: setup at SS                  not read        +40.1 ps
hold buffers, tree and global route    2,180           2,359
area, utilization                      10,685 um2      10,696 um2, 50.3%
=====================================  ==============  ==============

Sign-off's placement, macros, grid, routing, slack, clocks and electrical checks all passed on this layout,
read with the kit's own LEF. Its clock figures were 280 ps of latency, 33.6 ps of skew, 17.8 ps of port
skew and 32.7 ps of clock slew. Antenna is not applicable on ASAP7. Its drc and lvs checks passed on
the GDS, with the macros as black boxes at their LEF pins, drc on 50 of the die's 247 windows. Power, IR
drop and the logic checks were not run here. The flow's own drop estimate at 0.63 V still reads 23.3 mV
worst on VDD.
