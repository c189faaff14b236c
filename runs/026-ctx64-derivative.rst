026: the derivative parapet_rxa_ctx64
=====================================

The derivative holds the message context in two ``fakeram_256x64`` halves behind a second context wrapper
and keeps everything else of release 2.0 (document "Parapet-RXA plan", section The derivative
parapet_rxa_ctx64). Its layout was built by ``make -C flow CONFIGURATION=parapet_rxa_ctx64 final`` at
commit 5dd667a, and built again at commit 3ae135a with the pin script's south regions and the wrapper's
comment edited (committed later), which gave the synthesis netlist, final DEF, final netlist and SPEF byte
for byte. The whole sign-off command then signed it off with ``--record`` at ``-j 8`` in 20.1 minutes. The
figures are in ``runs/signoff.csv`` under ``parapet_rxa_ctx64``.

::

   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS parapet_rxa_ctx64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-slvt         pass  slvt_share_pct 13.10 PASS
   own-utilization  pass  utilization_pct 65.39 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

A sign-off run ahead of the recording run gave the same figures and failed only ``record``, which had no
row for the derivative yet. The project's own scan chain check first traced 15 chains: the layout's timing
repair had sized an inverter between two flops of chain 8 up to ``CKINVDCx16``, which the tracer did not
take for an inverter. With the kit's clock inverter added to its inverters all 16 chains trace and shift.

The first placement of the floorplan failed in detailed placement: the full rows of the passage between
the halves put a column of taps under release 2.0's half-density strip west of the gap between the
received banks, and the placer refuses fixed cells under a blockage. The strip is left out in the
derivative, whose passage opens west of that gap.

Paths
-----

``make -C flow path-classes``, with the endpoints within 50 ps in brackets:

==================================== ===================== =====================
class                                placed                final
==================================== ===================== =====================
``scan_en``                          > 50                  +42.6 (71)
header and placement ports           > 50                  > 50
credit loop and request path         > 50                  > 50
heap levels and tail                 > 50                  > 50
admission arithmetic                 +39.5 (1)             > 50
message tables and bitmaps           > 50                  > 50
other                                > 50                  +17.3 (1)
==================================== ===================== =====================

No class came near failing at placement, so the floorplan went to routing unchanged. The worst final path,
and sign-off's (+22.3 ps), runs from ``scan_in[3]`` into the scan input of ``u_timesync.held_time[7]``:
the chains are stitched by location, and the 71 ``ts_clk`` flops with the lockup latch now head chain 3
instead of chain 0. On release 2.0's layout the same classes read +30.0 (``scan_en``) and +29.3 (heap) at
the worst.

The worst hold at FF is +8.5 ps, from ``u_ingress.h0_data[131]`` to ``u_ingress.h1_context[77]``. The
routed repair left +10.6 ps on the flow's extraction.

Routing
-------

Global routing ended with no gcell edge over capacity, where release 2.0 left 4 on M6 at the south-west
corner of the 256 x 128 macro. M6 carries 35.9% of its capacity (40.7% on release 2.0). The tightest area,
(45.6, 52.4) to (47.9, 54.7) um at 104% of what detailed routing can fill, lies east of the lower half's
address and control pins, at the mouth of the passage between the halves. Detailed routing ended with no
marker.

::

   [INFO GRT-0096] Final congestion report:
   M6              367108        131644           35.86%             0 /  0 /  0
   Total          2487349        911563           36.65%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (45.6, 52.4) (47.9, 54.7) um: 104% of what detailed routing can fill
   [INFO GRT-0018] Total wirelength: 671521 um

The DRC deck ran on 50 of the die's 247 windows in the sign-off run, and on 50 more in each of two runs
with ``--seed 2`` and ``--seed 3`` (``signoff run signoff/parapet_rxa_ctx64.toml --only drc``, each with its
own ``--out``). No run found a marker beyond a stock block's (91,783, 89,151 and 88,889 markers in the 14
to 16 rules that stock blocks break). The three draws covered 115 of the 247 tiles that
``scripts/drc_windows.py`` names (19 columns by 13 rows, north at the top; 1 is the sign-off run's draw, 2
and 3 the seeds). The halves stand in columns 2 to 4, rows 1 to 5 and 7 to 11:

::

     12    2   .   3   3   1   .   .   .  12   .   .   .   .   .   .   2   .   2   .
     11    .  13   .   .   .   .   2   .  12   .   .   .   .   .   3   .   3  12   .
     10    2 123   3   .   .   .   .   3   3   3   .   2   .   .   2   2   .   2   2
      9    .   .   .   .   .   .   .   .   3  13   .   .   .  13   3  13  13  23   .
      8    .   1   .   .   .   .   .   1  12   3   2   .   1   .   .  12   .  13  23
      7    3   2  23   .   .   1   .   2   2  13   1   1   .   2   .   .   1  12   3
      6   12   2   . 123   2   .   .   .   3   .   2   .   1   .   2   .  13   1   .
      5    3   .   3   .   .   1   .   2  13   .   2   .   .  23   2   .   3   .   1
      4    1   .   .   .   1   .   .   3   .   1   .   .  23   3  23   1   .   .   3
      3    .   .   .   .   1   .   .   .   2  12   .   2   2   .   .   1  13  13  23
      2    2   .   .   .   .   .   .   .   .   1   .   .   3  12   2   .   3   .   .
      1    1   2   .   .   .   .   3  23   .   1  12   2   3   .   1   3   .   3   .
      0    .   .   1   1   .   . 123   .   .   .   .   .   .   1   1   3   .   .   3

Static IR drop
--------------

Sign-off's ``ir`` check reads 16.7 mV (2.38%) on VDD at ``u_bitmap.u_rcv_bank0`` and 16.6 mV (2.37%) on VSS
at the macro clock driver ``clkmacro_9`` (45.4, 55.1 um), at the lower half's north-east corner. The
block draws 74.39 mW, of which 62.4 mW in the macros, against 71.69 and 59.7 mW on release 2.0. Each half
adds the limits' 1.5 mW to its Liberty power, which is that of the 256 x 128 macro, so the context memory
counts about 8.4 mW against 5.7 mW. The limit of 2.5% is met. The chip grid keeps 0.8 mV (VDD) and 0.9 mV
(VSS) of the 17.5 mV, against 2.3 and 1.7 mV for release 2.0 (document "Parapet-RXA integration notes",
section Derivative parapet_rxa_ctx64).

Against release 2.0
-------------------

=============================================  =====================  ========================
figure                                         release 2.0 (run 024)  derivative (run 026)
=============================================  =====================  ========================
setup at SS                                    +34.8 ps               +22.3 ps
hold at SS                                     +19.9 ps               +23.4 ps
hold at FF                                     +8.5 ps                +8.5 ps
port skew at SS (limit 52.6 ps)                29.9 ps                36.5 ps
power at TT, ``test=workload``                 71.69 mW               74.39 mW
static IR drop, worst rail                     2.25% (VSS)            2.38% (VDD)
cells at synthesis                             51,416                 51,180
placed standard cells, taps and fill aside     61,747                 61,051
utilization of the frozen outline              65.36%                 65.39%
SLVT share of standard cells                   15.44%                 13.10%
wire length (sign-off)                         539,431 um             529,750 um
global route, gcell edges over capacity        4                      0
=============================================  =====================  ========================

``make equivalence-final CONFIGURATION=parapet_rxa_ctx64`` proved the 16 registers that sign-off's ``rtl``
check leaves to random cycles on the final netlist, scan held in functional mode: ``equivalence-final:
PASS, 16 of 16 points proven``.

Mutants: 27 of 30 (90%) and 20 of 20 control, with release 2.0's three survivors (3, 17 and 20). Coverage
660 of 660 lines and 299 of 299 branches. The block testbench is release 2.0's, run at
``+period_ns=1.052``. It never sets bits 15 and 14 of a service estimate, so ``make context-bench`` compares
every bit of both designs' context wrappers with a reference row array.
