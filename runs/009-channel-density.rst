009: global-route overflow at the received banks' channel
===========================================================

Run 008 signed off, but its global route ended with three gcell edges one track over capacity, so detailed
routing had not started from a route free of overflow:

::

   Total          2532654        560535           22.13%             0 /  2 /  3
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (51.3, 46.7) (53.6, 49.0) um: 107% of what detailed routing can fill

The edges lie where the lowest read-data pins of the upper received bank meet the 12 um channel between the
context macro and the received banks. The read data of both banks meets in logic placed in that channel,
so 97 nets of the upper bank run south and 76 of the lower bank run north across the gap between the banks,
and every column from x 50.7 to 54.2 um carried 20 to 22 vertical tracks against an adjusted capacity of 21.
The column of the pins' access points has a capacity of only 4, because the macro's M3 obstruction and its
own M5 VSS strap take the rest. Partial blockages at the corner alone moved the overflow along the channel
or to the heap, so the whole channel west of the banks was the cause.

The fix holds a strip 4 um wide, from 17.5 um below to 7.5 um above the upper bank's lower edge, to half
density (``flow/macros.tcl``). It stops four sites short of the halo, because the legalizer treats a
partial blockage as hard for the rows' end caps.

====================================  =================  =================
figure                                run 008            run 009
====================================  =================  =================
global route, overflow edges          3                  0
tightest area                         107%               98%
setup slack, SS (sign-off)            +33.8 ps           +94.6 ps
hold slack, FF / SS (sign-off)        +8.3 / +27.7 ps    +10.9 / +34.6 ps
static IR drop                        2.09%              2.24%
utilization                           50.6%              50.6%
router markers, DRC                   0, 0               0, 0
====================================  =================  =================

The whole sign-off command ran on this layout at commit d21b8cf with ``--record``, with the testbench of
commit 598862f, which answers mutant 112 of run 008:

::

   PASS  slack        36 of 36 items passed, 165 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  ir           2 of 2 items passed, 767 s
   PASS  mutants      2 of 2 items passed, 800 s
   PASS  rtl          7 of 7 items passed, 820 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power is 69.7 mW at TT (55.1 mW in the macros), clock skew 30 ps, coverage 99.7% of lines and 99.3% of
branches, mutants 86.7% over all modules and 90% in control logic (survivors 9, 15, 20, 28, 97 and 99 of
run 008's list). The project's own checks on the same final DEF: SLVT 4.03% of standard cells, utilization
50.62%, 16 chains of 650 flops (spread 0.15%), all 16 shifted without a wrong or unknown bit, and no unknown
control output after reset. ``make handoff check-handoff`` built and read back the hand-off views.

Not checked: the blockage was tried with one placement seed only, and a small change of placement moved
one-track overflows around before, so its margin is not known.
