033: full scan, both designs laid out anew
===========================================

Release 2.3 left six flops on no scan chain: the two flops of ``u_core_clear`` and the registers of
``hdr_ready``, ``pl_valid``, ``rtx_valid`` and ``rtx_link_up``. They are ``DFFASRHQNx1`` cells, for which the
kit has no scan twin, and the scan swap kept them as they were, so the stitch never took them. The
project's scan checks counted only ``SDF`` cells and passed. Both checks now count every flop of any cell
(new figure ``scan_off_chain_flops``); on release 2.3's final netlists of both designs and on its placed base
they fail and name the six (commit f56a48e):

::

   FIGURE scan_off_chain_flops 6 FAIL (of 16171 flops, limit 0)
   MISS  6 of 16171 flops on no chain (6 DFFASRHQNx1): u_core_clear.clear$_DFF_PN1_,
         u_core_clear.first_stage$_DFF_PN1_, u_egress.pl_valid$_DFFE_PP0P_, u_ingress.hdr_ready$_DFF_PP0_,
         u_reqgen.rtx_link_up$_DFFE_PP0P_, u_reqgen.rtx_valid$_DFF_PP0_

The scan swap now gives every flop without a scan twin an ``AO22x1`` on its data pin, with an ``INVx1`` for
the inverted enable, and the stitch takes its ``B1`` as the flop's scan input (commit 5bc15e3). The flops'
asynchronous pins are as before. ``core_rst_n`` sets or clears the six directly, so it must be held high in
shift. Both designs were laid out anew by ``make -C flow final`` at ``THREADS=8``, in two tries.

Layouts
-------

Overflow is the gcell edges over capacity in the first global route's final report; setup and hold are
sign-off's, the drop is sign-off's ``ir`` (VDD / VSS).

====  ==============================================  ==========  ============  ==================  ===============
try   design and change                               overflow    setup, SS     hold, SS / FF       drop
====  ==============================================  ==========  ============  ==================  ===============
1     base, scan multiplexers (5bc15e3)               1           +30.5 ps      +18.3 / +8.4 ps     16.6 / 19.2 mV
1     derivative, the same                            29          +51.2 ps      +28.8 / +10.8 ps    16.0 / 15.7 mV
2     base, strong tree buffers on straps (a188216)   7           +22.9 ps      +15.9 / +8.2 ps     15.4 / 16.1 mV
2     derivative, the same                            2           +25.3 ps      +23.6 / +12.3 ps    12.9 / 13.0 mV
====  ==============================================  ==========  ============  ==================  ===============

Try 1 failed sign-off's ``ir`` on the base: 19.2 mV (2.74%) on VSS at ``output897``, against the limit of
17.5 mV. The row at y 52.38 um runs 7.9 um across the channel between the context memory and the received
banks, whose one core M5 strap pair stands at x 50 um, and the tree builder put ``clkbuf_2_0__f_core_clk``
(``BUFx16f``, 19.6 uW) and ``clkbuf_6_11__f_core_clk`` (``BUFx12f``, 10.6 uW) at its west end, 4.5 um of M1
and M2 rail from that strap's via stacks. The derivative passed, but its worst node, 16.0 mV on VDD, was
``clkbuf_leaf_1_core_clk`` (``BUFx16f``, 21.2 uW) at the same row end. It is the cause that run 031 found at
the macro clock drivers. In try 2 every tree buffer of ``BUFx12`` and stronger moves onto the nearest core
M5 strap pair within its row segment after the macro drivers are hung (555 buffers on the base, 288 on the
derivative), and repair and detailed placement follow (``flow/post_cts.tcl``). Try 2 is the layout adopted.

Try 2's base drop is 16.1 mV on VSS at the west end of the row at y 38.88 um in the same channel, beside
``clkmacro_0`` (``BUFx12f``, 29.3 uW), which drives the lower received bank's clock pins and spans the strap
pair, and a ``BUFx4`` leaf buffer at the row end (5.8 uW). The derivative's worst nodes are the four bitmap
banks' own pins, 12.9 / 13.0 mV. The base's setup worst is the admission pipeline
(``u_admission.deferred_entry[20]`` to ``u_admission.h5_key_gap[3][23]``), the derivative's the credit count
(``u_admission.h5_product[3]`` to ``u_reqgen.credits[3]``). The detailed router left no marker on either.

Sign-off
--------

The whole sign-off command signed both layouts of try 2 off with ``--record`` in a clean clone at commit
a188216 (``-j 7``, the two side by side), which wrote 20 figures each into the clone's ``runs/signoff.csv``,
copied into the project by commit fc7d859:

::

   PASS  crossings    5 of 5 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS parapet_rxa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS parapet_rxa_ctx64: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-slvt         pass  slvt_share_pct 5.46 PASS        (derivative 8.19)
   own-utilization  pass  utilization_pct 65.11 PASS     (derivative 65.36)
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS;scan_off_chain_flops 0 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

The clone has no lock to compare, so ``lock`` is not applicable there; ``signoff lock`` passes in the
project's checkout. The chain tracer reads chains 0 to 10 with 1,011 flops inverting, the lockup latch after
chain 0's 71st flop, and chains 11 to 15 with 1,010 not inverting, 16,171 flops in all, of which 6 through a
scan multiplexer (the base's on chains 0 and 1, the derivative's on chains 2 and 4), and the shift
simulation reads every bit of all 16 chains right on both designs. Coverage is 670 of 670 lines and 304 of
304 branches on both; mutants 27 of 30 and 20 of 20 control, with the same survivors 3, 18 and 21.

The scan multiplexers' paths were reported on both final layouts with the flow's extraction
(``report_checks`` through each pin). In ``shift``, where ``scan_en`` is held high, only ``B1`` is timed, with
at least 57.4 ps of hold at SS and 25.0 ps at FF; in ``func`` every pin is timed, ``scan_en`` into ``B2`` with
at least 104.2 ps of setup and the functional data into ``A1`` with at least 164.8 ps. No constraint was
added: the scan input is a ``core_clk`` data path in both modes.

=============================================  =====================  =====================  =====================  =====================
figure                                         base, run 031          base, run 033          derivative, run 031    derivative, run 033
=============================================  =====================  =====================  =====================  =====================
setup at SS                                    +27.8 ps               +22.9 ps               +14.9 ps               +25.3 ps
hold at SS / FF                                +22.9 / +8.5 ps        +15.9 / +8.2 ps        +28.1 / +12.3 ps       +23.6 / +12.3 ps
static drop, VDD / VSS                         15.4 / 15.6 mV         15.4 / 16.1 mV         13.1 / 13.5 mV         12.9 / 13.0 mV
power at TT                                    71.59 mW               71.92 mW               74.47 mW               74.49 mW
global route, gcell edges over capacity        0                      7                      17                     2
cells at synthesis                             50,954                 50,954                 51,328                 51,328
placed standard cells, taps and fill aside     60,567                 60,289                 61,767                 61,473
utilization of the frozen outline              65.05%                 65.11%                 65.72%                 65.36%
SLVT share of standard cells                   6.69%                  5.46%                  15.19%                 8.19%
flops on the scan chains                       16,165 of 16,171       16,171 of 16,171       16,165 of 16,171       16,171 of 16,171
wire length (sign-off)                         538,457 um             551,009 um             542,770 um             549,865 um
=============================================  =====================  =====================  =====================  =====================

Not run or not met
------------------

- The base's drop on VSS is 16.1 mV, 0.5 mV above run 031's and 0.3 mV above release 2.0's 15.8 mV, so the
  chip grid's allowance on VSS shrinks to 1.44 mV (release 2.0 1.73, release 2.3 1.91). The cause is the
  channel between the context memory and the received banks, whose rows are fed by one core strap pair; a
  strap of its own in the channel was not tried.
- The base's setup fell from +27.8 to +22.9 ps and its first global route left 7 one-track edges, which the
  detailed router resolved.
- The DRC deck ran on the sign-off run's 50 windows of each design; no further draw was made.
- ``make check-base`` and ``eco-checks`` were not run: the base no longer equals release 2.0, and
  ``eco/trial.eco`` names nets and cells of release 2.0's layout. Both pass at commit f3c84f2.
- Sign-off's ``rtl`` check left 16 compare points of each design to random cycles (run 031 left 16 and
  17). ``make equivalence-final`` with each design's sign-off folder proved all of them on try 2's final
  netlists, 16 of 16 in 53 s on the base and 16 of 16 in 51 s on the derivative.
