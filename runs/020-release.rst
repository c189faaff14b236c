020: release 1.4
================

Release 1.4 is commit eb5b4d2, the metal-only change of run 019 on the layout of release 1.3, with its
sign-off figures recorded in ``runs/signoff.csv`` under ``parapet_rxa_eco``. The release run cloned the
repository, checked out that commit into a new folder with an empty build folder and ran ``make signoff``.
That rebuilt the seven-metal view, synthesis and release 1.3's layout to GDS from the repository's RTL and
flow, compared that layout with release 1.3, applied the change's patch to a copy of the RTL and
testbench, synthesized the copy, laid out the change list, ran the whole sign-off command on the changed
layout and the project's own checks on its final DEF. The sign-off command was then run again on the same
build with ``--release``, and the hand-off folder of the change was built and read in as the chip team
would.

A first release run at commit 0da2622 passed the same way (``make signoff`` in 29.7 minutes, ``--release``
SIGNOFF PASS, hand-off passed, CI passed in 22.4 minutes). Two testbench cases of the review were then added
to the change's patch (design review, D8 and D9), which made eb5b4d2 the release; its run is recorded
below.

The rebuilt start equals release 1.3 byte for byte, and the changed layout equals run 019's: the final DEF,
netlist and SPEF of the variant, the synthesis netlist of the patched copy and the mask report are the same
files. The record check found every recorded figure of run 019 again.

make signoff
------------

``make signoff THREADS=8`` took 28.1 minutes from the empty build folder and ended with exit 0:

::

   pass  1_2_yosys.v  cb83c0e60559ed09ed6fa6003c3e9c1c5976303aa4a03e8fd427ee68c3f1eb0f
   pass  6_final.def  14b61dc37ec0406f5b34d8ffbe1c778357c60a3bcae861774317de4079c53031
   pass  6_final.v  42904299a90d63a905938e6bd3c24152bd36411c1e921c7ddd8fc07c6dd4f013
   pass  6_final.spef  c74b490160973bbff3d66feee0e7fe00fcac1c3f12771583051fe02eaeb811ad
   check-start: the start equals release 1.3
   PASS  frozen       21 of 21 items passed, 189 s
   PASS  slack        36 of 36 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  bench        16 of 16 items passed, 664 s
   PASS  rtl          7 of 7 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1126 s
   PASS  gatesim      24 of 24 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1246 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 8.86 PASS
   own-utilization  pass  utilization_pct 64.32 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS
   own checks on .../build/flow/results/asap7/parapet_rxa/eco_drop_disable/6_final.def: 5 passed, 0 failed

The sign-off command with --release
-----------------------------------

The sign-off command then ran on the same build with ``--release`` (24.3 minutes at ``-j 8``) and found
nothing open:

::

   PASS  frozen       21 of 21 items passed, 204 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  drc          3 of 3 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  mutants      2 of 2 items passed, 1253 s
   PASS  clocks       16 of 16 items passed, 1445 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The open items below are not sign-off items: each is a figure or a limit of
the design that this record and the README state.

Hand-off
--------

``make -k handoff check-handoff readin-trial check-setup test-readin HANDOFF_VARIANT=eco_drop_disable`` ran
on the release build in 7.7 minutes and every target passed. The LEF abstract, both Liberty models, both
netlists, the SPEF and both SDCs equal those of run 019 and of the first release run byte for byte, and the
LEF abstract and the mission-mode SDC equal release 1.3's (run 018's build). The GDS of the two release runs
differs only in the dates of its library and structure records.

::

   hand-off check: all passed
   pass: parapet_rxa_func.sdc ss max worst slack 41.931347
   pass: parapet_rxa_func.sdc ss min worst slack 7.256223
   pass: parapet_rxa_func.sdc ff min worst slack 2.459977
   read-in trial of /work/release14b/build/handoff_eco_drop_disable: 10 stages passed, 0 failed
   readin setup: all passed
   moved-pin: pass, the trial failed in its GDS stage: FAIL: M4 pin shapes of 388 pins agree between GDS and LEF, 1 areas differ, first at (0,3.168;0.084,3.192)
   m8-shape: pass, the trial failed in its GDS stage: FAIL: no shape on M8, V7, V8, M9: 1 on M8 (80/0)
   wire-value: pass, the set-up check failed: FAIL: setRC.tcl differs from the kit only by 2 lines removed; first other difference at line 4

``make compare-models HANDOFF_VARIANT=eco_drop_disable``, run in the first release run against release
1.3's folder of run 018, gave the figures of run 019: 52 of 606 arcs at SS and 37 at FF moved by more than
0.5 ps, by at most 14.89 ps (SS) and 3.44 ps (FF), and the clock to ``scan_out[4]`` has a table of another
size at SS. The models of this run are those files byte for byte.

CI
--

CI ran in a fresh clone of commit eb5b4d2 with an empty ``HOME`` (``.ci/run``) and passed in 22.8 minutes.
Its function checks ran on the patched copy of release 1.4's RTL and testbench (lock, design, bench,
coverage and mutants passed), and its flow ran release 1.3's RTL through placement with its checks, the
equivalence proof and the early sign-off.

Not run or open
---------------

The open items of run 019 stand: the 16 points that the ``rtl`` check leaves to random cycles are not
proven on the changed netlist itself, the DRC deck ran on 50 of the die's 247 windows, and the change took
every buffer and inverter of the four spare clusters nearest the margin registers. ``make signoff-base``,
the sign-off of release 1.3's own layout, was not run again: its layout is the start, which
``make check-start`` found equal to release 1.3, signed off in run 018.
