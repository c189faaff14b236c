031: the core reset's output clear, both designs laid out anew
==============================================================

The core reset reached every register only through the sampling synchronizer ``u_core_reset``, so
``hdr_ready``, ``pl_valid``, ``rtx_valid`` and ``rtx_link_up`` kept their values for three ``core_clk`` edges
after ``core_rst_n`` fell (one with ``test_mode`` high) and showed their random start values at the first two
edges after power-up. The testbench's model now judges the four outputs at every edge after the fall and at
power-up from the second edge, and the runs ``heap``, ``config``, ``reset_core``, ``reset_ts``, ``reset_min``
and ``review`` failed on the old RTL. The fix is the two-flop chain ``u_core_clear`` with an asynchronous set,
whose output clears the four registers asynchronously from the fall of the pin and releases with the core
reset (document "Parapet-RXA plan", section Resets). The six flops with an asynchronous set or clear have no
scan twin in the kit and stay off the chains. All twelve runs pass in both simulators on both designs.

The netlists differ from release 2.0's and run 029's, so both designs were laid out anew, each by ``make -C
flow final`` at ``THREADS=8`` (``CONFIGURATION=parapet_rxa_ctx64`` for the derivative), in two tries. Try 1
was built from the RTL of commit 97429fd before the comment that the commit adds to the SDC, and rebuilt at
that commit byte for byte. Try 2 is commit 8bfc366.

Layouts
-------

Overflow is the gcell edges over capacity in the first global route's final report; setup and hold are
sign-off's, the drop is sign-off's ``ir`` (VDD / VSS).

====  ============================================  ==========  ============  ==================  ===============
try   design and change                             overflow    setup, SS     hold, SS / FF       drop
====  ============================================  ==========  ============  ==================  ===============
1     base, the clear in the RTL                    5           +30.1 ps      +22.3 / +9.1 ps     15.8 / 16.0 mV
1     derivative, the same                          9           +23.8 ps      +25.9 / +12.4 ps    15.5 / 15.1 mV
2     base, macro clock drivers on M5 straps        0           +27.8 ps      +22.9 / +8.5 ps     15.4 / 15.6 mV
2     derivative, the same                          17          +14.9 ps      +28.1 / +12.3 ps    13.1 / 13.5 mV
====  ============================================  ==========  ============  ==================  ===============

Try 1 met every check of the sign-off command, but its drop on both designs was above release 2.0's 15.2 /
15.8 mV, so a chip grid laid out for release 2.0 would no longer have taken either design. The worst node of
both was at a macro clock driver ``clkmacro_N`` (``BUFx12f``, 17 uW), which the flow puts at its macro's pin
edge, at the west end of a row up to 5.4 um of M1 and M2 rail from the nearest via stack. Against run 029,
re-run by the same solver on commit f3c84f2 (14.0 / 14.1 mV again), the macros' own nodes moved by at most
0.3 mV, the cells' power in each 10 um band of x by a few percent, and the grid was the same shape for shape,
but the current along the rail into that row end was about 1.6 times run 029's, and the rail alone dropped
3.9 mV against 1.8 mV. The driver now stands on the nearest core-grid M5 strap pair outside its macro, at most
5.4 um further from the macro's clock pins (``flow/post_cts.tcl``). The derivative's worst node fell to 13.1 /
13.5 mV, below run 029's, and the base's is now on the upper received bank's own pins
(``u_bitmap.u_rcv_bank1.u_macro``, 15.4 mV on VDD), 0.2 mV above release 2.0's on VDD and 0.2 mV below on VSS.

Try 2's derivative routed with 17 edges over in the first global route, all one track over and at other
places than run 029's none, and the detailed router left no marker on either design. Its setup fell from run
029's +33.4 ps to +14.9 ps; the worst paths are ``scan_en`` in mission mode into the ``ts_clk`` reset
synchronizers' scan multiplexers. Try 2 is the layout adopted.

Sign-off
--------

The whole sign-off command signed both layouts of try 2 off with ``--record`` at commit 8bfc366 (``-j 7``,
the two side by side), which wrote 20 figures each into ``runs/signoff.csv`` (commit a6f5f0d):

::

   PASS  crossings    5 of 5 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-slvt         pass  slvt_share_pct 6.69 PASS        (derivative 15.19)
   own-utilization  pass  utilization_pct 65.05 PASS     (derivative 65.72)
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

The crossing check took the new chain as part of the reset scheme, with ``core_rst_n`` on the set pins of
both its flops. The clear's release is timed as recovery and removal from ``u_core_clear.clear`` to the four
registers in ``core_clk`` (620 ps of slack and more at SS), and the excepted endpoints rose from 234 to 240.
Coverage is 670 of 670 lines and 304 of 304 branches on both; mutants 27 of 30 and 20 of 20 control, with
the survivors now numbered 3, 18 and 21, the same three mutations as runs 024 and 029's 3, 17 and 20. The
chain tracer reads chain 0 with 1,011 flops and its lockup latch after the 71st, chains 1 to 4 with 1,011
flops inverting and chains 5 to 15 with 1,010 not inverting, 16,165 scan flops in all, on both designs.

=============================================  =====================  =====================  =====================  =====================
figure                                         release 2.0 (run 024)  base, run 031          derivative, run 029    derivative, run 031
=============================================  =====================  =====================  =====================  =====================
setup at SS                                    +34.8 ps               +27.8 ps               +33.4 ps               +14.9 ps
hold at SS / FF                                +19.9 / +8.5 ps        +22.9 / +8.5 ps        +28.6 / +12.8 ps       +28.1 / +12.3 ps
static drop, VDD / VSS                         15.2 / 15.8 mV         15.4 / 15.6 mV         14.0 / 14.1 mV         13.1 / 13.5 mV
power at TT                                    71.69 mW               71.59 mW               74.46 mW               74.47 mW
global route, gcell edges over capacity        4                      0                      0                      17
cells at synthesis                             51,416                 50,954                 51,180                 51,328
placed standard cells, taps and fill aside     61,747                 60,567                 61,398                 61,767
utilization of the frozen outline              65.36%                 65.05%                 65.46%                 65.72%
SLVT share of standard cells                   15.44%                 6.69%                  14.34%                 15.19%
wire length (sign-off)                         539,431 um             538,457 um             539,347 um             542,770 um
=============================================  =====================  =====================  =====================  =====================

Hand-off
--------

``make handoff``, ``check-handoff``, all ten stages of ``readin-trial``, ``check-setup``, ``test-readin`` and
``test-compare-abstract`` passed on both designs' folders. ``make compare-abstract`` found each abstract
equal to release 2.0's (the folder that release 2.2 rebuilds byte for byte at commit f3c84f2), and the LEF
file is release 2.0's byte for byte. ``make compare-models`` found the same 606 arcs as release 2.0's, none
of them from ``core_rst_n``, whose clear is asynchronous. The integration notes give the new figures
(document "Parapet-RXA integration notes", section Release 2.3).

Not run or not met
------------------

- ``make check-base`` and ``eco-checks`` were not run: the base no longer equals release 2.0, and
  ``eco/trial.eco`` names nets and cells of release 2.0's layout. Both pass at commit f3c84f2.
- The base's drop on VDD is 0.2 mV above release 2.0's, so the chip grid's allowance on VDD shrinks from 2.26
  to 2.14 mV, while that on VSS grows from 1.73 to 1.91 mV.
- The derivative's setup fell to +14.9 ps and its utilization rose by 0.26 points against run 029; its global
  route left 17 one-track edges, which the detailed router resolved.
- The DRC deck ran on the sign-off run's 50 windows of each design; further draws are listed in run 032.
- Sign-off's ``rtl`` check left 16 (base) and 17 (derivative) compare points to random cycles, as in run
  029. ``make equivalence-final`` with each design's sign-off folder proved all of them on try 2's final
  netlists (16 of 16 in 36 s, 17 of 17 in 34 s).
