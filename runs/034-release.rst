034: release 2.4
================

Release 2.4 is commit c44d8a7. It holds both designs of the cell ``parapet_rxa`` with every flop on the
scan chains, each with the layout of run 033. The inputs of synthesis and layout are those of commit a188216,
at which run 033 was laid out; the commits after it change documents, run records and ``runs/signoff.csv``,
which the sign-off's record check reads. The release run cloned the repository at commit c44d8a7 into a new
folder with an empty build folder and ran ``make signoff THREADS=8``, which rebuilt the seven-metal view,
both designs' synthesis and layouts to GDS, and ran the whole sign-off command and the project's own checks
on each final DEF. The sign-off command was then run there with ``--release`` for each design. CI ran in
another clean clone at the same commit with an empty ``HOME``.

A first clean ``make signoff`` at commit a188216 rebuilt the base's layout of run 033 byte for byte but
failed sign-off's record check, because that commit's ``runs/signoff.csv`` still held run 031's figures
(``fail wire_length_um: 5.5101e+05, recorded as 5.3846e+05 (within 1.08e+04)``); every other check passed. It was
stopped there and the release run was made at commit c44d8a7.

The rebuilt layouts are run 033's: the synthesis netlist, final DEF, final netlist and SPEF of each design
equal those of run 033's build byte for byte, and the record check found every recorded figure again in
both.

make signoff
------------

``make signoff THREADS=8`` took 75 minutes from the empty build folder, beside CI, DRC draws and the base's
``--release`` run, and ended with exit 0:

::

   PASS  slack        48 of 48 items passed, 376 s
   PASS  crossings    5 of 5 items passed, 386 s
   PASS  bench        16 of 16 items passed, 555 s
   PASS  ir           2 of 2 items passed, 709 s
   PASS  drc          3 of 3 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 1147 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks on .../build/flow/results/asap7/parapet_rxa/base/6_final.def: 5 passed, 0 failed
   PASS  crossings    5 of 5 items passed, 320 s
   PASS  slack        48 of 48 items passed, 545 s
   PASS  bench        16 of 16 items passed, 842 s
   PASS  ir           2 of 2 items passed, 1569 s
   PASS  drc          3 of 3 items passed, 1601 s
   PASS  mutants      2 of 2 items passed, 1775 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks on .../build/ctx64/flow/results/asap7/parapet_rxa/base/6_final.def: 5 passed, 0 failed

The own checks read SLVT 5.46% and utilization 65.11% on the base, 8.19% and 65.36% on the derivative, all
16,171 flops on 16 chains of 1,010 to 1,011 flops, and every chain shifting on both.

--release
---------

``signoff run signoff/NAME.toml --release`` ran on both designs in the release clone, each with its own
``--out``: the base with ``-j 4`` beside the derivative's ``make signoff``, in 52 minutes, and the derivative
with ``-j 6`` in 38 minutes. Both passed. The lock check is not applicable in the clone, which has no lock
beside it; ``signoff lock`` passes in the project's checkout.

::

   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI
--

CI passed at commit c44d8a7 in a clean clone with an empty ``HOME`` in 26 minutes (``.ci/run``: ``1 passed,
0 failed``), and again at commit ec8b210, which changes documents and run records against it, in 30 minutes. The placed layouts' floorplan checks found all 16,171 flops on the chains, 6 through a scan
multiplexer, on both designs, and the self-test ``scan_off_chain`` failed as it must:

::

   place            pass    98 s
   ci-floorplan     pass    62 s
   equivalence      pass    67 s
   early-signoff    pass   215 s
   ci-flow          pass   445 s
   ci-floorplan     pass   112 s     (derivative)
   early-signoff    pass   291 s     (derivative)
   ci-ctx64         pass   708 s  parapet_rxa_ctx64
   selftest: scan_off_chain
     FIGURE scan_off_chain_flops 1 FAIL (of 33 flops, limit 0)

DRC draws
---------

Both designs' layouts are new, so besides the 50 windows of the record run of each (run 033), four more runs
of ``signoff run signoff/NAME.toml --only drc --seed N`` with seeds 2 to 5, each with its own ``--out``,
drew windows on run 033's layouts in the clone of commit a188216, whose layouts equal the release's byte for
byte. Every draw passed, with no marker beyond a stock block's (88,761 to 95,364 markers on the base and
115,210 to 123,089 on the derivative, in the 14 to 18 rules that stock blocks break).
``scripts/drc_windows.py`` named the tiles of each draw: the five draws covered 153 of the 247 windows of the
base and 152 of the derivative. The deck did not run on the other 94 and 95, among them most of the tiles
over the context memory (column 3) and the bitmap banks (column 6); no seed was chosen to reach them.

Not run
-------

- ``make check-base``, ``test-check-base`` and ``eco-checks`` are outside ``make signoff`` and CI since the
  core reset's output clear, and were not run; they pass at commit f3c84f2.
- The hand-off targets were run on run 033's build in the clone of commit a188216, not in the release
  clone; the release clone's layouts equal that build's byte for byte.
