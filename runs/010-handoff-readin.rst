010: hand-off views read in as the chip team reads them
========================================================

The hand-off folder was built again by ``make handoff`` from the final layout of run 009 (commit d21b8cf),
now with the set-up script, its note and a checksum list. The nine views came out with the checksums they
had before. ``make readin-trial`` then read the folder alone into an empty ``build/readin``: it ran the
set-up script against the installed kit, read the technology, cell and block LEFs and linked a top of two
instances in the layout tool at each corner, timed the top in OpenSTA against the port budgets and against
the block's own timing, and merged the GDS in KLayout.

::

   package    pass    1 s
   setup      pass    0 s
   top        pass    0 s
   link-SS    pass    1 s
   flat-SS    pass   31 s
   timing-SS  pass    7 s
   link-FF    pass    0 s
   flat-FF    pass   35 s
   timing-FF  pass    6 s
   gds        pass    6 s
   read-in trial of /work/main/build/handoff: 10 stages passed, 0 failed

Timing models
-------------

The first comparison put every output 19 to 34 ps looser in the model than in the block at SS, and 9 to
20 ps at FF, in both setup and hold. The inputs agreed within a few ps. The models' clock-to-output arcs
are written without the 5% derate, while their setup and hold values include it. At zero clock slew and
4.32 fF the late arc of ``pl_valid`` at SS is 545.5 ps, and the block's own late delay is 572.5 ps, which is
545.2 ps without the factor of 1.05. The views are right as they are, because a chip derates every cell it
times, the block's instances included. The trial now derates the top as the chip will, and the integration
notes say so.

============================== ================================ ================================
Model less block, ps           top not derated                  top derated 5%
============================== ================================ ================================
outputs at SS, setup / hold    +18.9 to +29.4 / +24.6 to +33.6  -4.4 to -3.0 / +2.4 to +3.3
outputs at FF, setup / hold    +8.6 to +14.6 / +14.5 to +19.9   -3.9 to -3.2 / +2.6 to +3.0
inputs at SS, setup / hold     -9.7 to +7.1 / -3.1 to +2.8      -11.0 to +4.5 / -5.1 to -0.2
inputs at FF, setup / hold     -1.7 to +4.5 / -3.5 to +2.2      -2.3 to +3.6 / -4.3 to +0.8
============================== ================================ ================================

The tolerance is 15 ps tighter and 5 ps looser. Looser is the side that could hide a miss at the chip, so it
is held to the few ps by which a port's driver differs when it sees the model's lumped pin capacitance
instead of the routed net. At SS the clock port's driver gives 26.2 ps into the model's 13.2 fF against 32.6
ps into the block's net, and that shift runs through every arc. Tighter costs the chip margin but hides
nothing, so 15 ps is allowed, under half of the 35 ps setup uncertainty. The tightest pin is ``pl_ready`` at
SS (11.0 ps), whose single setup value stands for all 141 registers that it reaches.

::

   pass: SS: 738 pins timed against their budgets, 300 without a path
   pass: SS: worst setup slack at a budget 111.87 ps (port0_pl_ready)
   pass: SS: worst hold slack at a budget 42.12 ps (port0_cr_valid)
   pass: SS: model at most 15 ps tighter than the block, tightest -10.99 ps (setup of port0_pl_ready ...)
   pass: SS: model at most 5 ps looser than the block, loosest 4.53 ps (setup of port0_ts_time[13] ...)
   pass: FF: worst setup slack at a budget 237.95 ps (port0_rtx_data[17])
   pass: FF: worst hold slack at a budget 14.39 ps (port0_cr_valid)
   pass: FF: model at most 15 ps tighter than the block, tightest -4.33 ps (hold of port0_ts_time[29] ...)
   pass: FF: model at most 5 ps looser than the block, loosest 3.62 ps (setup of port0_ts_time[12] ...)

The 300 pins without a path are ``hdr_data[117:0]`` and ``ts_time[63:32]`` of both instances, which nothing
reads, and the models have no arc on them. The block's timing in the same stages gave the clock figures of
the integration notes:

::

   SS core_clk: 10350 clock pins, insertion delay 265.1 ps mean from the tree's root, late arrivals spread over 48.1 ps
   SS ts_clk: 72 clock pins, insertion delay 86.8 ps mean from the tree's root, late arrivals spread over 5.4 ps
   FF core_clk: 10350 clock pins, insertion delay 142.4 ps mean from the tree's root, late arrivals spread over 30.8 ps
   FF ts_clk: 72 clock pins, insertion delay 46.3 ps mean from the tree's root, late arrivals spread over 3.4 ps

Set-up script and GDS
---------------------

``make check-setup`` ran ``flow/platform.sh`` into an empty folder, compared the result with the kit and with
``build/platform/asap7_7m``, and checked the routed GDS and its copy in the folder:

::

   pass: 196 files and 1 links of the kit are in the view, all but the intended four unchanged
   pass: lef/asap7_tech_1x_201209.lef differs from the kit only by 10 blocks removed
     removed: LAYER V7, LAYER M8, LAYER V8, LAYER M9, VIA VIA9Pad, VIA VIA89, VIA VIA78, VIARULE Pad_M9, VIARULE M9_M8, VIARULE M8_M7
   pass: openRoad/make_tracks.tcl differs from the kit only by 2 lines removed
   pass: setRC.tcl differs from the kit only by 2 lines removed
   pass: rcx_patterns.rules differs from the kit only by 146 tables removed
   pass: rcx_patterns.rules has 8 levels, the pad level renumbered to 8
   pass: the view equals the flow's own view /work/main/build/platform/asap7_7m
   gds layers: no shape on V7 75, M8 80, V8 85, M9 90 in .../base/6_final.gds
   gds layers: no shape on V7 75, M8 80, V8 85, M9 90 in /work/main/build/handoff/parapet_rxa.gds

Faulty inputs
-------------

``make test-readin`` made each faulty view with ``tests/cases/readin_bad.py`` from the good one, put it into a
copy of the folder with fresh checksums, and required the trial to fail in its GDS stage alone, and the
set-up check to fail on a changed wire value:

::

   moved-pin: pass, the trial failed in its GDS stage: FAIL: M4 pin shapes of 388 pins agree between GDS and LEF, 2 areas differ, first at (0,99.264;0.084,99.288)
   m8-shape: pass, the trial failed in its GDS stage: FAIL: no shape on M8, V7, V8, M9: 1 on M8 (80/0)
   wire-value: pass, the set-up check failed: FAIL: setRC.tcl differs from the kit only by 2 lines removed; first other difference at line 4

Not checked
-----------

The kit was the one installed on the machine, taken as clean because no target writes to it, and it was not
installed afresh. The top was linked but not placed or routed, and only in R0. The merged GDS had no DRC or
LVS of its own. The shift mode has no model, so the scan pins were timed only in the block's own
constraints (``make check-handoff``: worst shift setup slack 4,792 ps at SS, hold 10.6 ps at FF). The reset
pins were not compared, because the block bounds them by a maximum delay rather than a budget. The
tolerance rests on these two models only, and the trial must be run again on the next layout.
