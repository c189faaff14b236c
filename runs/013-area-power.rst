013: area and power recovery in the frozen outline
==================================================

Release 1.0 (commit 6352f24) signs off with 68,875 placed standard cells and 68.6% utilization of the
core that was sized for 50% at RTL freeze. This run record breaks the cells, area and power of 1.0 down by
unit and by class, and then follows the changes that recover area and power without changing the
function, up to release 1.1.

Breakdown of release 1.0
------------------------

The tables were made by ``make breakdown BUILD=...`` (``scripts/breakdown.py``) on the clean-checkout build
of commit 6352f24 made by the release run (run 012): its synthesis netlist, its final netlist and DEF, and
the sign-off command's per-instance power report at TT. Logic cells have no unit in their names, so each
is given the unit of the registers, macro pins or ports at the end of its fan-out cone, or failing that at
the start of its fan-in cone. Cells added by the layout flow are classed by the names that the flow gives
them.

Synthesis
~~~~~~~~~

.. table:: Cells by unit and class, synthesis

   ===============  ======  ===  =====  ======  ====  ======  =====  ==========  ======  ==============  ===================  ================
   unit              flops  ICG    INV   logic  hold  repair  clock  tie/lockup  macros  standard cells  standard area (um2)  macro area (um2)
   ===============  ======  ===  =====  ======  ====  ======  =====  ==========  ======  ==============  ===================  ================
   u_ingress           336    1    183     253     0       2      0           0       0             775                136.2               0.0
   u_msg_table       2,305    0  2,914   7,926     0      10      0           0       1          13,155              1,824.6           1,375.9
   u_bitmap            437    0    428     951     0       1      0           0       4           1,817                262.7           1,100.8
   u_admission       1,564   11  1,596   3,788     0       1      0           0       0           6,960                969.0               0.0
   u_placer             81    0     50      73     0       0      0           0       0             204                 34.6               0.0
   u_egress          1,421    0    773   2,577     0       4      0           0       0           4,775                795.1               0.0
   u_heap            9,831  127  2,873  15,574     0     110      0           0       4          28,515              5,110.1             623.5
   u_reqgen            350    0    309   1,141     0       0      0           0       0           1,800                257.9               0.0
   u_timesync          111    0    108      96     0       0      0           0       0             315                 47.8               0.0
   u_core_reset          2    0      1       0     0       0      0           0       0               3                  0.6               0.0
   u_ts_reset            2    0      1       0     0       0      0           0       0               3                  0.6               0.0
   u_core_reset_ts       2    0      1       0     0       0      0           0       0               3                  0.6               0.0
   u_ts_reset_core       2    0      1       0     0       0      0           0       0               3                  0.6               0.0
   top                   0    0     28       1     0       0      0          16       0              45                  2.0               0.0
   shared                0    0      8      60     0      13      0           2       0              83                 11.8               0.0
   total            16,444  139  9,274  32,440     0     141      0          18       9          58,456              9,454.3           3,100.2
   ===============  ======  ===  =====  ======  ====  ======  =====  ==========  ======  ==============  ===================  ================

Units at synthesis: 16,592 cells by name, 40,460 by their endpoints, 1,330 by their start points, 83 shared. 0 repeaters were found on the clock nets.

.. table:: Heap cells by level, synthesis

   =========================  =====  ==========
   part                       cells  area (um2)
   =========================  =====  ==========
   u_heap.g_level[0].u_level    490        70.2
   u_heap.g_level[1].u_level  1,232       184.1
   u_heap.g_level[2].u_level  1,510       250.5
   u_heap.g_level[3].u_level  2,429       430.6
   u_heap.g_level[4].u_level  4,228       787.0
   u_heap.g_level[5].u_level  5,890     1,249.9
   u_heap.u_tail              7,704     1,497.7
   logic across levels        4,947       631.4
   other named heap cells        89       632.1
   =========================  =====  ==========

The units are found again with each heap level and the tail as a unit of its own. Logic whose endpoints and start points lie in more than one level counts as logic across levels. The other named heap cells include the heap's four macros.

Consistency: 58,465 cells in the netlist, 58,465 in the synthesis results; 16,444 flops, 16,444 registers in the results.

INVx1 cells at synthesis by threshold voltage: 500 L, 7,723 R, 840 SL.

.. table:: Flops with their own output fed back through a gate to D, synthesis

   ===============  ========  =============  ===================  ===================
   unit             fed back  named $_DFFE_  fed back, not named  named, not fed back
   ===============  ========  =============  ===================  ===================
   u_ingress             141            139                    3                    1
   u_msg_table         1,788          2,304                    0                  516
   u_bitmap                0              0                    0                    0
   u_admission           412            423                    0                   11
   u_placer                0              0                    0                    0
   u_egress            1,416          1,421                    0                    5
   u_heap              1,045          1,134                    0                   89
   u_reqgen              259            156                  108                    5
   u_timesync             68             75                    0                    7
   u_core_reset            0              0                    0                    0
   u_ts_reset              0              0                    0                    0
   u_core_reset_ts         0              0                    0                    0
   u_ts_reset_core         0              0                    0                    0
   total               5,129          5,652                  111                  634
   ===============  ========  =============  ===================  ===================

A flop counts as fed back when the gate that drives its D input, passing over up to two buffers or inverters, takes the flop's own output, again through up to two buffers or inverters.

.. table:: Fed-back flops by register group, synthesis

   ===========================================  ========  =============
   register group                               fed back  named $_DFFE_
   ===========================================  ========  =============
   u_admission.g_counter.value                       342            352
   u_admission.margin                                 16             16
   u_admission.pending_count                           6              6
   u_admission.pending_first                           6              6
   u_admission.pending_key                            26             26
   u_admission.pending_message                         8              8
   u_admission.pending_valid                           1              1
   u_admission.sweep_message                           7              8
   u_egress.count                                      0              4
   u_egress.entry                                  1,280          1,280
   u_egress.pl_data                                  128            128
   u_egress.pl_valid                                   0              1
   u_egress.read_pointer                               4              4
   u_egress.write_pointer                              4              4
   u_heap.g_level.u_level.g_entry.stored_spare        46             46
   u_heap.g_level.u_level.g_entry.stored_value        46             46
   u_heap.g_level.u_level.g_pair.free                147            150
   u_heap.g_level.u_level.spare_valid                 55             63
   u_heap.g_level.u_level.stage_entry                188            230
   u_heap.g_level.u_level.value_valid                 55             63
   u_heap.u_tail.leaf_valid                          128            128
   u_heap.u_tail.leaf_written_value                   46             46
   u_heap.u_tail.spare_valid                          64             64
   u_heap.u_tail.stage_entry                          38             46
   u_heap.u_tail.stage_old                            35             46
   u_heap.u_tail.upper_free                           87             96
   u_heap.u_tail.upper_written_value                  46             46
   u_heap.u_tail.value_valid                          64             64
   u_ingress.check_turn                                0              1
   u_ingress.h0_data                                 138            138
   u_ingress.wheel                                     3              0
   u_msg_table.live_count                          1,759          2,048
   u_msg_table.message_open                           29            256
   u_reqgen.link_count                                 5              5
   u_reqgen.next_check                                 2              2
   u_reqgen.next_free                                  2              2
   u_reqgen.oldest                                     1              2
   u_reqgen.place_entry                               76             80
   u_reqgen.place_floor                              104              0
   u_reqgen.place_floor_valid                          4              0
   u_reqgen.rtx_data                                  64             64
   u_reqgen.rtx_link_up                                1              1
   u_timesync.acknowledge                              0              1
   u_timesync.answered                                 1              1
   u_timesync.held_time                               32             32
   u_timesync.idle_cycles                              2              6
   u_timesync.local_time                              32             32
   u_timesync.request                                  0              1
   u_timesync.time_stale                               0              1
   u_timesync.time_valid                               1              1
   ===========================================  ========  =============

Every index is stripped from the names, so a group spans the generate loops around it too.

Cross-check: 5,129 flops are fed back structurally, 5,652 carry $_DFFE_ in their names.

Final layout
~~~~~~~~~~~~

.. table:: Cells by unit and class, final layout

   ===============  ======  ===  =====  ======  =====  ======  =====  ==========  ======  ==============  ===================  ================
   unit              flops  ICG    INV   logic   hold  repair  clock  tie/lockup  macros  standard cells  standard area (um2)  macro area (um2)
   ===============  ======  ===  =====  ======  =====  ======  =====  ==========  ======  ==============  ===================  ================
   u_ingress           336    1    178     253    375     188      0           0       0           1,331                207.9               0.0
   u_msg_table       2,305    0  2,901   7,892    390     478      0           2       1          13,968              2,062.4           1,375.9
   u_bitmap            437    0    429     951    180     263      0         256       4           2,516                336.5           1,100.8
   u_admission       1,564   11  1,586   3,775     82     249      0          22       0           7,289              1,110.0               0.0
   u_placer             81    0     50      73      3       3      0           0       0             210                 40.9               0.0
   u_egress          1,421    0    779   2,581     49     342      0           0       0           5,172                934.8               0.0
   u_heap            9,831  127  2,774  15,619  3,178   2,349      0         257       4          34,135              6,370.7             623.5
   u_reqgen            350    0    306   1,139     17      79      0           0       0           1,891                291.6               0.0
   u_timesync          111    0     98      96    233      62      0           0       0             600                 82.4               0.0
   u_core_reset          2    0      1       0      1       2      0           0       0               6                  1.0               0.0
   u_ts_reset            2    0      1       0      0       0      0           0       0               3                  0.8               0.0
   u_core_reset_ts       2    0      1       0      0       0      0           0       0               3                  0.8               0.0
   u_ts_reset_core       2    0      1       0      9       3      0           0       0              15                  1.9               0.0
   top                   0    0     30       1      0     527      0           1       0             559                 59.3               0.0
   clock tree            0    0      0       0      0       0  1,035           0       0           1,035                219.6               0.0
   shared                0    0      6      60      0      76      0           0       0             142                 14.2               0.0
   total            16,444  139  9,141  32,440  4,517   4,621  1,035         538       9          68,875             11,734.6           3,100.2
   ===============  ======  ===  =====  ======  =====  ======  =====  ==========  ======  ==============  ===================  ================

Units at the final layout: 18,165 cells by name, 48,770 by their endpoints, 1,807 by their start points, 142 shared. 1,035 repeaters were found on the clock nets.

.. table:: Heap cells by level, final layout

   =========================  =====  ==========
   part                       cells  area (um2)
   =========================  =====  ==========
   u_heap.g_level[0].u_level    507        78.7
   u_heap.g_level[1].u_level  1,305       208.5
   u_heap.g_level[2].u_level  1,684       298.2
   u_heap.g_level[3].u_level  2,600       508.9
   u_heap.g_level[4].u_level  4,954       974.6
   u_heap.g_level[5].u_level  7,596     1,640.4
   u_heap.u_tail              9,772     1,946.5
   logic across levels        5,297       688.2
   other named heap cells       424       650.2
   =========================  =====  ==========

The units are found again with each heap level and the tail as a unit of its own. Logic whose endpoints and start points lie in more than one level counts as logic across levels. The other named heap cells include the heap's four macros.

Physical cells, not counted above: 315 DECAPx1, 204 DECAPx10, 398 DECAPx2, 251 DECAPx4, 214 DECAPx6, 161,118 FILLER, 18,820 FILLERxp5, 3,644 TAPCELL.

.. table:: Cells added by the layout flow, by name

   ============  =====
   name prefix   cells
   ============  =====
   hold*         4,517
   rebuffer*     4,222
   clkbuf*       1,026
   remap*          929
   output*         212
   input*          181
   clkmacro*         9
   load_slew*        6
   scan_lockup*      1
   ============  =====

Consistency: 68,875 placed standard cells and 9 macros in the final netlist and the layout alike, 68,875 placed cells in the sign-off report.

Synthesis and final layout by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Cells and area by class

   ===============  ===============  ====================  ===========  ================
   class            synthesis cells  synthesis area (um2)  final cells  final area (um2)
   ===============  ===============  ====================  ===========  ================
   flops                     16,444               4,795.3       16,444           5,993.8
   clock gates                  139                  36.5          139              36.5
   inverters                  9,274                 412.0        9,141             417.6
   muxes and logic           32,440               4,184.9       32,440           4,223.3
   hold buffers                   0                   0.0        4,517             353.3
   repair buffers               141                  24.8        4,621             466.7
   clock buffers                  0                   0.0        1,035             219.6
   tie and lockup                18                   0.8          538              23.7
   macros                         9               3,100.2            9           3,100.2
   standard cells            58,456               9,454.3       68,875          11,734.6
   all                       58,465              12,554.5       68,884          14,834.8
   ===============  ===============  ====================  ===========  ================

Repair buffers at synthesis are the buffers that synthesis inserted itself. On the layout they are the setup, slew and capacitance repair buffers and inverters (rebuffer, load_slew) and the port buffers (input, output). Remapped logic (remap) is counted by its cell type.

.. table:: Inverters by driver and unit, final layout

   ===============  =======  ==========  ==========  =====
   unit             flop QN  other cell  input port  total
   ===============  =======  ==========  ==========  =====
   u_ingress            160          18           0    178
   u_msg_table        1,538       1,363           0  2,901
   u_bitmap             298         131           0    429
   u_admission        1,115         471           0  1,586
   u_placer              46           4           0     50
   u_egress             571         208           0    779
   u_heap             1,071       1,703           0  2,774
   u_reqgen             272          34           0    306
   u_timesync            93           5           0     98
   u_core_reset           1           0           0      1
   u_ts_reset             1           0           0      1
   u_core_reset_ts        1           0           0      1
   u_ts_reset_core        0           1           0      1
   top                   26           4           0     30
   shared                 0           6           0      6
   total              5,193       3,948           0  9,141
   ===============  =======  ==========  ==========  =====

Inverters of the clock tree and of setup repair (rebuffer) are not in this class.

Power
~~~~~

.. table:: Power at TT by unit and class (mW)

   ===============  ==========  =========  =====  ======  ======
   unit             clock tree  registers  logic  macros   total
   ===============  ==========  =========  =====  ======  ======
   u_ingress             0.000      0.358  0.354   0.000   0.713
   u_msg_table           0.000      2.360  0.092   2.470   4.923
   u_bitmap              0.000      0.601  0.354  18.860  19.815
   u_admission           0.005      1.841  0.700   0.000   2.545
   u_placer              0.000      0.134  0.030   0.000   0.164
   u_egress              0.000      1.613  0.334   0.000   1.947
   u_heap                0.039      1.326  0.369  18.821  20.555
   u_reqgen              0.000      0.355  0.087   0.000   0.442
   u_timesync            0.000      0.076  0.016   0.000   0.092
   u_core_reset          0.000      0.002  0.000   0.000   0.002
   u_ts_reset            0.000      0.001  0.000   0.000   0.001
   u_core_reset_ts       0.000      0.001  0.000   0.000   0.001
   u_ts_reset_core       0.000      0.002  0.000   0.000   0.002
   top                   0.000      0.000  0.364   0.000   0.364
   clock tree            3.925      0.000  0.000   0.000   3.925
   shared                0.000      0.000  0.015   0.000   0.015
   total                 3.968      8.671  2.716  40.151  55.506
   ===============  ==========  =========  =====  ======  ======

Register power is the flops' own power as the per-instance report gives it, so it includes the internal power of their clock pins. Clock tree power holds the clock buffers and the clock gates, and the clock gates are counted under their own unit. Tie cells and the lockup latch count as logic.

Physical cells (fill, decap, taps): 0.000 mW.

Sum of the table and the physical cells 55.5063 mW, sum of the per-instance file 55.5063 mW.

The sign-off report gives 70.506 mW in all and 55.151 mW in the macros. The difference to the per-instance file, 15.000 mW, is not in that file, so this table cannot place it. It equals the sum of the macro figures that the requirements give for IR drop (3 mW for the single-port macro and 1.5 mW for each of the eight two-port macros).

