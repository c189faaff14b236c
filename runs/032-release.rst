032: release 2.3
================

Release 2.3 is commit 345aa55. It holds both designs of the cell ``parapet_rxa`` with the core reset's
output clear, each with the layout of run 031. The release run cloned the repository at commit a6f5f0d
into a new folder with an empty build folder and ran ``make signoff THREADS=8``, which rebuilt the
seven-metal view, both designs' synthesis and layouts to GDS, and ran the whole sign-off command and the
project's own checks on each final DEF. The clone was then moved to commit 345aa55, whose changes
against a6f5f0d touch no input of synthesis or layout (``make final`` redid no stage), and the sign-off
command was run there with ``--release`` for each design. CI ran in another clean clone with an empty
``HOME``.

The rebuilt layouts are run 031's: the synthesis netlist, final DEF, final netlist and SPEF of each design
equal those of run 031's build byte for byte, and the record check found every recorded figure again in
both.

make signoff
------------

``make signoff THREADS=8`` took 60 minutes from the empty build folder, beside CI runs and DRC draws, and
ended with exit 0:

::

   PASS  slack        48 of 48 items passed, 260 s
   PASS  crossings    5 of 5 items passed, 278 s
   PASS  bench        16 of 16 items passed, 434 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1101 s
   PASS  mutants      2 of 2 items passed, 1235 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks on .../build/flow/results/asap7/parapet_rxa/base/6_final.def: 5 passed, 0 failed
   PASS  slack        48 of 48 items passed, 444 s
   PASS  bench        16 of 16 items passed, 699 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1510 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks on .../build/ctx64/flow/results/asap7/parapet_rxa/base/6_final.def: 5 passed, 0 failed

The own checks read SLVT 6.69% and utilization 65.05% on the base, 15.19% and 65.72% on the derivative,
and 16 chains of 1,010 to 1,011 flops that all shift on both.

--release
---------

``signoff run signoff/NAME.toml --release -j 6`` ran on both designs side by side, in 32 minutes (base) and
33 minutes (derivative), and passed both. The lock check is not applicable in the clone, which has no lock
beside it; ``signoff lock`` passes in the project's checkout.

::

   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI
--

CI first ran at commit a6f5f0d and failed the derivative's floorplan check: its chain tracer stopped on
chain 5 after 55 flops, where placement repair had put a ``CKINVDCx16`` on the scan path, a cell that the
tracer did not step through. Commit 345aa55 lets it step through ``CKINV`` cells, and CI passed there in a
clean clone with an empty ``HOME`` in 29 minutes (``.ci/run``: ``1 passed, 0 failed``), and again at
commit 5e92b33, which changes documents and run records against it, in 21 minutes:

::

   place            pass   166 s
   ci-floorplan     pass    71 s
   equivalence      pass   106 s
   early-signoff    pass   293 s
   ci-flow          pass   640 s
   ci-floorplan     pass    61 s     (derivative)
   early-signoff    pass   217 s     (derivative)
   ci-ctx64         pass   434 s  parapet_rxa_ctx64

DRC draws
---------

Both designs' layouts are new, so besides the 50 windows of the record run of each (run 031), six more runs
of ``signoff run signoff/NAME.toml --only drc --seed N`` with seeds 2 to 7, each with its own ``--out``,
drew windows on run 031's layouts in the project's checkout. Every draw passed, with no marker beyond a stock
block's (89,627 to 94,553 markers on the base and 112,386 to 122,274 on the derivative, in the 15 to 18
rules that stock blocks break). ``scripts/drc_windows.py`` named the tiles of each draw: the seven draws
covered 183 of the 247 windows of the base and 177 of the derivative. The deck did not run on the other 64
and 70, among them most of the tiles over the context memory (column 3), the bitmap banks (column 6) and the
heap's macros at the north (columns 10 to 13); no seed was chosen to reach them.

Not run
-------

- ``make check-base``, ``test-check-base`` and ``eco-checks`` are outside ``make signoff`` and CI since the
  core reset's output clear, and were not run; they pass at commit f3c84f2.
- The hand-off targets were run on run 031's build in the project's checkout, not in the release clone;
  the clone's layouts equal that build's byte for byte.
