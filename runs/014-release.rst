014: release 1.1
================

Release 1.1 is commit 4a3ef50, the layout of run 013 (try o) with its sign-off figures recorded in
``runs/signoff.csv``. The release run cloned the repository, checked out that commit into a new folder
with an empty build folder and ran ``make signoff``, which rebuilt the seven-metal view, synthesis and the
layout to GDS, ran the whole sign-off command and the project's own checks on the final DEF. The
sign-off command was then run again on the same build with ``--release``, and the hand-off folder was
built and read in as the chip team would.

The rebuilt layout is run 013's: the final DEF equals that of try o byte for byte, although the release
run used ten threads and try o six, and the GDS differs only in the dates of its library and structure
records. The record check found every recorded figure of run 013 again.

make signoff
------------

``make signoff THREADS=10`` took 25.0 minutes from the empty build folder and ended with exit 0:

::

   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 3.94 PASS
   own-utilization  pass  utilization_pct 62.98 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS
   own checks on .../build/flow/results/asap7/parapet_rxa/base/6_final.def: 5 passed, 0 failed

The sign-off command with --release
-----------------------------------

The sign-off command then ran on the same build with ``--release`` (23.6 minutes at ``-j 8``) and found
nothing open:

::

   PASS  slack        36 of 36 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 1092 s
   PASS  clocks       16 of 16 items passed, 1405 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The open items below are not sign-off items: each is a figure or a limit of
the design that this record and the README state.

Hand-off
--------

``make -k handoff check-handoff readin-trial check-setup test-readin`` ran on the release build. The
hand-off folder holds the GDS, the LEF abstract, Liberty at SS and FF, the gate and power-aware netlists,
SPEF, the SDC of both modes, ``flow/platform.sh`` with ``flow/check_platform.sh`` and ``SETUP.txt``, and
``SHA256SUMS``; no file of the kit. Its netlist, LEF and SPEF equal those built from try o's layout byte
for byte.

::

   hand-off check: all passed
   pass: parapet_rxa_func.sdc ss max worst slack 27.261971
   pass: parapet_rxa_func.sdc ff min worst slack 5.583173
   read-in trial of /work/release11/build/handoff: 8 stages passed, 2 failed
   pass: SS: worst setup slack at a budget 76.79 ps (port0_cr_valid)
   pass: FF: worst hold slack at a budget 8.80 ps (port0_hdr_data[199])
   FAIL: SS: model at most 5 ps looser than the block, loosest 5.44 ps (hold of port0_hdr_data[250]: model 58.781815, block 53.345913)
   FAIL: FF: model at most 5 ps looser than the block, loosest 5.71 ps (hold of port0_hdr_data[255]: model 28.626045, block 22.918653)
   pass: 196 files and 1 links of the kit are in the view, all but the intended four unchanged
   pass: the view equals the flow's own view /work/release11/build/platform/asap7_7m
   gds layers: no shape on V7 75, M8 80, V8 85, M9 90 in /work/release11/build/handoff/parapet_rxa.gds

The set-up script, run from the installed kit into an empty folder, regenerated the view that the flow
used, with only the intended removals of M8, M9, V7 and V8, and neither the routed GDS nor its copy in the
folder holds a shape on M8, V7, V8 or M9 (exit criterion 2). The read-in trial linked a top of two
instances at SS and at FF and met every port budget, but its own bound on the models failed: on the hold
of four ``hdr_data`` pins the Liberty models read up to 5.44 ps (SS) and 5.71 ps (FF) looser than the
block, against the 5 ps allowed. The integration notes ask the chip team for 6 ps of extra hold margin on
``hdr_data`` until the models are rebuilt within the bound. This is open.

``test-readin`` of commit 4a3ef50 then failed as well, because it required the trial of each faulty view
to fail in its GDS stage alone, and every trial now also fails in the two timing stages that the trial of
the real folder fails. Commit e57078c changes it to require the GDS stage to fail and no stage
beyond those that the trial of the real folder fails, and it was run again on the release build with that
file:

::

   moved-pin: pass, the trial failed in its GDS stage: FAIL: M4 pin shapes of 388 pins agree between GDS and LEF, 1 areas differ, first at (0,3.36;0.084,3.384)
   moved-pin: as the trial of the hand-off folder itself, it also failed in timing-FF timing-SS
   m8-shape: pass, the trial failed in its GDS stage: FAIL: no shape on M8, V7, V8, M9: 1 on M8 (80/0)
   m8-shape: as the trial of the hand-off folder itself, it also failed in timing-FF timing-SS
   wire-value: pass, the set-up check failed: FAIL: setRC.tcl differs from the kit only by 2 lines removed; first other difference at line 4

Pictures
--------

The final layout (``doc/parapet_rxa_final.png``) and the placed layout with its macros named
(``doc/parapet_rxa_placed.png``) were made from try o's layout, which the release run rebuilt.

CI
--

``.ci/run`` passed in a fresh clone of commit 4f20d03 with an empty ``HOME`` in 16.3 minutes, and again
in a fresh clone of commit d55101e in 13.5 minutes: the sign-off command's function checks with coverage
and mutants, the flow through placement with its checks, the equivalence check of the placed netlist
(exit 0 after 18 s), early sign-off, the self-tests of the project's own checks and the models. Later
commits change documents only.

Open at the release
-------------------

- Requests leave at most every other cycle with credit in every cycle, because checks enter H1 two cycles
  apart (design review T3); the heap takes an operation in every cycle.
- Utilization of the frozen outline is 63.0%, above the 50% at which it was sized at RTL freeze.
- The Liberty models read the hold of four ``hdr_data`` pins up to 5.71 ps looser than the block, over the
  read-in trial's bound of 5 ps.
- Two gcell edges of the final global route are one track over their adjusted capacity, with free tracks;
  detailed routing has no marker.
- Macro timing and power are estimates on the kit's typical-only SRAM views with a 10% derate.
- Mutant survivors 3, 17, 20 and 95, with their answers in run 013's record.
- The timing models' delay arcs carry no on-chip variation; the chip derates the instances by 5%.
- The DRC deck ran on 50 of the die's 247 windows, as the sign-off command does at this size.
