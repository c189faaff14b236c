030: release 2.2
================

Release 2.2 is commit f3c84f2. It holds two designs of the cell ``parapet_rxa``: the base, whose layout is
release 2.0's (run 024), and the derivative ``parapet_rxa_ctx64`` of run 029, a drop-in for release 2.0's
slot. The release run cloned the repository into a new folder with an empty build folder and ran ``make
signoff THREADS=8``, which rebuilt the seven-metal view, both designs' synthesis and layouts to GDS, ran the
whole sign-off command and the project's own checks on each final DEF, checked the base's layout against
release 2.0's, and laid the trial change out on the base and ran the refusal. The sign-off command was then
run on the same build with ``--release`` for each design.

The rebuilt layouts are those of the runs they come from: the base's synthesis netlist, final DEF, final
netlist and SPEF equal release 2.0's byte for byte (``make check-base``), and the derivative's equal run
029's. The record check found every recorded figure again in both.

make signoff
------------

``make signoff THREADS=8`` took 81.7 minutes from the empty build folder, beside the DRC draws of run 029
and a CI run, and ended with exit 0:

::

   PASS  slack        36 of 36 items passed, 345 s
   PASS  bench        16 of 16 items passed, 460 s
   PASS  drc          3 of 3 items passed, 1324 s
   PASS  ir           2 of 2 items passed, 1464 s
   PASS  mutants      2 of 2 items passed, 1621 s
   PASS  clocks       16 of 16 items passed, 1885 s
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
   PASS  bench        16 of 16 items passed, 359 s
   PASS  slack        36 of 36 items passed, 820 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1283 s
   PASS  mutants      2 of 2 items passed, 1421 s
   PASS  clocks       16 of 16 items passed, 2088 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-slvt         pass  slvt_share_pct 14.34 PASS
   own-utilization  pass  utilization_pct 65.46 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

The ``lock`` check found no locked limits beside the new folder and compared nothing there. In the
project's own checkout ``signoff lock`` compares them, and it passed.

The sign-off command with --release
-----------------------------------

``signoff run signoff/parapet_rxa.toml --release -j 4`` then ran on the same build (44.7 minutes), and
``signoff run signoff/parapet_rxa_ctx64.toml --release -j 6`` (27.8 minutes), partly beside it, the last DRC
draw of run 029 and a CI run. Both found nothing open:

::

   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The open items that the README lists are figures and limits of the designs,
not sign-off items.

The derivative's hand-off folder and its read-in trial are run 029's, built from the same layout in the
project's checkout, whose final DEF, netlist and SPEF the release build equals byte for byte.

CI
--

CI passed in a clean clone with an empty HOME at commit 4dcfbf5 (30.6 minutes, beside the release run and
the DRC draws) and again at 7242f71 (24.2 minutes, its first seven beside the derivative's ``--release``
run), both of which change documents and run records only against f3c84f2. Release 2.1's CI took 19.7 to
22.0 minutes on a quieter machine. The derivative's part took 734 and 477 s, beside the models. Commit
0fe95a2 corrects the header comment of ``flow/config_ctx64.mk`` and changes no setting.
