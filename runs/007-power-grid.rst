007: static drop over the limit at the macros
=============================================

The first power run on the final layout of run 006, fed only at the north and south ends of the M7
straps, measured 68.5 mW at TT and a static drop of 29.7 mV on VDD and 25.8 mV on VSS, against 17.5 mV.
The macros take 55.1 mW of the power, not the 15 mW planned: each two-port macro draws 6.2 mW (4.7 mW
from its Liberty view and the 1.5 mW set for sign-off) and the single-port macro 5.4 mW.

::

   fail drop/VDD: 4.2456 % (at most 2.5), 29.7 mV at u_heap.u_l6_odd.u_macro (155.05, 110.064)
   fail drop/VSS: 3.686 % (at most 2.5), 25.8 mV at u_bitmap.u_trim_bank1.u_macro (67.414, 64.08)
   figures: power_mw=68.492 (macro_power_mw=55.118)

The standard cells away from the macros dropped 7 to 8 mV at mid-height, nearly all of it along M7. The
macros were worst. A level 6 heap macro is 6.08 um wide, so it met one core M5 strap a rail, and its
8.9 mA went through 11 two-cut V4 vias and 0.12 um of M5. The bitmap banks sit at mid-height, where the
M7 straps are longest from their ends. The solver was run again with one part of the grid made ideal
(all currents as before) to split the drop:

=============================  ==============  ================
made ideal                     heap level 6    upper trim bank
=============================  ==============  ================
nothing                        29.7 mV         25.7 mV
M7 and V6                      21.1 mV         6.0 mV
M6 and V5                      22.7 mV         12.3 mV
M5 and V4                      12.4 mV         7.7 mV
macro M4 stripes               20.0 mV         23.7 mV
V1 to V3, or the followpins    no change       no change
=============================  ==============  ================

Candidate grids were first tried by rebuilding the grid on the routed database and solving it as sign-off
does, fed at the new strap ends. Worst drop on VDD and VSS:

===================================================================  ===========
grid                                                                 drop, mV
===================================================================  ===========
run 006                                                              29.7 / 25.8
M7 pitch 1.28 alone                                                  28.3 / 22.2
M6 at 0.544 every 5.76 um alone                                      28.7 / 22.8
core M5 pitch 2.7 alone                                              19.3 / 19.2
M7, M6 and M5 at 2.7, macro M5 0.12 every 1.08 um                    13.6 / 13.8
as committed, but M6 kept at 0.288 every 5.4 um                      16.2 / 16.2
as committed                                                         14.1 / 14.2
===================================================================  ===========

The committed grid gives each macro M5 straps of its own, 0.216 um wide every 2.16 um and joined to
M6, so the M4 stripes are tapped every 2.16 um across a block. The core's M5 stays at 5.4 um,
since a denser core M5 gained under 0.3 mV. M6 and M7 allow no strap wider than 0.544 um, so M7 gets a
share of 0.425 of the width for each rail from a pitch of 1.28 um, and M6 straps are 0.544 um every
5.76 um, 19% of the layer. Global routing had used 184 of M7's 89,042 units of capacity in run 006,
so the wider share costs the signals nothing. The flow was then run to GDS with the new grid on run
006's netlist.

::

   pass drop/VDD: 2.0079 % (at most 2.5), 14.1 mV at u_bitmap.u_rcv_bank1.u_macro (58.99, 64.464)
   pass drop/VSS: 2.0317 % (at most 2.5), 14.2 mV at u_bitmap.u_rcv_bank1.u_macro (58.99, 64.08)
   M6              355351        103332           29.08%             0 /  0 /  0
   M7                4431            30            0.68%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (50.2, 36.5) (52.4, 38.8) um: 93% of what detailed routing can fill

=======================================  =====================  =====================
figure                                   run 006 grid           new grid
=======================================  =====================  =====================
power at TT                              68.5 mW                68.5 mW
drop on VDD                              29.7 mV, 4.25%         14.1 mV, 2.01%
drop on VSS                              25.8 mV, 3.69%         14.2 mV, 2.03%
M7 power share, both rails               60%                    85%
M6 power share, both rails               11%                    19%
setup at SS                              +32.8 ps               +31.1 ps
hold at SS / FF                          +20.5 / +9.1 ps        +23.8 / +9.4 ps
global route overflow, tightest area     0, 107%                0, 93%
detailed route markers                   0                      0
standard cells                           49,977                 49,486
=======================================  =====================  =====================

The worst drop now lies over the upper received and trimmed banks at mid-height, and is mostly M7 length
from the ends. The rest of the core stays under 7 mV. A lower drop there would need the banks nearer an
edge, not a wider grid.

On the netlist of the RTL at 2f0b588, whose cells cover 3% more area, the new grid also holds. The
flow's own build of it, made with repair margins of 20% on slew and capacitance, measured 69.3 mW and a
drop of 14.5 mV on VDD and 14.6 mV on VSS (2.09%), again over the upper received bank. At the committed
settings detailed routing closed with no marker, and setup slack at SS was +20.9 ps, hold +10.8 ps at FF.
Global routing, left one M5 gcell edge one track over its adjusted capacity at the
south-west corner of the upper received bank, where the bank's pin wires turn:

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   comment: capacity:4 usage:5 congestion:1
   bbox = (54.7200, 46.7400) - (55.2900, 47.3100) on Layer -

The macro's own M5 strap at 0.3 um from its pin face takes most of that gcell's tracks. Centring the
macro straps (offset 0.688) raised its capacity from 4 to 10, but it and two gcells west of it still
overflowed by a track, on M3 and M5.
An M7 pitch of 1.344 or 1.536, or M6 straps moved by half a pitch, also left one to four such edges at
the same corner, with drops of 14.7, 15.8 and 13.6 mV. The old grid on this netlist, with repair margins
of 20% on slew and capacitance, left one M6 edge elsewhere, and the new grid with those margins three
edges at this corner. None of the variants was kept, and the corner stays an open item of global routing.

Both runs of the table started from the netlist synthesized for run 006, with the flow's files at
9d6c7ae and the new grid, which ceb1cf2 commits. With the macros' own straps, one VSS rail in the rows
between the stacked bitmap banks has no via up over two strap pitches (a PDN-0257 warning). It is still
joined to the grid, since the grid check passed, and sign-off's routing check found no marker. The
power, drop, grid and routing checks were the only sign-off checks run. Drc, lvs and sign-off's own
timing were not run on the new grid.
