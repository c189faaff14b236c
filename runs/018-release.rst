018: release 1.3
================

Release 1.3 is commit cb7e67a, the layout of run 017 with its sign-off figures recorded in
``runs/signoff.csv``. The release run cloned the repository, checked out that commit into a new folder
with an empty build folder and ran ``make signoff``, which rebuilt the seven-metal view, synthesis and the
layout to GDS, with the spare cells, ran the whole sign-off command and the project's own checks on the
final DEF. The sign-off command was then run again on the same build with ``--release``, the hand-off
folder was built and read in as the chip team would, and the metal-only change stage laid out the trial
and refused the change it cannot carry.

The rebuilt layout is run 017's: the final DEF, the final netlist, the SPEF and the synthesis netlist equal
those of run 017 byte for byte. The record check found every recorded figure of run 017 again.

make signoff
------------

``make signoff THREADS=10`` took 27.3 minutes from the empty build folder and ended with exit 0:

::

   PASS  slack        36 of 36 items passed, 274 s
   PASS  bench        16 of 16 items passed, 389 s
   PASS  drc          3 of 3 items passed, 784 s
   PASS  rtl          7 of 7 items passed, 869 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 975 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 8.86 PASS
   own-utilization  pass  utilization_pct 64.32 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS
   own checks on .../build/flow/results/asap7/parapet_rxa/base/6_final.def: 5 passed, 0 failed

The sign-off command with --release
-----------------------------------

The sign-off command then ran on the same build with ``--release`` (22.1 minutes at ``-j 8``) and found
nothing open:

::

   PASS  slack        36 of 36 items passed, 323 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  clocks       16 of 16 items passed, 1315 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The open items below are not sign-off items: each is a figure or a limit of
the design that this record and the README state.

Hand-off
--------

``make -k handoff check-handoff readin-trial check-setup test-readin`` ran on the release build in 7.0
minutes and every target passed. The LEF abstract, both Liberty models, the netlist and the SPEF equal run
017's byte for byte.

::

   hand-off check: all passed
   pass: parapet_rxa_func.sdc ss max worst slack 43.462234
   pass: parapet_rxa_func.sdc ff min worst slack 2.464307
   read-in trial of /work/release13/build/handoff: 10 stages passed, 0 failed
   pass: the view equals the flow's own view /work/release13/build/platform/asap7_7m
   gds layers: no shape on V7 75, M8 80, V8 85, M9 90 in /work/release13/build/handoff/parapet_rxa.gds
   moved-pin: pass, the trial failed in its GDS stage: FAIL: M4 pin shapes of 388 pins agree between GDS and LEF, 1 areas differ, first at (0,3.168;0.084,3.192)
   m8-shape: pass, the trial failed in its GDS stage: FAIL: no shape on M8, V7, V8, M9: 1 on M8 (80/0)
   wire-value: pass, the set-up check failed: FAIL: setRC.tcl differs from the kit only by 2 lines removed; first other difference at line 4

Spares, metal-only changes and the random-cycle points
------------------------------------------------------

On the release build ``make -C flow eco ECO=eco/trial.eco`` laid out the trial again, and its final DEF,
netlist and SPEF equal those of run 017's trial byte for byte. ``make -C flow eco-refusal`` passed:

::

   eco: refused line 4, 'gate match_1 XNOR2 A=hdr_data[206] B=hdr_data[212] Y=eco_match_1': the nearest free spare XNOR2, spare_21_xnor2_0, lies 22.3 um from the centre (0.7, 41.5) of the gate's pins, beyond the reach of 20 um
   eco-refusal: the stage refused eco/refused.eco, as it must

``make equivalence-final`` took the points of the release run's ``rtl/points.txt`` and proved them on
the release's final netlist:

::

   equivalence-final: PASS, 16 of 16 points proven

The sign-off of the trial variant was not run again on the release build. Its layout equals that of run
017's trial, which passed it.

CI
--

``.ci/run`` passed in a fresh clone of commit cb7e67a with an empty ``HOME`` in 22.6 minutes: the
sign-off command's function checks with coverage and mutants, the flow through placement with its
checks, the equivalence check of the placed netlist, early sign-off, the self-tests of the project's own
checks with the spare stage's test, and the models.

After the release, commits 93b3a7c and 21087bb make every stage of synthesis and layout depend on a stamp
of its inputs' checksums instead of their dates. A fresh clone of 21087bb rebuilt the same final DEF,
netlist, SPEF and synthesis netlist as the release with ``make final`` in 3.8 minutes. A second
``make final``, and another after every file of the checkout was touched, redid nothing. CI passed at
21087bb in 20.1 minutes. The other later commits change documents only.

Open at the release
-------------------

- With no header traffic 0.865 checks a cycle, set by the eight credits and the sweep; while many ranges
  go back into the heap, the heap's one operation a cycle sets the rate.
- Utilization of the frozen outline is 64.32%, 0.94 points of it spare cells, above the 50% at which it was
  sized at RTL freeze.
- Hold at FF is met by 2.4 ps on ``ts_time[6]``; every other end keeps at least 6.6 ps.
- 29 gcell edges of the final global route are up to three tracks over their adjusted capacity, below the
  context RAM; detailed routing has no marker.
- A 16-bit multiplexer change with every bit at one spot can find its second cluster beyond the reach.
- The sign-off command's ``rtl`` check leaves sixteen compare points to random cycles and keeps its note;
  ``make equivalence-synth`` and ``make equivalence-final`` prove them.
- Macro timing and power are estimates on the kit's typical-only SRAM views with a 10% derate.
- Mutant survivors 3, 17 and 20, with their answers in run 015's record.
- The timing models' delay arcs carry no on-chip variation; the chip derates the instances by 5%.
- The DRC deck ran on 50 of the die's 247 windows, as the sign-off command does at this size.
