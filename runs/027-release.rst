027: release 2.1
================

Release 2.1 is commit 7ab1fde. It holds two designs of the cell ``parapet_rxa``: the base, whose layout is
release 2.0's (run 024), and the derivative ``parapet_rxa_ctx64`` of run 026. The release run cloned the
repository into a new folder with an empty build folder and ran ``make signoff THREADS=8``, which rebuilt
the seven-metal view, both designs' synthesis and layouts to GDS, ran the whole sign-off command and the
project's own checks on each final DEF, checked the base's layout against release 2.0's, and laid the
trial change out on the base and ran the refusal. The sign-off command was then run on the same build with
``--release`` for each design, and the derivative's hand-off folder was built and read in as the chip team
would.

The rebuilt layouts are those of the runs they come from: the base's synthesis netlist, final DEF, final
netlist and SPEF equal release 2.0's byte for byte (``make check-base``), and the derivative's equal run
026's. The record check found every recorded figure again in both.

make signoff
------------

``make signoff THREADS=8`` took 57.1 minutes from the empty build folder and ended with exit 0:

::

   PASS  slack        36 of 36 items passed, 295 s
   PASS  bench        16 of 16 items passed, 872 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  clocks       16 of 16 items passed, 1426 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 15.44 PASS
   own-utilization  pass  utilization_pct 65.36 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS
   base check: all 4 files equal release 2.0's
   base check test: the check failed a DEF with one byte changed, as it must
   eco-refusal: the stage refused eco/refused.eco, as it must
   PASS  slack        36 of 36 items passed, 244 s
   PASS  bench        16 of 16 items passed, 496 s
   PASS  ir           2 of 2 items passed, 945 s
   PASS  drc          3 of 3 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  clocks       16 of 16 items passed, 1275 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 13.10 PASS
   own-utilization  pass  utilization_pct 65.39 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

The ``lock`` check found no locked limits beside the new folder and compared nothing there. In the
project's own checkout it compares them, and it passed in run 026.

The sign-off command with --release
-----------------------------------

``signoff run signoff/parapet_rxa.toml --release -j 6`` then ran on the same build (28.9 minutes), and
``signoff run signoff/parapet_rxa_ctx64.toml --release -j 6`` (26.9 minutes), partly beside it
and the hand-off targets. Both found nothing open:

::

   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The open items that the README lists are figures and limits of the designs,
not sign-off items.

Hand-off of the derivative
--------------------------

``make handoff`` built the base's folder, and ``make -k CONFIGURATION=parapet_rxa_ctx64 handoff
check-handoff readin-trial check-setup test-readin compare-abstract test-compare-abstract compare-models``
ran on the release build in 7.1 minutes, and every target passed. The derivative's LEF abstract equals
release 2.0's byte for byte.

::

   hand-off check: all passed
   read-in trial of .../release21/build/ctx64/handoff: 10 stages passed, 0 failed
   readin setup: all passed
   gds layers: no shape on V7 75, M8 80, V8 85, M9 90 in .../release21/build/ctx64/handoff/parapet_rxa.gds
   moved-pin: pass, the trial failed in its GDS stage: FAIL: M4 pin shapes of 388 pins agree between GDS and LEF, 1 areas differ, first at (0,3.168;0.084,3.192)
   m8-shape: pass, the trial failed in its GDS stage: FAIL: no shape on M8, V7, V8, M9: 1 on M8 (80/0)
   wire-value: pass, the set-up check failed: FAIL: setRC.tcl differs from the kit only by 2 lines removed; first other difference at line 4
   lef compare: outline and 559 pins equal, obstructions equal
   test-compare-abstract: pass, the comparison failed: differs: pin hdr_valid: 1 shapes only in the first, 1 only in the second

``compare-models`` set the derivative's models against the base's arc by arc. Each model has eight tables that
the other lacks, the rise and fall of the setup and hold of ``scan_in[0]`` and ``scan_in[3]``, whose capture
clocks swapped with the chains, and every shared arc moved by more than 0.5 ps; the document "Parapet-RXA integration notes",
section Derivative parapet_rxa_ctx64, tabulates the largest moves.

CI
--

A clean clone of the same commit ran ``.ci/run`` with an empty ``HOME`` in 22.0 minutes and passed. The
derivative's part ran beside the models:

::

   ci-synth         pass    39 s
   ci-place         pass    51 s
   check-flow       pass     4 s
   ci-floorplan     pass    71 s
   equivalence      pass    60 s
   early-signoff    pass   199 s
   ci-ctx64         pass   424 s  parapet_rxa_ctx64
   1 passed, 0 failed
