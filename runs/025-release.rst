025: release 2.0
================

Release 2.0 is commit 4ccd9db, the layout of run 024 with its sign-off figures recorded in
``runs/signoff.csv``. The release run cloned the repository, checked out that commit into a new folder with
an empty build folder and ran ``make signoff THREADS=8``, which rebuilt the seven-metal view, synthesis and
the layout to GDS, ran the whole sign-off command and the project's own checks on the final DEF, laid the
trial change out and ran the refusal. The sign-off command was then run again on the same build with
``--release``, and the hand-off folder was built and read in as the chip team would.

The rebuilt layout is run 024's: the synthesis netlist, the final DEF, the final netlist and the SPEF equal
those of run 024 byte for byte, and the record check found every recorded figure again.

make signoff
------------

``make signoff THREADS=8`` took 30.3 minutes from the empty build folder and ended with exit 0:

::

   PASS  slack        36 of 36 items passed, 262 s
   PASS  bench        16 of 16 items passed, 668 s
   PASS  power        4 of 4 items passed, 922 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 1098 s
   PASS  rtl          7 of 7 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  clocks       16 of 16 items passed, 1382 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 15.44 PASS
   own-utilization  pass  utilization_pct 65.36 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS
   eco-refusal: the stage refused eco/refused.eco, as it must

The ``lock`` check found no locked limits beside the new folder and compared nothing there. In the
project's own checkout it compares them, and it passed in run 024.

The sign-off command with --release
-----------------------------------

``signoff run signoff/parapet_rxa.toml --release -j 8`` then ran on the same build (28.1 minutes) and found
nothing open:

::

   PASS  slack        36 of 36 items passed, 263 s
   PASS  rtl          7 of 7 items passed, 656 s
   PASS  drc          3 of 3 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  mutants      2 of 2 items passed, 1173 s
   PASS  clocks       16 of 16 items passed, 1676 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The open items that the README lists are figures and limits of the design,
not sign-off items.

Hand-off
--------

``make -k handoff check-handoff readin-trial check-setup test-readin`` ran on the release build in 7.4
minutes and every target passed. The LEF abstract equals release 1.4's byte for byte.

::

   hand-off check: all passed
   read-in trial of .../release20/build/handoff: 10 stages passed, 0 failed
   readin setup: all passed
   gds layers: no shape on V7 75, M8 80, V8 85, M9 90 in .../release20/build/handoff/parapet_rxa.gds
   moved-pin: pass, the trial failed in its GDS stage: FAIL: M4 pin shapes of 388 pins agree between GDS and LEF, 1 areas differ, first at (0,3.168;0.084,3.192)
   m8-shape: pass, the trial failed in its GDS stage: FAIL: no shape on M8, V7, V8, M9: 1 on M8 (80/0)
   wire-value: pass, the set-up check failed: FAIL: setRC.tcl differs from the kit only by 2 lines removed; first other difference at line 4

CI
--

A clean clone of the same commit ran ``.ci/run`` with an empty ``HOME`` in 22.8 minutes and passed
("1 passed, 0 failed"). Its flow steps:

::

   place            pass    96 s
   check-flow       pass     3 s
   equivalence      pass    66 s
   early-signoff    pass   206 s
   ci-flow          pass   442 s

Not run on the release build: ``make equivalence-final`` and the two further DRC draws, which ran on run
024's build of the same layout.
