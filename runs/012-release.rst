012: release 1.0
================

Release 1.0 is commit 6352f24, tagged ``1.0``. The release run checked out that commit into a new folder
with an empty build folder and ran ``make signoff``, which rebuilt the seven-metal view, synthesis and the
layout to GDS, ran the whole sign-off command and the project's own checks on the final DEF. The sign-off
command was then run again on the same build with ``--release``, and the hand-off folder was built and read
in as the chip team would.

The rebuilt layout is run 011's: the flow repeats exactly at its fixed thread count, and the flow's own
final report gives the same figures (setup +23.78 ps at SS, hold +9.21 ps at FF, two gcell edges one track
over their adjusted capacity, no router marker), and the sign-off command's record check finds every
recorded figure of run 011 again.

A first release run, of commit 541e626, also ended in SIGNOFF PASS with the record check passed, but
``make signoff`` then ran the own checks on the placed DEF, which ``make final`` does not write, and they
failed for want of it (``slvt_share_pct unknown FAIL (cannot read .../3_place.def``). Run by hand on that
build's final DEF they passed (SLVT 1.91%, utilization 68.57%, 16 chains spread 0.10%, all shifted, no
unknown control output). Commit 6352f24 points ``make signoff`` at the final DEF, and the run was repeated
from a clean checkout. A ``--release`` run started beside that first run was killed by the kernel for
memory (exit 137) and gave no verdict; the one below ran alone.

make signoff
------------

``make signoff`` took 28.6 minutes from the empty build folder and ended with exit 0:

::

   PASS  electrical   13 of 13 items passed, 347 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  drc          3 of 3 items passed, 1217 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  clocks       16 of 16 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 1426 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 1.91 PASS
   own-utilization  pass  utilization_pct 68.57 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS
   own checks on .../build/flow/results/asap7/parapet_rxa/base/6_final.def: 5 passed, 0 failed

The figures equal run 011's (setup +37.4 ps at SS, hold +8.8 ps at FF, 70.5 mW, 58,456 cells at
synthesis), which the record check compared with ``runs/signoff.csv``.

The sign-off command with --release
-----------------------------------

The sign-off command then ran alone on the same build with ``--release`` (19.3 minutes) and found nothing
open:

::

   PASS  slack        36 of 36 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 1039 s
   PASS  clocks       16 of 16 items passed, 1155 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The open items below are not sign-off items: each is a figure or a limit of
the design that this record and the README state.

Hand-off
--------

``make handoff check-handoff readin-trial check-setup test-readin`` ran on the build of the first release
run (commit 541e626), whose final DEF, netlist, SPEF and SDC equal those of the release build byte for
byte; the paths below are that build's. The hand-off
folder ``build/handoff`` holds the GDS, the LEF abstract, Liberty at SS and FF, the gate and power-aware
netlists, SPEF, the SDC of both modes, ``flow/platform.sh`` with ``flow/check_platform.sh`` and
``SETUP.txt``, and ``SHA256SUMS``; no file of the kit. Its netlist, LEF and SPEF equal those built from run
011's layout byte for byte; the GDS was not compared that way.

::

   hand-off check: all passed
   pass: parapet_rxa_func.sdc ss max worst slack 24.008684
   pass: parapet_rxa_func.sdc ff min worst slack 8.258352
   read-in trial of /work/release/build/handoff: 10 stages passed, 0 failed
   pass: SS: worst setup slack at a budget 77.48 ps (port0_rtx_data[57])
   pass: FF: worst hold slack at a budget 11.57 ps (port0_hdr_data[132])
   pass: FF: model at most 15 ps tighter than the block, tightest -5.93 ps (setup of port0_pl_ready: model 326.228088, block 332.156403)
   pass: SS: model at most 5 ps looser than the block, loosest 3.05 ps (hold of port0_ts_time[6]: model 79.074272, block 76.019676)
   pass: 196 files and 1 links of the kit are in the view, all but the intended four unchanged
   pass: the view equals the flow's own view /work/release/build/platform/asap7_7m
   gds layers: no shape on V7 75, M8 80, V8 85, M9 90 in /work/release/build/handoff/parapet_rxa.gds
   moved-pin: pass, the trial failed in its GDS stage: FAIL: M4 pin shapes of 388 pins agree between GDS and LEF, 2 areas differ, first at (0,81.408;0.084,81.432)
   m8-shape: pass, the trial failed in its GDS stage: FAIL: no shape on M8, V7, V8, M9: 1 on M8 (80/0)
   wire-value: pass, the set-up check failed: FAIL: setRC.tcl differs from the kit only by 2 lines removed; first other difference at line 4

The set-up script, run from the installed kit into an empty folder, regenerated the view that the flow
used, with only the intended removals of M8, M9, V7 and V8 from the technology LEF, the tracks, the wire
resistances and the extraction rules, and neither the routed GDS nor its copy in the folder holds a shape
on M8, V7, V8 or M9 (exit criterion 2). The trial read the folder alone into an empty build folder, linked
a top of two instances at SS and at FF and met every port budget (exit criterion 3 as far as this
repository can show it; the chip team's own read-in is not part of it). The kit was the installed one; it
was not reinstalled for the trial.

Pictures
--------

The final layout (``doc/parapet_rxa_final.png``) and the placed layout with its macros named
(``doc/parapet_rxa_placed.png``) were made from run 011's layout, which the release run rebuilt.

Open at the release
-------------------

- Requests leave at most every other cycle with credit in every cycle, because checks enter H1 two cycles
  apart (design review T3); the heap takes an operation in every cycle.
- Utilization of the frozen outline is 68.6%, above the 50% at which it was sized at RTL freeze.
- Two gcell edges of the final global route are one track over their adjusted capacity, with free tracks;
  detailed routing has no marker.
- Macro timing and power are estimates on the kit's typical-only SRAM views with a 10% derate.
- Mutant survivors 2, 17, 20, 29 and 97, with their answers in run 011's record.
- The timing models' delay arcs carry no on-chip variation; the chip derates the instances by 5%.
- The DRC deck ran on 50 of the die's 247 windows, as the sign-off command does at this size.
