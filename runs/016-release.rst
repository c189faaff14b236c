016: release 1.2
================

Release 1.2 is commit f15994a, the layout of run 015 (try d) with its sign-off figures recorded in
``runs/signoff.csv``. The release run cloned the repository, checked out that commit into a new folder
with an empty build folder and ran ``make signoff``, which rebuilt the seven-metal view, synthesis and the
layout to GDS, ran the whole sign-off command and the project's own checks on the final DEF. The
sign-off command was then run again on the same build with ``--release``, and the hand-off folder was
built and read in as the chip team would.

The rebuilt layout is run 015's: the final DEF equals that of try d byte for byte, and so do the hand-off
netlist, LEF, SPEF and both Liberty models. The record check found every recorded figure of run 015
again.

make signoff
------------

``make signoff THREADS=10`` took 25.4 minutes from the empty build folder and ended with exit 0:

::

   PASS  slack        36 of 36 items passed, 217 s
   PASS  bench        16 of 16 items passed, 572 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 876 s
   PASS  rtl          7 of 7 items passed, 894 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 2.91 PASS
   own-utilization  pass  utilization_pct 63.38 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS
   own checks on .../build/flow/results/asap7/parapet_rxa/base/6_final.def: 5 passed, 0 failed

The sign-off command with --release
-----------------------------------

The sign-off command then ran on the same build with ``--release`` (20.0 minutes at ``-j 8``) and found
nothing open:

::

   PASS  slack        36 of 36 items passed, 263 s
   PASS  drc          3 of 3 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1075 s
   PASS  clocks       16 of 16 items passed, 1166 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The open items below are not sign-off items: each is a figure or a limit of
the design that this record and the README state.

Hand-off
--------

``make -k handoff check-handoff readin-trial check-setup test-readin`` ran on the release build in 6.1
minutes and every target passed:

::

   hand-off check: all passed
   pass: parapet_rxa_func.sdc ss max worst slack 26.533886
   pass: parapet_rxa_func.sdc ff min worst slack 7.179271
   read-in trial of /work/release12/build/handoff: 10 stages passed, 0 failed
   pass: SS: worst setup slack at a budget 76.89 ps (port0_cr_valid)
   pass: SS: model at most 5 ps looser than the block, loosest 1.08 ps (hold of port0_cr_valid: model 105.969193, block 104.893356)
   pass: FF: worst hold slack at a budget 9.71 ps (port0_ts_time[31])
   pass: FF: model at most 5 ps looser than the block, loosest 1.78 ps (hold of port0_cr_valid: model 50.125305, block 48.344425)
   pass: the view equals the flow's own view /work/release12/build/platform/asap7_7m
   gds layers: no shape on V7 75, M8 80, V8 85, M9 90 in /work/release12/build/handoff/parapet_rxa.gds
   moved-pin: pass, the trial failed in its GDS stage: FAIL: M4 pin shapes of 388 pins agree between GDS and LEF, 1 areas differ, first at (0,3.264;0.084,3.288)
   m8-shape: pass, the trial failed in its GDS stage: FAIL: no shape on M8, V7, V8, M9: 1 on M8 (80/0)
   wire-value: pass, the set-up check failed: FAIL: setRC.tcl differs from the kit only by 2 lines removed; first other difference at line 4

The read-in trial, which failed its own bound on the models in release 1.1, passes: the models read at
most 1.08 ps (SS) and 1.78 ps (FF) looser than the block, against the 5 ps allowed, and every port budget
is met at both corners. The set-up script regenerated the view that the flow used, and neither the routed
GDS nor its copy in the folder holds a shape on M8, V7, V8 or M9. The faulty views of ``test-readin``
failed as they must, each in its GDS stage or set-up check alone.

CI
--

``.ci/run`` passed in a fresh clone of commit f15994a with an empty ``HOME`` in 20.9 minutes: the
sign-off command's function checks with coverage and mutants, the flow through placement with its
checks, the equivalence check of the placed netlist, early sign-off, the self-tests of the project's own
checks and the models, the header pipeline model now taking 188 s of it. Later commits change documents
only.

Open at the release
-------------------

- With no header traffic 0.865 checks a cycle, set by the eight credits and the sweep; while many ranges
  go back into the heap, the heap's one operation a cycle sets the rate.
- Utilization of the frozen outline is 63.4%, above the 50% at which it was sized at RTL freeze.
- 20 gcell edges of the final global route are one track over their adjusted capacity, with free tracks;
  detailed routing has no marker.
- The sign-off command's ``rtl`` check leaves sixteen compare points to random cycles; ``make
  equivalence-synth`` proves them on the synthesis netlist (run 015).
- Macro timing and power are estimates on the kit's typical-only SRAM views with a 10% derate.
- Mutant survivors 3, 17 and 20, with their answers in run 015's record.
- The timing models' delay arcs carry no on-chip variation; the chip derates the instances by 5%.
- The DRC deck ran on 50 of the die's 247 windows, as the sign-off command does at this size.
