028: the derivative's banks at release 2.0's place, not adopted
===============================================================

The derivative's static drop of run 026 (2.38%, 16.7 mV on VDD at the lower received bank, 16.6 mV on VSS at
the macro clock driver ``clkmacro_9`` by the lower half's control pins) leaves the chip grid less than
release 2.0 did. In run 026 the banks are centred on the two halves, from y 24.8 to 96.1 um of the core,
across the middle of the die where the M7 straps fed at both ends drop the most, while release 2.0 has them
from y 7.6. This run put them back at release 2.0's place, centred on the 84 um that the one macro took,
with release 2.0's half-density strip west of the gap between the received banks, in a separate clone of
commit 94cf1ff. Everything else was run 026's.

``make -C flow CONFIGURATION=parapet_rxa_ctx64 final`` and ``signoff run signoff/parapet_rxa_ctx64.toml
--only power,ir,grid``:

=========================================== ======================== ========================
figure                                      run 026                  run 028
=========================================== ======================== ========================
banks, lower edge (core)                    y 24.8 um                y 7.6 um
setup at SS (flow's extraction)             +17.3 ps                 +42.2 ps
hold at FF (flow's extraction)              +10.6 ps                 +10.1 ps
global route, gcell edges over capacity     0                        0
power at TT                                 74.39 mW                 74.34 mW
static drop, VDD                            16.7 mV (``rcv_bank0``)  17.3 mV (``clkmacro_9``)
static drop, VSS                            16.6 mV (``clkmacro_9``) 16.6 mV (``clkmacro_0``)
=========================================== ======================== ========================

The drop got worse on VDD. Its worst node is the clock driver of the lower half, which stands at the half's
north-east corner beside its clock and control pins at y 55 um, the middle of the die, in both layouts.
With the banks lower, the banks' own clock driver (``clkmacro_0``, at y 44 um) joined it, and the two
drivers' currents overlap. The banks' place therefore does not set the drop; the macro clock drivers at
mid-height do, together with the 2.7 mW more that the two halves' views and limits draw. Run 028 was not
adopted, the derivative keeps run 026's layout, and the chip grid's smaller allowance stays open. Turning
the lower half over (R180) would bring its control pins and clock driver to the south passage, near the
feed points. That was not tried, because in run 026 nodes at the banks already read 16.4 to 16.7 mV on
both rails, so it could not bring the drop back to release 2.0's 15.2 and 15.8 mV; that needs more grid
over the memory column or less macro power.
