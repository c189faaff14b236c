022: sign-off of the 950 MHz speed grade
========================================

The layout of try c of run 021, with every pin where release 1.4's abstract has it and the routed hold
repair keeping the dont-use list, was built by ``make final`` at commit 21f0d91, and the whole sign-off
command ran on it with ``--record`` (23.4 minutes at ``-j 8``). The figures are in ``runs/signoff.csv``.
The project's own checks ran on the same final DEF.

::

   PASS  slack        36 of 36 items passed, 262 s
   PASS  bench        16 of 16 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 581 s
   PASS  power        4 of 4 items passed, 800 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1212 s
   PASS  clocks       16 of 16 items passed, 1394 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-slvt         pass  slvt_share_pct 11.04 PASS
   own-utilization  pass  utilization_pct 65.13 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

Against release 1.4
-------------------

=============================================  =====================  =====================
figure                                         release 1.4 (run 019)  release 2.0 (run 022)
=============================================  =====================  =====================
``core_clk`` period                            1,176 ps               1,052 ps
setup at SS                                    +48.1 ps               +27.5 ps
hold at SS                                     +7.0 ps                +17.1 ps
hold at FF                                     +2.4 ps                +8.3 ps
port skew at SS (limit 5% of the period)       35.2 ps of 58.8        27.4 ps of 52.6
power at TT, ``test=workload``                 65.48 mW               71.85 mW
static IR drop, worst rail                     2.17%                  2.44% (VSS)
cells at synthesis                             50,069                 51,416
placed standard cells, taps and fill aside     58,943                 61,092
utilization of the frozen outline              64.32%                 65.13%
SLVT share of standard cells                   8.86%                  11.04%
scan chains, length spread                     16, 0.10%              16, 0.10%
global route, gcell edges over capacity        29 (release 1.3)       0
=============================================  =====================  =====================

Power rises with the clock. The macros take 59.7 mW of the 71.85 mW, estimated from their typical
views. The worst drop is on VSS at ``clkmacro_0``, the strong buffer that drives a macro's clock pins.
Synthesis at the shorter period and the repairs behind the tree took 1,347 more cells at synthesis and
2,149 more in the layout, and more of them in SLVT. Mutants: 27 of 30 (90%) and 20 of 20 control, with
the same three survivors as release 1.4 (3, 17 and 20). Coverage 660 of 660 lines and 299 of 299
branches. gatesim ran the eight runs that it takes on both netlists from four start states each.

Paths
-----

``make -C flow path-classes PATH_CLASSES_STAGE=final`` (the flow's extraction; sign-off reads the worst
at +27.5 ps):

==================================== ============ =========================================================
class                                worst, ps    worst path
==================================== ============ =========================================================
admission arithmetic                 +18.1 (10)   ``u_admission.g_counter[5].value[0]`` to its clock gate's
                                                  enable
credit loop and request path         +30.8 (28)   ``u_reqgen.rtx_data[45]`` to its port
heap levels and tail                 +36.9 (42)   ``g_level[4].stage_index[2]`` to ``g_level[5]``'s free
                                                  bits
``scan_en``                          +46.5 (3)    to ``u_timesync.sampled_time[22]``
header and placement ports           > 50         
message tables and bitmaps           > 50         
==================================== ============ =========================================================

The number in brackets counts the endpoints within 50 ps. Sign-off's worst setup path is the same kind,
a counter's value into the enable of its own clock gate (``u_admission.g_counter[5]``), and its worst
output path ``rtx_data[33]`` at +63.0 ps.

Hold
----

The worst hold ends at FF in sign-off's report:

=================================================== ================================================== ========
start                                               end                                                slack
=================================================== ================================================== ========
``u_egress.pl_valid``                               ``u_ingress.h0_valid`` (scan input)                +8.3 ps
``u_admission.h5_sequence[6]``                      ``u_reqgen.rtx_data[30]``                          +8.7 ps
``u_heap.u_tail.g_spare[55].stored_spare[30]``      ``u_heap.u_tail.g_spare[5].stored_spare[25]``      +9.1 ps
``u_reqgen.g_place[6].entry[17]``                   ``u_admission.sweep_message[6]``                   +9.2 ps
``u_ingress.h0_data[144]``                          ``u_ingress.h1_context[30]``                       +9.5 ps
``ts_time[16]``                                     ``u_timesync.sampled_time[16]``                    +12.3 ps
=================================================== ================================================== ========

The flow's extraction read +10.1 ps at FF after the routed repair, and sign-off reads 1.8 ps less: its own
extraction and the fill that follows the repair. The ``ts_time`` inputs, which release 1.3 met by 2.4 ps,
keep at least +12.3 ps.

Routing
-------

Global routing ended with no gcell edge over capacity on any layer, and no global route of the stage
wrote a congestion report. Detailed routing ended with no marker, and the routed repair added 10 hold
buffers in one round. The DRC deck ran on 50 of the die's 247 windows with 0 markers beyond a stock
block's (93,115 markers in the 14 rules that stock blocks break). Two more draws of windows are recorded
in the release run.

The sixteen points
------------------

``make equivalence-final`` proved the sixteen registers that ``rtl`` leaves to random cycles on this final
netlist, with the points of run 021's sign-off (the same RTL):

::

   equivalence-final: exit 0 after 22 s
   equivalence-final: 2710 of 2710 compare points compared, and 212 of the reference's 212 output bits, 16 of them added for the points
   equivalence-final: PASS, 16 of 16 points proven

Hand-off and metal-only stage
-----------------------------

``make -k handoff check-handoff readin-trial check-setup test-readin`` passed on this build. The LEF
abstract equals release 1.4's byte for byte. The metal-only change stage laid ``eco/trial.eco`` out on
three spares within 9.9 um, and ``eco-refusal`` passed (document "Metal-only changes", section Trial).

Rebuilt from a clean checkout
-----------------------------

A clean checkout of commit 7463546 (this record's figures committed) with an empty build folder ran
``make signoff THREADS=8`` in 30.9 minutes and ended with exit 0: SIGNOFF PASS with ``record`` 22 of 22,
the project's own checks 5 of 5, the trial change laid out and ``eco-refusal`` passed. ``--release`` was not
run on it, because the worst IR drop, at 2.44%, left the chip grid 0.39 mV of the limit, and run 023 changed
the floorplan at its cause. Run 023 also found input buffers away from their pins, which this layout has
too (``input677`` of ``hdr_data[212]`` 38.1 um from its pin), and run 024 is release 2.0's layout.
