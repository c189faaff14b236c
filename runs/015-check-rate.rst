015: checks at the credit rate
==============================

Release 1.1 let the request generator's checks enter H1 at least two cycles apart, so with credit in
every cycle and an idle header link requests left at most every other cycle (design review T3). This run
lets checks take every free H1 cycle that the deadline sweep does not need, re-closes the layout in the
frozen outline, and moves the input port buffers beside their pins, which brings the hand-off models
within the read-in trial's bound. The whole sign-off command gave SIGNOFF PASS on the layout of try d
with ``--record``, and the project's own checks passed on the same final DEF.

.. image:: ../doc/parapet_rxa_final.png
   :width: 600
   :alt: final layout of try d

The final layout of try d (layout files of commit 1866783), made by ``make -C flow readme-picture``; the
placed layout with the macros named is ``doc/parapet_rxa_placed.png`` (``make -C flow placed-picture``).

Changes
-------

- The ingress grants a waiting check every free slot unless the sweep is due, which is when ``sweep_age``
  (cycles since the sweep's last grant) plus ``to_service`` (cycles to the next service slot) exceeds 10.
  It replaces the alternating ``check_turn``. Two sweep visits are then at most ten cycles apart at any
  header rate while the output has room.
- The request generator has eight places in flight, one for each credit, in place of four, and no test of
  the queue at removal. A credit counted in a cycle can be reserved by a removal in that cycle.
- The check in H4 takes the floor of its own place (``check_place``, carried from the grant to H3), chosen
  from the registers ahead of the compare with the removed key.
- The admission compares a check with the reinsert of the check one cycle ahead, a fifth key in registers
  of its own (``h5_ahead_*``), whose gaps are formed in H4 from the values that make that key.
- The flow moves every input port's buffer to the core row next to its pin after global placement
  (``flow/port_buffers.tcl``).

The plan derives the queue depth and the credit loop (section Request generator) and the sweep rule
(section Header pipeline). The design review's fifth review lists each RTL change with the test that
covers it.

Request rate
------------

============================================================  ============  ============
figure (testbench, Verilator)                                 release 1.1   release 1.2
============================================================  ============  ============
checks a cycle, no header traffic, ``cr_valid`` high          0.500         0.865
sweep gap, largest (cycles)                                   10            10
sweep gap while checks wait, smallest (cycles)                2             10
back-to-back checks with the first reinserted (of 8 trials)   0             8
drain of 255 ranges, credit every cycle (cycles)              940           726
============================================================  ============  ============

The 1.1 column is the new testbench run on the RTL of release 1.1 (commit ebf572c): its rate part and the
back-to-back trials fail there, as they must. The check rate is set by the eight credits, each of which
serves one request in nine cycles (8/9), and by the sweep's one cycle in ten. The drain makes 472
removals and 217 reinserts, so the heap, one operation a cycle, sets its 726 cycles.

Layout runs
-----------

Each try was built to GDS with the flow at eight or ten threads and judged by the flow's final report on
extracted wires (setup at SS, hold at FF) and its placed standard cells.

===  ========  ==========================================================  ============  ============  =========  ===========  ====
try  commit    change                                                      placed cells  hold buffers  setup, ps  FF hold, ps  util
===  ========  ==========================================================  ============  ============  =========  ===========  ====
1.1  4a3ef50   release 1.1 (run 013's layout)                                    56,745         1,051      +27.2         +7.8   63%
a    bc7dae2   checks in consecutive free cycles, eight places                   56,035           625      +26.5         +6.7   63%
b    3089a37   the check's floor chosen ahead of the removal compare             56,761           790      +23.8         +3.7   63%
c    c13c5c3   input port buffers beside their pins                              57,484         1,067      +23.0         +8.5   64%
d    1866783   the fifth compared key in registers of its own                    56,890           883      +26.3         +8.2   63%
===  ========  ==========================================================  ============  ============  =========  ===========  ====

On try a the block's worst path ran from the heap root through the eight floor compares and the
eight-way choice of ``check_place`` into ``behind_key`` (+26.5 ps). Try b chooses the floor from the
registers and compares it with the removed key beside the places, which leaves that path 100 ps to spare.
Try c fixed the read-in miss (below), at the cost of about 280 hold buffers behind the moved buffers of
the header link. Try d changed no logic: the formal flow's frontend had made the fifth element of the
key arrays a memory without drivers, and the admission proofs stopped. On tries b and c the sign-off
command's slack and power checks gave +32.2 and +35.5 ps of setup, +4.9 and +7.4 ps of hold, and 65.27
and 65.12 mW.

Paths of the credit loop and the check
--------------------------------------

``make -C flow reqgen-paths`` on the final layout of try d (the flow's extraction at SS):

========================================================  ===================================  ==========
path                                                      worst endpoint                       slack, ps
========================================================  ===================================  ==========
``cr_valid`` to its register, north input budget 765 ps   ``u_reqgen.credit_seen``             +78.1
credit to pop: credit registers to the removal            a place's clock gate enable          +225.0
pop to place: heap root into the places                   ``u_reqgen.place_floor[6][12]``      +188.3
check to request: H5 into ``rtx_valid`` and ``rtx_data``  ``u_reqgen.rtx_data[11]``            +166.0
request to port, north output budget 765 ps               ``rtx_data[7]``                      +48.6
reinsert of the check ahead into the fifth key            ``u_admission.h5_ahead_gap[25]``     +54.3
the whole block                                           ``u_admission.h5_key_gap[0][23]``    +26.3
========================================================  ===================================  ==========

The credit-to-pop path starts at ``credits[3]`` and ends at the enable of ``g_place[7]``'s clock gate,
through the removal decision, with 225 ps to spare. Every path of the new logic has more slack than the
block's worst, which is the gap from the H4 deadline to the root key.

Placement seeds
---------------

The release settings were laid out with two other seeds of the global placer (``GLOBAL_PLACEMENT_ARGS =
-random_seed N``, where the flow's default is 1) through global routing and its timing, at two threads
each, from the layout files of commit 1866783. No sign-off was run on them.

=====  ============  =========  ===========  ===========  =========================================  ====
seed   cells at GRT  setup, ps  SS hold, ps  FF hold, ps  overflow after global routing              util
=====  ============  =========  ===========  ===========  =========================================  ====
1      56,890        +16.0      +15.5        +10.3        20 gcell edges, 21 tracks, free tracks     63%
2      56,502        +29.2      +21.9        +10.1        2 gcell edges, 2 tracks, free tracks       63%
3      56,934        +15.9      +16.5        +10.1        19 gcell edges, 19 tracks, free tracks     63%
=====  ============  =========  ===========  ===========  =========================================  ====

All three close through global routing, with no failing endpoint at either corner and every overflowing
edge beside free tracks. Seed 1 is the release layout, whose detailed routing ended with no marker. Its
overflow is horizontal, in a spot of about 12 by 10 um (x from 152 to 164 um, y from 80 to 90 um). On the layout files of commit c13c5c3, seeds 2 and 3 gave +18.4 and +20.8 ps of setup
and 5 and 1 overflowing edges.

Hand-off models
---------------

On release 1.1 the Liberty models read the hold of ``hdr_data[245]``, ``[247]``, ``[250]`` and ``[255]`` up
to 5.71 ps looser than the block, against the read-in trial's bound of 5 ps. The input buffers of
``hdr_valid`` and of ``hdr_data[255:244]`` but bit 252 were placed beside their registers, 50 to 79 um
from the west pins, behind 9 to 17 fF of wire, where most other inputs had their buffer within a few um
of the pin. A model can give that wire only as pin capacitance, so the top's driver is timed into a
lumped load, and the model adds the wire's delay on its own; the block times driver and wire as one
routed net. On ``hdr_data[250]`` at SS the data reached D 5.8 ps later in the model, against 0.35 ps on
the clock through ``u_descriptor_gate``. The models' hold tables agreed within 0.5 ps with the block
timed from ideal pins at the top's slews, so the model writer was not the cause.

With the buffers beside their pins (try c and d), the read-in trial passes at both corners on try d. On
try d the timing repair after the clock tree replaced the buffer of ``cr_valid`` by one about 76 um from
its pin, and ``cr_valid`` is the loosest pin of the models, 1.08 ps (SS) and 1.78 ps (FF) on hold, within
the bound. Whether that wire causes the 1.78 ps was not examined.

::

   read-in trial of .../build/handoff: 10 stages passed, 0 failed
   pass: SS: worst setup slack at a budget 76.89 ps (port0_cr_valid)
   pass: SS: worst hold slack at a budget 32.61 ps (port0_ts_time[31])
   pass: SS: model at most 5 ps looser than the block, loosest 1.08 ps (hold of port0_cr_valid: model 105.969193, block 104.893356)
   pass: FF: worst setup slack at a budget 225.60 ps (port0_rtx_data[7])
   pass: FF: worst hold slack at a budget 9.71 ps (port0_ts_time[31])
   pass: FF: model at most 5 ps looser than the block, loosest 1.78 ps (hold of port0_cr_valid: model 50.125305, block 48.344425)

Random-cycle points of the rtl check
------------------------------------

The sign-off command's ``rtl`` check passed release 1.1 and this run with the note "not a full proof: 16
of ... compare points rest on 20000 random cycles". The sixteen points, listed in ``rtl/points.txt`` of
the sign-off folder, are the same in both:

- ``u_bitmap.h4_missing[1]`` to ``[6]``, the count of missing fragments in H4 (``h3_missing``
  registered), which the admission takes into ``h5_missing``;
- ``u_admission.missing_digit[0][0]``, ``[0][1]``, ``[0][2]``, ``[1][0]``, ``[1][1]``, ``[1][2]``,
  ``[2][0]``, ``[2][1]``, ``[2][2]`` and ``[3][0]``, the one-hot radix-4 digits of ``h3_missing``, each of
  which selects one, two or three times the service estimate as a partial product of ``h4_product``.

The sign-off command names a bit by its offset from the low end of the packed range, so its
``missing_digit[i][j]`` is bit ``j + 1`` of the ``[3:1]`` vector. A 17th line names ``scan_lockup_0``,
which is only in the final netlist.

``make equivalence-synth`` proves these points between the RTL and the synthesis netlist with the
equivalence tool (``tools/README.rst``, section Equivalence). It synthesizes again to check that the
netlist is the build's, brings each point out as an added output of both designs, and passes only when the
tool exits 0 with every compare point compared. On this run's build, with the points of its own sign-off
folder:

::

   equivalence-synth: exit 0 after 23 s
   equivalence-synth: 2726 of 2726 compare points compared, and 228 of the reference's 228 output bits, 16 of them added for the points
   equivalence-synth: PASS, 16 of 16 points proven

The same target proved the sixteen on release 1.1's netlist in 55 s. It failed, as it must, on copies of
that netlist with one cell changed in the points' logic (four cases, exit 1, the differing point named),
with a budget of 10 s (exit 2) and on a build whose netlist synthesis does not give again. The proof is of
the synthesis netlist; the final netlist with ``scan_lockup_0`` was not compared here, and the sign-off
report keeps its note.

Sign-off
--------

The layout of try d was built from the layout files of commit 1866783, and the whole sign-off command was
run on it with ``--record`` (20.9 minutes at ``-j 10``) at commit 28656cc, which differs from 1866783 in
the formal proofs and documents only:

::

   PASS  slack        36 of 36 items passed, 238 s
   PASS  rtl          7 of 7 items passed, 564 s
   PASS  drc          3 of 3 items passed, 756 s
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  power        4 of 4 items passed, 914 s
   PASS  ir           2 of 2 items passed, 1004 s
   PASS  clocks       16 of 16 items passed, 1247 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================================  ===================  ===================
figure                                          1.1 (run 013o)       1.2 (run 015d)
==============================================  ===================  ===================
placed standard cells, at most 60,000           56,745               56,890
synthesis cells                                 49,429               49,900
utilization of the frozen core, at most 65%     62.98%               63.38%
power at TT, at most 66.9 mW                    64.92 mW             64.96 mW
setup at SS                                     +40.5 ps             +35.2 ps
hold at SS / FF                                 +12.9 / +6.4 ps      +20.6 / +7.4 ps
port skew at SS, at most 58.8 ps                22.3 ps              23.8 ps
static IR drop, at most 2.5%                    2.05%                2.07%
SLVT, at most 28% of instances                  3.94%                2.91%
scan chains, spread                             16, 0.10%            16, 0.10%
coverage, lines / branches                      100% / 100%          100% / 100%
mutants, all / control                          90% / 95%            90% / 100%
DRC, LVS                                        pass                 pass
==============================================  ===================  ===================

Power rose by 0.04 mW. The sequential power rose from 4.42 to 4.56 mW, as the request generator gained
202 flops for its four new places, and the logic fell from 2.55 to 2.45 mW; the clock tree stayed at
2.82 mW and the macros at 55.1 mW. Utilization, SLVT and the scan chains are the project's own
checks (``make own-checks``), which passed 5 of 5 on the same final DEF: 16 chains of 1,006 or 1,007
flops, every chain shifted, no unknown control output after reset.

The mutant draw left three survivors of 30 in all and none of 20 in control: 3 (a tie between equal keys
taken the other way, which the specification leaves open), 17 and 20 (the heap's full flag and one L6
spare bit, which the heap's unit testbench kills). The wheel mutation of the ingress (95, control), which
release 1.1 left as equivalent, is now caught by ``test=heap``.

Not run or not done
-------------------

- The seeds were taken through global routing and timing only, as asked, with no detailed routing or
  sign-off.
- The final netlist was not compared with the RTL for the sixteen points; the placed netlist is proven
  equal to the RTL by ``make equivalence`` in CI.
- The testbench's old-RTL figures come from Verilator only.
- DRC ran on 50 of the die's 247 windows, as the sign-off command does at this size.
