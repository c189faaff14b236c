Parapet-RXA integration notes
=============================

Parapet-RXA is delivered to the chip as a hard block, ``parapet_rxa``, of 183.924 x 122.850 um on the
seven-metal ASAP7 view. The NIC has two 800GbE ports and places one instance of the block for each port.
Each instance takes its own ``core_clk`` at 950 MHz (1.052 ns) and ``ts_clk`` at 312.5 MHz from the NIC time
base, and its own resets. Releases 1.0 to 1.4 were the 850 MHz grade, with ``core_clk`` at 1.176 ns. The
block uses every layer from M1 to M7 and draws its supply from the chip grid at the ends of its M7 straps.
Its ports and registers are specified in the document "Parapet-RXA interface", and its implementation in
the document "Parapet-RXA plan".

The figures below are those of release 2.4, from the base's final layout of run 033, whose views ``make
handoff`` builds into the folder below (section Release 2.4). Power and IR drop come from the sign-off report
of that layout, and the scan chains and utilization from the project's own checks on it. Every other figure
measured on the views comes from the read-in trial of them (``make readin-trial``) unless a row names another
source. Section Release 2.0 keeps the record of release 2.0, and section Release 1.4 that of the last release
of the 850 MHz grade.

Hand-off folder
---------------

``make handoff`` writes the folder ``build/handoff``, and ``make handoff HANDOFF_VARIANT=eco_NAME`` the folder
``build/handoff_eco_NAME`` of a metal-only change. Each holds the files below and nothing of the kit. The
subfolder ``work`` holds the logs of building the folder and is not delivered.

============================ ====================================================================================
File                         Contents
============================ ====================================================================================
``parapet_rxa.gds``          layout with every standard cell and macro merged in, pin shapes on datatype 251
                             and pin labels on datatype 2 of M4, M5 and M7
``parapet_rxa.lef``          abstract: outline, signal pins, the M7 straps as the supply pins ``VDD`` and
                             ``VSS``, and an obstruction over the whole block on every layer from M1 to M7
``parapet_rxa_SS.lib``       timing model at SS, 0.63 V, 100 C (library ``parapet_rxa_SS``)
``parapet_rxa_FF.lib``       timing model at FF, 0.77 V, 0 C (library ``parapet_rxa_FF``)
``parapet_rxa.v``            gate netlist without supplies
``parapet_rxa_pg.v``         gate netlist with supplies, taps and fill, for LVS and power-aware simulation
``parapet_rxa.spef``         parasitics of the final layout
``parapet_rxa_func.sdc``     constraints of the mission mode, with the port budgets resolved against this layout
``parapet_rxa_shift.sdc``    constraints of scan shift, resolved the same way
``flow/platform.sh``         set-up script of the seven-metal view
``flow/check_platform.sh``   check that the set-up script runs on its result
``SETUP.txt``                how to run the set-up script against an installed kit
``SHA256SUMS``               checksum of every file above
============================ ====================================================================================

The constraints name no library in ``set_driving_cell``, so they read at either corner.

Outline and orientation
-----------------------

The abstract is drawn in R0 with its origin at the lower left corner of the die. The long sides face north
and south. The header link enters on the west edge and the placement link leaves on the east edge, as the
data flows through the block.

============================ ==============================
Item                         Value
============================ ==============================
die                          183.924 x 122.850 um
core                         181.764 x 120.690 um, inset 1.080 um on every side
standard-cell rows           0.270 um, horizontal
layers used                  M1 to M7, signals and supply
============================ ==============================

The abstract obstructs M1 to M7 over the whole die, so nothing of the chip routes over the block. The
read-in trial placed both instances in R0 only, side by side in the merged GDS, so other orientations are
untried.

Pins
----

Every signal pin is a rectangle 0.024 um wide and 0.084 um deep on a routing track of its layer, at least
two tracks (0.096 um) from the next pin. The exact positions are in the LEF abstract. The table gives the
span that each group occupies along its edge, in um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 8 50 8 8 8 18

   * - Edge
     - Ports
     - Inputs
     - Outputs
     - Layer
     - Span, um
   * - west
     - ``hdr_valid``, ``hdr_data[255:0]``, ``hdr_ready``
     - 257
     - 1
     - M4
     - y 2.0 to 120.8
   * - east
     - ``pl_valid``, ``pl_data[127:0]``, ``pl_ready``
     - 1
     - 129
     - M4
     - y 3.7 to 120.8
   * - north
     - ``rtx_valid``, ``rtx_data[63:0]``, ``rtx_link_up``, ``cr_valid``
     - 1
     - 66
     - M5
     - x 162.1 to 168.5
   * - south
     - ``ts_time[63:0]``, ``core_clk``, ``ts_clk``, ``core_rst_n``, ``ts_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 86
     - 16
     - M5
     - x 46.8 to 180.0

On the south edge the clocks, resets, ``scan_en`` and ``test_mode`` lie at the west end of the span, from
x 47.6 to 57.6, and ``ts_time`` lies from x 91.2 to 135.5. The scan pins are spread over the whole span.
The north pins lie east of the heap macros, next to the request generator.

``hdr_data[117:0]`` and ``ts_time[63:32]`` are read by nothing inside the block, because no descriptor kind
defines header bits 117 to 0 and deadlines are taken modulo 2^32 of local time (interface, sections
Descriptors and Slack). They have pins but no timing arcs, and may be tied off.

Supply
------

The block's supply pins are its M7 straps, which run the full height of the die. The chip grid must
continue each strap north and south of the block on M7 at the same position and width and join it at both
ends, because the block has no other supply connection. These 568 strap ends are the feed points that the
block's IR analysis assumes (``signoff/feed_points.toml``, written by ``make feed-points``).

====== ====================== =============== =================== =============================
Rail   Straps                 Width           Centres             Feed points
====== ====================== =============== =================== =============================
VDD    142 on M7              0.544 um        x = 2.120 + 1.28 k  y = 0 and y = 122.850, 284
VSS    142 on M7              0.544 um        x = 1.480 + 1.28 k  y = 0 and y = 122.850, 284
====== ====================== =============== =================== =============================

Here k runs from 0 to 141. Sign-off puts the power of run 033 at 71.92 mW at TT (0.7 V) with the activity
of the workload test at 1.052 ns, of which 59.7 mW is in the macros, so each rail carries 102.7 mA, about
0.36 mA a feed point. The static drop inside the block with ideal sources at the feed points is 15.4 mV on
VDD and 16.1 mV on VSS, at most 2.29% of the rail. The limit of 2.5% (17.5 mV) holds for the block and the
chip grid together, because their drops add, so the chip grid may drop at most 2.13 mV (0.30%) on VDD and
1.44 mV (0.21%) on VSS from its own supply to the block's feed points.

Both allowances are smaller than those of release 2.0 (2.26 mV on VDD and 1.73 mV on VSS) and of release 2.3
(2.14 mV and 1.91 mV). The VSS allowance is 0.29 mV below release 2.0's and 0.47 mV below release 2.3's, and
the VDD allowance 0.13 mV and 0.01 mV below them. A chip grid laid out for release 2.0 or 2.3 must therefore
be checked again on both rails, against 2.13 mV on VDD and 1.44 mV on VSS.

Clocks
------

The block has two asynchronous clocks. Each is one port and drives one tree. The insertion delay is the
mean of the early and the late arrival over every register and macro clock pin, counted from the first
cell of the tree, and the skew is the latest late arrival less the earliest. Both are measured with the
package's netlist and parasitics, the kit's Liberty and 5% on-chip variation.

============ ======== ================== ============= ============ ============= ============
Clock        Period   Uncertainty,       Insertion     Skew         Insertion     Skew
                      setup / hold       at SS         at SS        at FF         at FF
============ ======== ================== ============= ============ ============= ============
``core_clk`` 1.052 ns 35 / 8 ps          333.0 ps      66.6 ps      185.0 ps      49.7 ps
``ts_clk``   3.2 ns   95 / 8 ps          317.6 ps      7.6 ps       162.1 ps      5.6 ps
============ ======== ================== ============= ============ ============= ============

Each macro's clock pins have a driver of their own (``clkmacro_N``, a ``BUFx12f``) on the nearest M5 strap
pair of the core grid outside the macro. It is fed from the level of the ``core_clk`` tree whose arrival
comes nearest 25 ps ahead of the registers' mean, and the ``core_clk`` skew counts the macros. Every other
buffer of the tree of ``BUFx12`` strength or more stands on the nearest M5 strap pair of the core grid in its
row. In sign-off no register on a port's path is clocked more than 38.8 ps from the mean at SS. The
``ts_clk`` tree begins with a chain of ten buffers, which brings its insertion delay close to that of
``core_clk``, because both clocks run in phase in scan shift.

The chip's tree must balance each instance against these insertion delays. The port budgets below count
from the mean clock arrival at the block's registers, not from its clock pin, so the chip's registers that
talk to the block must see their clock when the block's registers do on average. In the block's
mission-mode constraints this mean is stood for by the register nearest it, ``u_msg_table.g_live[205].count[3]``
for ``core_clk`` and ``u_timesync.held_time[15]`` for ``ts_clk``. The shift constraints take
``u_msg_table.g_live[147].count[1]`` for ``core_clk`` and ``u_timesync.sampled_time[13]`` for ``ts_clk``.

The clocks are asynchronous, and the chip constraints must say so. Inside the block every path from one
clock to the other is bounded to one ``core_clk`` period (1,052 ps) without clock latency and has no hold
check. In scan shift both clocks run at 100 MHz in phase.

Port budgets
------------

The chip side must meet the budgets below at each instance, in ps outside the block, measured from the
mean clock arrival. For hold the outside delay may not fall below zero.

================================================= ====== ============ ====================================
Ports                                             Edge   Clock        Outside the block
================================================= ====== ============ ====================================
``hdr_valid``, ``hdr_data``, ``hdr_ready``        west   ``core_clk`` 475
``pl_valid``, ``pl_data``, ``pl_ready``           east   ``core_clk`` 475
``rtx_valid``, ``rtx_data``, ``rtx_link_up``      north  ``core_clk`` 685
``cr_valid``                                      north  ``core_clk`` 685
``ts_time``                                       south  ``ts_clk``   1,600
``core_rst_n``, ``ts_rst_n``                      south  none         asynchronous
``scan_en``                                       south  ``core_clk`` 475, held high through shift
``scan_in``, ``scan_out``                         south  ``core_clk`` 3,000 in shift at 10 ns
================================================= ====== ============ ====================================

Every output is driven straight from a register. ``test_mode`` is static, low in mission mode and high in
test.

A top that times the models with its clock at the block's pin, as the read-in trial does, must add the
reference register's arrival to every input delay and take it off every output delay, the late arrival for
setup and the early one for hold. These arrivals count from the input of the port's driver, a ``BUFx4`` in
the block's constraints, which adds about 2.4 ps on ``core_clk`` and 4.1 ps on ``ts_clk`` at SS.

============ ======================== ========================
Clock        SS, late / early, ps     FF, late / early, ps
============ ======================== ========================
``core_clk`` 361.4 / 305.8            200.8 / 171.6
``ts_clk``   346.1 / 297.9            175.8 / 152.9
============ ======================== ========================

Resets
------

``core_rst_n`` and ``ts_rst_n`` are active low and asynchronous. Each is synchronized inside the block in both
clock domains, so the chip needs no synchronizer of its own. Either reset must last at least 32 ns
(document "Parapet-RXA interface", section Resets).

A core reset alone clears the whole core and restarts the local-time handshake at both ends.
``hdr_ready``, ``pl_valid``, ``rtx_valid`` and ``rtx_link_up`` are low from the assertion of ``core_rst_n``,
without waiting for a clock edge, until local time is valid again (document "Parapet-RXA interface", section
Resets). The header link therefore takes its first descriptor at the first clock edge at which ``hdr_ready``
is high, and the placement link sends nothing before it. Credits on ``cr_valid`` count only once
``rtx_link_up`` has risen, at the 15th edge after the one at which ``hdr_ready`` first rises, or the 14th
when the service slot delays ``hdr_ready`` (document "Parapet-RXA interface", section Request generator). A
``ts_clk`` reset alone restarts the handshake only. The core keeps its last local time, which is stale until
the second capture after the reset, and traffic goes on (document "Parapet-RXA interface", section Local
time).

The four output registers are cleared asynchronously by ``u_core_clear``, two flops that ``core_rst_n`` sets
at once and that release at the second ``core_clk`` edge after it rises. With ``test_mode`` high the pin
clears the registers directly (document "Parapet-RXA plan", section Resets). Their fall at a core reset is
not timed. The models hold no arc from ``core_rst_n`` to the four outputs, only the setup of ``core_rst_n``
against ``core_clk`` and ``ts_clk``, so the chip must treat ``core_rst_n`` as asynchronous, as before, and a
register of the chip that reads these outputs can see them fall at any point of its clock cycle.

Test
----

Every functional register is on one of 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
``scan_en`` selects shift and opens every clock gate. ``test_mode`` takes each reset straight from its pin
past its synchronizers, and ``core_rst_n`` straight to the four output registers, so the tester controls the
resets directly. The two flops of ``u_core_clear`` and the registers of ``hdr_ready``, ``pl_valid``,
``rtx_valid`` and ``rtx_link_up`` have an asynchronous set or clear that no scan flop of the kit offers, so
each takes its scan input through a multiplexer on its data pin. ``core_rst_n`` sets or clears these six
whatever ``test_mode`` is, so it must be held high throughout shift. Shift runs at 100 MHz with both clock
ports in phase. Each flop's inverted output feeds the
next flop, so a chain of an odd length inverts its data.

============ ============ =============================================================================
Chains       Flops        Notes
============ ============ =============================================================================
0            1,011        71 ``ts_clk`` flops at its head, then one lockup latch (``scan_lockup_0``, open
                          while ``ts_clk`` is low), then ``core_clk`` flops; output inverted
1 to 10      1,011        output inverted
11 to 15     1,010        output not inverted
============ ============ =============================================================================

The chains hold all 16,171 flops, of which 70 are the spare flops (section Spare cells). Their lengths differ
by 0.10%, against the 10% that the requirements allow.

Spare cells
-----------

The block holds spare cells, so that a fault found after the base layers are made can be fixed by a change
of metal and vias alone. There are 70 clusters of 27 RVT cells, 1,890 cells in all, each cluster in two rows
of 5.67 um. The spares are named ``spare_NN_KIND_I`` after their cluster, function and index in the
cluster.

============= =========== ============
Cell          Per cluster In the block
============= =========== ============
``INVx2``     2           140
``BUFx4``     1           70
``NAND2x1``   2           140
``NOR2x1``    2           140
``AND2x2``    1           70
``OR2x2``     1           70
``XNOR2x1``   1           70
``AOI21x1``   1           70
``OAI21x1``   1           70
``NAND3x1``   1           70
``AO22x1``    8           560
``SDFHx1``    1           70
``TIEHIx1``   1           70
``TIELOx1``   4           280
============= =========== ============

The clusters stand on a grid of 10 columns and 7 rows, so that every point of the core rows lies within 20
um (Manhattan) of a cluster's centre. On run 033 the flow's spare stage measured at most 18.8 um, taking a
point every micron of every fourth row. No cluster stands within 3 um of a macro, so the 30 clusters whose
grid point fell in or near a macro were moved to the nearest free place. Eight of them stand in the
channels between facing macros: five between the context RAM and the received banks, two between the L7
macros and one between the L6 macros. The plan derives the cluster, the reach and the grid (document
"Parapet-RXA plan", section Spare cells and metal-only changes).

The spares are placed FIRM and are dont_touch, so no step of the flow moved, resized or used them. Every
input of a spare logic cell is tied low by one of its own cluster's ``TIELOx1`` cells, and no tie net leaves
its cluster. The outputs are left open and have no net in the netlists, and the ``TIEHIx1`` is open too.
The spare flop is clocked from the ungated ``core_clk`` tree, with its data pin tied low and its scan enable
on ``scan_en``. The 70 spare flops are stitched into the scan chains with the other scan flops, so that a
flop taken by a change is already scanned.

A metal-only change is laid out from a release's final layout by ``make -C flow eco`` as a flow variant of
its own, from a change list in ``eco/``. It rewires free spares near the logic it changes and routes the
touched nets again, and every cell, placement and base layer stays as it was. The sign-off of the variant
(``signoff/parapet_rxa_eco.toml``) holds the release's ports, pin shapes, pin order, outline, base layers,
placement and clock tree in its frozen check. A change therefore leaves the LEF abstract, its pins and the
outline as delivered. Only the GDS, both netlists, the SPEF and both timing models are delivered again,
written from the variant, and the models keep the meaning given in section Timing models, so a top reads
them in place of the release's.

Release 2.4
-----------

Release 2.4 holds both designs, the base and the derivative ``parapet_rxa_ctx64`` (section Derivative
parapet_rxa_ctx64), each laid out anew in run 033. Its function and ports are those of release 2.3, whose
one change of function against release 2.0 is the core reset: ``hdr_ready``, ``pl_valid``, ``rtx_valid`` and
``rtx_link_up`` are low from the assertion of ``core_rst_n``, without waiting for a clock edge (section
Resets). Up to release 2.2 these outputs kept their values for three ``core_clk`` edges after ``core_rst_n``
fell, and showed random values at power-up. Software sees no change.

Release 2.4 changes the test structure. The six flops with an asynchronous set or clear, which release 2.3
left off the chains, take their scan input through a multiplexer, so all 16,171 flops are on the 16 chains
(section Test). Against release 2.0, whose chains held 16,169 flops, chains 9 and 10 now hold 1,011 flops
and invert their output, and against release 2.3, whose chains held 16,165, chains 5 to 10 do. The order of
the flops within the chains follows the new placement as well, so a test program takes the new chain map and
patterns from the new netlist. ``core_rst_n`` sets or clears the six flops directly, so the test program
must hold it high throughout shift.

The LEF abstract equals release 2.0's and release 2.3's byte for byte, and the comparison of ``make
compare-abstract`` finds its outline, its 557 signal pins, its supply pins and its obstructions equal to
both. The set-up script of the seven-metal view, its check and ``SETUP.txt`` are those of release 2.0. Both
SDCs differ from release 2.0's and release 2.3's only in their reference registers. The GDS, both netlists,
the SPEF and both timing models are written anew. ``make handoff``, ``make check-handoff``, the ten stages of
the read-in trial, ``make check-setup``, ``make test-readin``, ``make test-compare-abstract``, ``make
compare-abstract`` and ``make compare-models`` passed on the folders of both designs.

The flow places each macro's clock driver, and since this release every clock tree buffer of ``BUFx12``
strength or more, on the nearest M5 strap pair of the core grid (section Clocks). The chip grid's allowance
is smaller than release 2.0's and release 2.3's on both rails, most of all on VSS, so a chip grid laid out
for either must be checked again (section Supply). The clock trees are new, and the chip's tree must balance
each instance against the new insertion delays. A top that times the models takes the new reference
arrivals (sections Clocks and Port budgets). The table keeps the figures of releases 2.0 and 2.3 beside
those of release 2.4:

========================================= ================= ================= =================
Figure                                    Release 2.0       Release 2.3       Release 2.4
========================================= ================= ================= =================
power at TT, workload test at 1.052 ns    71.69 mW          71.59 mW          71.92 mW
static drop in the block, VDD / VSS       15.2 / 15.8 mV    15.4 / 15.6 mV    15.4 / 16.1 mV
chip grid's allowance, VDD / VSS          2.26 / 1.73 mV    2.14 / 1.91 mV    2.13 / 1.44 mV
``core_clk`` insertion delay, SS / FF     361.3 / 194.9 ps  321.5 / 177.0 ps  333.0 / 185.0 ps
``core_clk`` skew, SS / FF                78.7 / 43.5 ps    76.2 / 50.7 ps    66.6 / 49.7 ps
``core_clk`` mean arrival, SS / FF        365.0 / 196.8 ps  325.9 / 179.4 ps  335.4 / 186.3 ps
``core_clk`` reference, SS, late / early  397.6 / 340.5 ps  349.0 / 295.6 ps  361.4 / 305.8 ps
``core_clk`` reference, FF, late / early  213.9 / 184.7 ps  190.2 / 162.4 ps  200.8 / 171.6 ps
``ts_clk`` insertion delay, SS / FF       344.8 / 176.6 ps  335.7 / 170.0 ps  317.6 / 162.1 ps
``ts_clk`` skew, SS / FF                  6.1 / 3.4 ps      6.1 / 2.9 ps      7.6 / 5.6 ps
``ts_clk`` mean arrival, SS / FF          358.6 / 183.4 ps  337.1 / 170.8 ps  321.7 / 164.1 ps
``ts_clk`` reference, SS, late / early    385.0 / 332.6 ps  362.5 / 312.2 ps  346.1 / 297.9 ps
``ts_clk`` reference, FF, late / early    196.1 / 170.7 ps  182.7 / 159.0 ps  175.8 / 152.9 ps
``core_clk`` port skew in sign-off, SS    29.9 ps           24.3 ps           38.8 ps
========================================= ================= ================= =================

The allowance is 17.5 mV less the block's drop. The mean arrival at the registers and the reference
register's arrival count from the input of the port's driver, as in section Port budgets.
Release 2.0's mission-mode SDC named ``u_heap.g_level[5].u_level.g_entry[30].stored_spare[31]`` and
``u_timesync.sampled_time[14]`` as its reference registers, and its shift-mode SDC
``u_heap.u_tail.g_spare[42].stored_spare[18]`` and ``u_timesync.sampled_time[28]``. Release 2.3's named
``u_heap.g_level[5].u_level.g_entry[28].stored_spare[0]`` and ``u_timesync.sampled_time[6]`` in mission
mode, and ``u_heap.g_level[0].u_level.g_entry[0].stored_spare[31]`` and ``u_timesync.held_time[26]`` in
shift.

The timing models keep the form of section Timing models and release 2.0's 606 arcs, none of them from
``core_rst_n`` to the outputs that it clears. They were compared with release 2.0's arc by arc, as ``make
compare-models`` does. The table gives each arc's move at the smallest clock slew and load of its tables, with
medians over every arc of a kind:

====== ============= =============================== ===================================================
Model  Arcs moved    Largest move of a delay or      Other moves
       over 0.5 ps   check
====== ============= =============================== ===================================================
SS     605 of 606    setup of ``core_rst_n``         clock to output -5 ps as a median (``rtx_data[24]``
                     against ``ts_clk``, -146.1 to   542.5 to 537.5 ps), setup +30 ps, hold -34 ps;
                     30.1 ps                         minimum period of ``core_clk`` 1,022.7 to 1,036.6 ps
                                                     and of ``ts_clk`` 738.9 to 590.7 ps
FF     601 of 606    setup of ``core_rst_n``         clock to output -0.7 ps as a median (``pl_data[19]``
                     against ``ts_clk``, -83.2 to    287.5 to 286.7 ps), setup +16 ps, hold -18 ps;
                     1.9 ps                          minimum period of ``core_clk`` 671.2 to 667.7 ps
                                                     and of ``ts_clk`` 410.8 to 342.1 ps
====== ============= =============================== ===================================================

The only arc that moved less than 0.5 ps at SS is the clock to ``pl_data[117]``, and at FF the arcs that did
are the clock to ``pl_data[14]``, ``pl_data[21]``, ``rtx_data[24]`` and ``rtx_data[32]`` and the setup of
``scan_in[14]``. The setup and hold values count from the clock pin, so they move with the insertion delay,
while the budgets count from the mean clock arrival and stay as they were. Output slews at the smallest load
moved by up to 180.1 ps at SS and 124.7 ps at FF (``pl_data[124]``). The load index of an output's tables
begins at the pin's own capacitance, which moved by up to 28.4 fF (``pl_data[124]``), and 199 arcs at SS and
176 at FF have tables of another size. The comparison's largest change over whole tables (893.4 ps at SS and
805.7 ps at FF, ``rtx_data[27]``) therefore sets values at different loads against each other and is not the
move of an arc. Against release 2.3's models, 599 arcs at SS and 595 at FF moved by more than 0.5 ps at the
first entry. A top that was closed on release 2.0's or release 2.3's models must be timed again with release
2.4's.

Against release 2.3, the setup of ``core_rst_n`` rose at SS from -111.0 to 30.1 ps against ``ts_clk`` and from
-84.2 to 17.9 ps against ``core_clk`` (at FF from -58.9 to 1.9 ps and from -63.7 to -16.6 ps). Hold buffers on
``core_rst_n`` keep its removal check at the set pins of ``u_core_clear`` met in scan shift. Release 2.3's
layout had six of them on the branch to those two pins alone, while the layout of run 033 has three ``BUFx4``
on the net from the port's input buffer, ahead of both the set pins and the reset synchronizers, so the paths
to the synchronizers are 105 to 120 ps longer at SS. In the read-in trial the block still meets the bound of
one ``core_clk`` period on ``core_rst_n`` with 367.6 ps to spare at SS (493.3 ps in release 2.3). The chip
must still treat ``core_rst_n`` as asynchronous (section Resets). A top that times it against the models
sees it up to 141 ps tighter at SS than with release 2.3's.

Against release 2.3, the clock to ``pl_valid`` rose from 610.8 to 717.0 ps at SS and from 328.8 to 372.0 ps at
FF. Its register stands about 51 um (Manhattan) farther from the pin than in release 2.3, and its output now
also feeds the scan input of the next flop on chain 1 (``u_reqgen.rtx_data[4]``), which the layout connects to
the branch that leads to the output buffer, so that branch has one buffer more. In the read-in trial
``pl_valid`` meets its 475 ps budget with 130.8 ps to spare at SS, against 226.1 ps in release 2.3.

Release 2.0
-----------

Release 2.0 is the 950 MHz grade. Drop disable and the settings read at counter index 11, which release 1.4
carried on spare cells, are part of its RTL, and the block was laid out anew on new base layers at the new
period (run 024). The block's function is that of release 1.4, drop disable included, and software sees no
change from release 1.4.

``core_clk`` runs at 1.052 ns, against 1.176 ns in releases 1.0 to 1.4, and ``ts_clk`` keeps 3.2 ns. Inside
the block, the paths between the clocks and from the raw resets are bounded to the new period. The budgets
outside the block change with the period:

=========================================================== ====== ============= =============
Ports                                                       Edge   Release 1.4   Release 2.0
=========================================================== ====== ============= =============
``hdr_valid``, ``hdr_data``, ``hdr_ready``                  west   530 ps        475 ps
``pl_valid``, ``pl_data``, ``pl_ready``                     east   530 ps        475 ps
``rtx_valid``, ``rtx_data``, ``rtx_link_up``, ``cr_valid``  north  765 ps        685 ps
``scan_en`` in mission mode                                 south  530 ps        475 ps
``ts_time``                                                 south  1,600 ps      1,600 ps
``scan_in``, ``scan_out`` in shift                          south  3,000 ps      3,000 ps
=========================================================== ====== ============= =============

The mission-mode SDC differs from release 1.4's only in the period, the bound of the crossings and raw
resets, these budgets and the reference registers. The shift-mode SDC differs only in its reference
registers. The clock trees, their insertion delays and the reference arrivals are those of run 024's layout
(section Release 2.4 lists them), and the chip's tree must balance each instance against them again. The
block draws more power at the new clock, and its own supply drop leaves the chip grid 2.26 mV on VDD and
1.73 mV on VSS, less than the 2.29 mV of run 017. The GDS, both netlists, the SPEF and both timing models are
written anew.

The timing models keep the form of section Timing models, and run 024's models were compared with
release 1.4's arc by arc, as ``make compare-models`` does. The table gives each arc's move at the smallest
clock slew and load of its tables, with medians over every arc of a kind:

====== ============= =============================== ===================================================
Model  Arcs moved    Largest move of a delay or      Other moves
       over 0.5 ps   check
====== ============= =============================== ===================================================
SS     605 of 606    clock to ``scan_out[5]``,       clock to output +10 ps as a median (``rtx_data[32]``
                     503.7 to 630.4 ps               523.3 to 533.2 ps), setup -40 ps, hold +41 ps;
                                                     minimum period of ``core_clk`` 1,118.0 to 1,022.7 ps
                                                     and of ``ts_clk`` 592.2 to 738.9 ps
FF     601 of 606    clock to ``pl_data[20]``,       clock to output -2 ps as a median (``pl_data[126]``
                     350.6 to 283.8 ps               286.1 to 283.8 ps), setup -10 ps, hold +10 ps;
                                                     minimum period of ``core_clk`` 675.9 to 671.2 ps
                                                     and of ``ts_clk`` 338.3 to 410.8 ps
====== ============= =============================== ===================================================

The only arcs that moved less than 0.5 ps are the clock to ``rtx_data[13]`` at both corners, and at FF the
clock to ``pl_data[4]`` and ``pl_data[113]``, the setup of ``scan_in[13]`` and the hold of ``scan_in[4]``.
Output slews at the smallest load moved by up to 106.1 ps at SS and 82.1 ps at FF (``pl_data[29]``). The load
index of an output's tables begins at the pin's own capacitance, which moved by up to 18.7 fF
(``pl_data[29]``), and 176 arcs at SS and 156 at FF have tables of another size. The comparison's largest
change over whole tables (347.7 ps at SS and 355.6 ps at FF) therefore sets values at different loads against
each other and is not the move of an arc. A top that was closed on release 1.4's models must be timed again at
the new period with release 2.0's models.

The outline, every pin (layer, place and size) and the LEF abstract are kept, and the abstract equals
release 1.4's byte for byte. The supply straps and their 568 feed points are kept. So is the test
structure: 16 scan chains from ``scan_in`` to ``scan_out``, ``scan_en`` and ``test_mode``, and shift at
100 MHz with both clocks in phase. The chains hold one flop more than before, and chain 8 holds 1,011
flops and inverts its output. The set-up script of the seven-metal view and ``SETUP.txt``
are those of release 1.4.

Derivative parapet_rxa_ctx64
----------------------------

The derivative ``parapet_rxa_ctx64`` is the base with its message context in two ``fakeram_256x64`` macros,
``u_msg_table.u_ctx_ram.u_admission_half`` and ``u_msg_table.u_ctx_ram.u_placer_half``, in place of the one
``fakeram_256x128`` (document "Parapet-RXA plan", section The derivative parapet_rxa_ctx64). Its function,
ports, clocks, resets and test structure are those of the base of release 2.4. As from release 2.2 on, it
takes release 2.0's slot, which the base of release 2.4 keeps with the same abstract, supply straps and feed
points, and its own drop leaves the chip grid more than either allowance. Its chains have the lengths and
inversions of the base's (section Scan chains). Its clock arrivals are its own, and they match neither the
base's nor release 2.0's as closely as release 2.2's derivative matched release 2.0 (section Clocks and
reference registers). It is laid out anew on release 2.0's floorplan, in which the memory column, the heap's
macros (eight rows lower) and the M5 and M6 straps below M7 differ. The figures in this section come from the
derivative's layout of run 033 and its hand-off folder, and those of release 2.2's derivative from run 029.

``make handoff CONFIGURATION=parapet_rxa_ctx64`` writes the folder ``build/ctx64/handoff`` with the files of
section Hand-off folder under the same names, and the checks and the read-in trial take the same variable.
The cell is ``parapet_rxa`` and the model libraries are ``parapet_rxa_SS`` and ``parapet_rxa_FF``, as in
the base, so a chip holds one design or the other, never both. ``make check-handoff``, all ten stages of the
read-in trial and ``make check-setup`` passed on the folder, and ``make test-readin`` saw the trial and the
set-up check fail on each faulty view.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Files
     - Against release 2.0
   * - ``parapet_rxa.lef``
     - equal byte for byte
   * - ``flow/platform.sh``, ``flow/check_platform.sh``, ``SETUP.txt``
     - equal byte for byte
   * - ``parapet_rxa_func.sdc``, ``parapet_rxa_shift.sdc``
     - the same clocks, budgets, modes and exceptions, with other reference registers and the context
       macro's name in the macros' derate
   * - ``parapet_rxa.gds``, ``parapet_rxa.v``, ``parapet_rxa_pg.v``, ``parapet_rxa.spef``
     - written from the derivative's layout
   * - ``parapet_rxa_SS.lib``, ``parapet_rxa_FF.lib``
     - written from the derivative's layout, the same 606 arcs

``make compare-abstract`` sets the abstract against release 2.0's part by part and finds every part equal:
the outline (``CLASS BLOCK``, 183.924 x 122.850 um, no ``ORIGIN``, ``SYMMETRY`` or ``SITE``), the 557 signal
pins (388 on M4 and 169 on M5), and ``VDD`` and ``VSS`` with 426 rectangles each on M7. It finds the same
against the base of release 2.4. The obstruction is one rectangle over the whole die on each layer from M1
to M7 and on the six threshold-voltage layers, so the macros and the straps below M7 do not show in the
abstract. The M7 straps and their 568 feed points are release 2.0's, and the read-in trial found every pin
shape and label of the GDS where the abstract has it.

Supply
~~~~~~

Each half's Liberty power is that of the 256 x 128 macro, and sign-off adds the 1.5 mW that the limits give
each half, so the context memory counts about 8.4 mW against 5.7 mW and the derivative draws more than the
base. M6 straps every 2.88 um over the west half of the block, instead of 5.76 um, spread the memory
column's current to more of the M7 straps, so the block's own drop is below that of release 2.0 and of the
base of release 2.4 on both rails:

================================================= ============ ============ ============== ==============
Figure                                            Release 2.0  Release 2.4  Derivative,    Derivative,
                                                                            release 2.2    release 2.4
================================================= ============ ============ ============== ==============
power at TT, workload test at 1.052 ns            71.69 mW     71.92 mW     74.46 mW       74.49 mW
static drop in the block, VDD                     15.2 mV      15.4 mV      14.0 mV        12.9 mV
static drop in the block, VSS                     15.8 mV      16.1 mV      14.1 mV        13.0 mV
chip grid's drop to the feed points, at most, VDD 2.26 mV      2.13 mV      2.26 mV        4.60 mV
chip grid's drop to the feed points, at most, VSS 1.73 mV      1.44 mV      1.73 mV        4.55 mV
================================================= ============ ============ ============== ==============

Release 2.2 held its derivative to release 2.0's allowance, although the derivative's own drop left more.
The last column is 17.5 mV less the derivative's own drop. It exceeds the allowances of release 2.0, of both
designs of release 2.3 (4.38 mV on VDD and 3.97 mV on VSS for the derivative) and of the base of release 2.4,
so a chip grid laid out for any of them takes the derivative as it is.

Clocks and reference registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first cell of the ``core_clk`` tree stands beside the pin, as in the base. The tree builder put it
87.5 um away, and the layout puts a ``BUFx10`` (``clkroot_core_clk``) into the row beside the pin ahead of it.
The ``ts_clk`` tree begins where the tree builder put its root. The figures come from the models and from
the read-in trial's timing of the package's netlist and parasitics; the insertion delay and skew are measured
as in section Clocks, and the arrival at the first cell counts from the input of the port's driver:

==================================================== ============= ============= ============= =============
Figure, SS / FF                                      Release 2.0   Release 2.4   Derivative,   Derivative,
                                                                                 release 2.2   release 2.4
==================================================== ============= ============= ============= =============
``core_clk`` pin capacitance in the models, fF       1.84 / 2.05   1.27 / 1.48   1.29 / 1.51   1.27 / 1.48
``core_clk`` arrival at the tree's first cell, ps    3.7 / 1.9     2.4 / 1.3     2.5 / 1.4     2.4 / 1.3
``core_clk`` insertion delay, ps                     361.3 / 194.9 333.0 / 185.0 361.9 / 196.2 341.4 / 192.8
``core_clk`` skew, ps                                78.7 / 43.5   66.6 / 49.7   54.9 / 33.5   66.2 / 38.9
``core_clk`` clock tree path in the models, late, ps 394.0 / 212.9 360.1 / 206.6 386.9 / 214.1 368.6 / 207.0
``ts_clk`` pin capacitance in the models, fF         6.30 / 6.37   1.95 / 2.02   12.65 / 12.72 5.01 / 5.08
``ts_clk`` arrival at the tree's first cell, ps      13.9 / 6.8    4.1 / 2.0     29.3 / 15.3   11.1 / 5.5
``ts_clk`` insertion delay, ps                       344.8 / 176.6 317.6 / 162.1 330.4 / 168.3 331.9 / 168.1
``ts_clk`` skew, ps                                  6.1 / 3.4     7.6 / 5.6     4.1 / 3.2     5.6 / 3.7
==================================================== ============= ============= ============= =============

Counted from the input of the port's driver, the mean arrival at the registers of the derivative is
343.8 ps (SS) and 194.1 ps (FF) on ``core_clk`` and 343.0 ps and 173.6 ps on ``ts_clk``. That is 21.2 ps and
2.7 ps earlier than release 2.0 on ``core_clk`` and 15.7 ps and 9.8 ps earlier on ``ts_clk``, where release
2.2's derivative kept within 1.1 ps of release 2.0. Against the base of release 2.4 (section Release 2.4) the
derivative's registers see ``core_clk`` 8.4 ps (SS) and 7.8 ps (FF) later and ``ts_clk`` 21.3 ps and 9.5 ps
later. Against release 2.3's derivative they see ``core_clk`` 22.8 ps and 7.2 ps earlier and ``ts_clk``
6.9 ps and 3.4 ps earlier. The chip's tree must therefore balance an instance of the derivative against the
derivative's own insertion delays, and a chip that changes from one design or release to another must
balance its tree again.

Both SDCs keep release 2.0's budgets (section Port budgets). Their reference registers follow the new trees:
``u_heap.g_level[5].u_level.g_entry[0].stored_spare[10]`` and ``u_timesync.held_time[29]`` in mission mode,
``u_heap.u_tail.stage_old[15]`` and ``u_timesync.sampled_time[17]`` in shift. A top that times the models
takes these arrivals of the mission-mode reference registers:

============ ======================== ========================
Clock        SS, late / early, ps     FF, late / early, ps
============ ======================== ========================
``core_clk`` 376.0 / 317.2            211.6 / 180.1
``ts_clk``   369.0 / 317.5            185.9 / 161.7
============ ======================== ========================

Scan chains
~~~~~~~~~~~

The chains are those of the base (section Test): sixteen chains, chains 0 to 10 of 1,011 flops with an
inverted output and chains 11 to 15 of 1,010 with a true one, the 71 ``ts_clk`` flops at the head of chain 0,
followed by the lockup latch ``scan_lockup_0`` after the 71st flop. The order of the ``core_clk`` flops
within the chains follows the derivative's placement, so a test program takes the chain map and the
patterns from the derivative's netlist, as for any new layout.

Timing models
~~~~~~~~~~~~~

Each model holds release 2.0's 606 arcs, the setup and hold of ``scan_in[0]`` against ``ts_clk`` and of
``scan_in[3]`` against ``core_clk`` among them, as in release 2.0, and none from ``core_rst_n`` to the four
outputs that it clears. The comparison of ``make compare-models`` found 537 arcs at SS and 503 at FF moved by
more than 0.5 ps against release 2.0 over their whole tables, and the largest change of a pin's capacitance
19.0 fF (``pl_data[82]``). Against the base of release 2.4 it found 520 arcs at SS and 519 at FF moved by
more than 0.5 ps, and the largest change of a pin's capacitance 24.4 fF (``rtx_data[35]``). Against release
2.3's derivative, the setup of ``core_rst_n`` rose at SS by 71.8 ps against ``core_clk`` and 46.1 ps against
``ts_clk``. The layout of run 033 puts two buffers on the net from the port's input buffer ahead of the reset
synchronizers, which makes the paths to them 35 ps and 52 ps longer at SS, and the insertion delays are
shorter. The clock to ``pl_valid`` fell by 39.1 ps.

In the read-in trial every budget was met at both corners on the 738 timed pins of the two instances, and
both models keep within the trial's bounds (section Timing models):

============================= =================================== ===================================
Result                        SS                                  FF
============================= =================================== ===================================
worst setup slack at a budget 51.9 ps (``pl_ready``)              201.8 ps (``cr_valid``)
worst hold slack at a budget  42.9 ps (``ts_time[20]``)           14.5 ps (``ts_time[0]``)
model tighter, at most        8.9 ps (hold of ``pl_ready``)       5.4 ps (hold of ``pl_ready``)
model looser, at most         0.5 ps (setup of ``pl_data[85]``)   0.3 ps (setup of ``ts_time[0]``)
============================= =================================== ===================================

The hold of ``pl_ready`` reads 8.9 ps (SS) and 5.4 ps (FF) tighter in the model than in the block, within the
trial's bound of 15 ps, and every other pin agrees within 0.9 ps. The cause on ``pl_ready`` was not traced.
Release 2.2's derivative read up to 3.7 ps tighter (hold of ``ts_time[25]``), because its ``ts_clk`` pin
carried a long wire to the tree's first cell, which a model gives only as pin capacitance. With that wire
as short as release 2.0's, the ``ts_time`` pins agree with the block within 0.6 ps, so no pin of the
derivative has to be timed from the netlist and parasitics in place of the model.

A chip laid out for release 2.0, for either design of release 2.3 or for the base of release 2.4 takes the
derivative with no change to its floorplan, its routes to the pins or its supply grid. It takes the new GDS,
both netlists, the SPEF, both timing models and both SDCs, balances its clock tree against the derivative's
insertion delays, times the top again with the new models and reference arrivals, and takes the chain map and
patterns of the derivative's netlist, with ``core_rst_n`` held high throughout shift.

Release 1.4
-----------

Release 1.4 adds drop disable and the settings read at counter index 11 (document "Parapet-RXA
interface", sections Descriptors and Counters) with 40 spare cells of release 1.3, rewired in metal and vias
alone. It changes only the masks M1 to M6 and V1 to V5 of release 1.3; M7, V6 and every base layer keep
each shape. The sign-off's ``frozen`` check held the ports, pin shapes, pin order, outline, placement,
clock tree and base layers of release 1.3 (run 019).

The LEF abstract is that of release 1.3 byte for byte, and every pin keeps its meaning. Software must now
write bit 235 of a threshold packet as 0 where it does not mean to set drop disable, because release 1.3
ignored that bit. The mission-mode SDC is that of release 1.3 byte for byte. The shift-mode SDC names
another register as the reference pin of its port budgets, because the mean clock arrival moved, and keeps
every value. The GDS, both netlists and the SPEF are written anew.

The timing models keep the form of section Timing models, and their arcs were compared with release 1.3's
arc by arc (``make compare-models``):

====== ================ ============================== =======================================================
Model  Arcs moved       Largest move                   Other arcs that moved most
       over 0.5 ps
====== ================ ============================== =======================================================
SS     52 of 606        minimum period of              setup and hold of ``hdr_data[245]`` 8.4 and 7.4 ps,
                        ``core_clk``, 1,103.1 to       clock to ``pl_data[90]`` and ``pl_data[108]`` 7.2 and
                        1,118.0 ps                     6.9 ps; the clock to ``scan_out[4]`` has a table of
                                                       another size
FF     37 of 606        setup of ``hdr_data[245]``,    hold of ``hdr_data[245]`` 2.9 ps, clock to
                        3.4 ps                         ``pl_data[90]`` and ``pl_data[108]`` 2.7 ps
====== ================ ============================== =======================================================

The new wires run beside others and change their coupling, so arcs of ports far from the change move by a
few ps. The read-in trial of release 1.4's folder passed with the same bounds: the models read at most
0.48 ps (SS) and 0.16 ps (FF) looser than the block, and the worst hold at a port budget is 2.74 ps at FF
on ``ts_time[6]``, as in release 1.3. A top that was closed on release 1.3's models must be timed again
with release 1.4's.

Timing models
-------------

Each model is one cell, ``parapet_rxa``, written from the final layout with its parasitics, propagated
clocks and the mission-mode constraints. Each corner was written in a session of its own, from constraints
without ``set_driving_cell``, so that the fast model carries no slow clock-to-output and the clock port's
driver is in no arc. Times are in ps and loads in fF.

A model contains:

- setup and hold values of every timed input against ``core_clk``, or ``ts_clk`` for ``ts_time``;
- clock-to-output delays and output slews, in tables of clock slew and load, with early and late tables
  (the early ones in the groups that carry an ``sdf_cond``);
- the minimum and maximum clock tree delay of both clocks, their minimum pulse widths, and a minimum period
  (``core_clk`` 1,037 ps at SS, 668 ps at FF);
- pin capacitances, and the maximum transition and capacitance of each pin.

The setup and hold values include the block's own on-chip variation, 5% on cells and wires and 10% on the
macros. The delay arcs do not, so the chip must derate the instances by 5% as any other cell
(``set_timing_derate -early 0.95`` and ``-late 1.05``). Without that derate the clock-to-output delays read
about 5% short at SS. The macros' Liberty views in the kit are typical only, so every figure that passes a
macro is an estimate, which the 10% derate covers.

A model leaves out the shift mode, hold on the reset pins (false in the block's constraints), the asynchronous
clear from ``core_rst_n`` to ``hdr_ready``, ``pl_valid``, ``rtx_valid`` and ``rtx_link_up`` (section Resets),
power, and path exceptions given with ``-through`` or ``-to``. The arcs on ``scan_in`` and ``scan_out`` are
those of mission mode, where the scan ports have the 475 ps budget of the south edge. The last can only make
the model tighter. Scan shift is timed from ``parapet_rxa.v``, ``parapet_rxa.spef`` and
``parapet_rxa_shift.sdc``.

In the read-in trial each model was timed in a top of two instances against the port budgets, and held
against the block's own timing (netlist, parasitics and the kit's Liberty) with the same budgets and
drivers. The trial allows a model to read up to 15 ps tighter than the block and at most 5 ps looser. Every
budget was met at both corners on the 738 timed pins of the two instances, and both models keep within the
trial's bounds on every one of them. Their other 300 pins are the unread inputs, which have no arc.

============================= =================================== ===================================
Result                        SS                                  FF
============================= =================================== ===================================
worst setup slack at a budget 48.0 ps (``pl_ready``)              193.1 ps (``cr_valid``)
worst hold slack at a budget  32.6 ps (``ts_time[12]``)           10.5 ps (``ts_time[12]``)
model tighter, at most        0.7 ps (setup of ``rtx_data[29]``)  0.6 ps (setup of ``rtx_data[31]``)
model looser, at most         0.5 ps (setup of ``pl_data[54]``)   0.3 ps (hold of ``rtx_data[31]``)
============================= =================================== ===================================

The outputs agree with the block within 0.7 ps at SS and 0.6 ps at FF, and the inputs within 0.2 ps at both
corners.

A model can give the wire between an input pin and its buffer only as pin capacitance. The top's driver is
then timed into a lumped load and the model adds the wire's delay on its own, while the block times driver
and wire as one routed net, so an input whose buffer stands far from its pin reads looser in the model. In
release 1.1 the buffers of ``hdr_valid`` and of ``hdr_data[255:244]`` other than bit 252 stood 50 to 79 um
from their pins, and the models read the hold of four ``hdr_data`` pins up to 5.71 ps looser than the block
(run 015). In release 1.2 timing repair rebuffered ``cr_valid`` about 76 um west of its pin, and its hold read
1.78 ps looser at FF. Since then the flow places every input buffer in the core row beside its pin after
global placement and makes the buffer and its wire from the pin dont_touch, so no repair replaces it. In
release 1.3 all 192 input buffers stood within 7.6 um of their pins (run 017). For release 2.0 the flow also
gives a buffer of its own to any input that drives anything but one buffer, and holds the input buffers in
place from the clock tree stage on, because dont_touch does not keep a cell from being moved. On the final
layout of run 024 all 192 input buffers stood within 3.3 um of their pins, measured from the final DEF, and
the flow of run 033 moved all 192 beside their pins and held them there in the same way. In the read-in
trial of release 2.4 no pin reads more than 0.48 ps looser in the models than in the block (setup of
``pl_data[54]`` at SS), and ``cr_valid`` reads at most 0.11 ps tighter and never looser.

A top that times the block with its models needs no extra hold margin on any pin, and no pin has to be
timed from the netlist and parasitics in place of the model.

Seven-metal view
----------------

``flow/platform.sh`` derives the seven-metal view from an installed ASAP7 platform of
OpenROAD-flow-scripts, as ``SETUP.txt`` in the folder describes. It removes M8, M9, V7 and V8 from the
technology LEF, the routing tracks, the wire resistances and the extraction rules, and copies every other
file of the kit unchanged, so the kit's DRC and LVS decks apply as shipped. Run from the installed kit
against the build of run 033 (``make check-setup``), it regenerated the view with which run 033 was laid
out, and neither the routed GDS nor its copy in the folder holds a shape on M8, V7, V8 or M9.

Open items
----------

===================================== ========================================================================
Item                                  State
===================================== ========================================================================
request rate                          Requests follow the credits. With no header traffic and credit in every
                                      cycle, 0.865 checks are made a cycle, the most that eight credits of
                                      nine cycles each and the sweep's one cycle in ten allow. While many
                                      checks send their ranges back, the heap's one operation a cycle sets
                                      the rate, and a drain of 255 ranges with 217 reinserts takes 726 cycles
                                      (document "Parapet-RXA design review", item T3).
utilization                           65.11% in the outline fixed at RTL freeze, which was sized for 50%
                                      before the heap gained a spare entry per node, 0.94 points of it
                                      in the spare cells
SRAM views                            typical only, with a 10% derate; macro timing and power are estimates
supply                                The chip grid may drop 2.13 mV on VDD and 1.44 mV on VSS to the feed
                                      points. Both allowances are smaller than release 2.0's and release
                                      2.3's, so a chip grid laid out for either must be checked again.
timing models                         Within the read-in trial's bounds at both corners, no pin reading
                                      more than 0.48 ps looser than the block (setup of ``pl_data[54]`` at
                                      SS). The delay arcs carry no on-chip variation, so the chip must derate
                                      the instances by 5% (section Timing models).
core reset                            The models hold no arc from ``core_rst_n`` to ``hdr_ready``,
                                      ``pl_valid``, ``rtx_valid`` and ``rtx_link_up``, so the chip's timing
                                      does not see their asynchronous fall at a core reset (section Resets).
derivative's clocks                   The derivative's registers see ``core_clk`` 8.4 ps and ``ts_clk``
                                      21.3 ps later at SS than the base's, so the chip's tree must be
                                      balanced for the design that the chip holds (section Derivative
                                      parapet_rxa_ctx64).
metal-only changes                    Releases 2.0, 2.3 and 2.4 use no spare cell, because each was laid
                                      out anew, so all 70 clusters are free. The change stage's trial list
                                      and its refusal test name nets and cells of release 2.0's layout and
                                      have not been run on the layouts of release 2.3 or 2.4. The spares
                                      are reached by no testbench.
shift timing from the views           Read alone by OpenSTA with the netlist and SPEF, the shift-mode SDC
                                      leaves the clock pins behind the clock gates without a clock arrival
                                      (13,375 of 16,109 ``core_clk`` pins on release 2.4's base, and release
                                      2.3's folder alike), so no path from a ``core_clk`` input or to
                                      ``scan_out`` is timed there, while the block's own timing of shift sees
                                      them. The cause was not traced.
orientation                           only R0 was read in
DRC                                   the block's DRC ran on 50 of the die's 247 windows, as sign-off does at
                                      this size, so the chip's own DRC covers the rest
===================================== ========================================================================
