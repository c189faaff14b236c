002: memory clocks by arrival, macro pins off the tracks
========================================================

The same placement as run 001 was taken through the clock tree again, with each macro's clock buffer
hung at the tree level whose arrival is nearest the registers' mean. The hooks were still edits in the
working tree, committed later in 6fb0d93.

::

   cts: mean core_clk arrival at 9843 registers 291.8 ps
   cts: u_heap.u_l7_even.u_macro wclk rclk on clkmacro_6, a BUFx5_ASAP7_75t_R fed from clknet_3_1_0_core_clk, arrival 300.2 ps
   4_cts_before_repair fast hold: worst -30.91 ps, total -1248.19 ps, 111 endpoints failing
   [INFO RSZ-0032] Inserted 1096 hold buffers.

=================================  =============  =============
run                                001            002
=================================  =============  =============
macro clock arrival                up to 355 ps   274 to 316 ps
fast hold endpoints before repair  463            111
hold buffers                       1,757          1,096
slow setup after repair            16.8 ps        32.2 ps
=================================  =============  =============

Global routing then stopped at pin access, before any route:

::

   [ERROR DRT-0073] No access point for u_msg_table.u_ctx_ram.u_macro/rd_out[0] (fakeram_256x128).
   1599 pins have none ... 1599 pins of blocks lie on no track of their layer

The macro placement snapped each macro to the site grid and the row grid (0.27 um). Every macro pin is on
M4, whose tracks run every 0.048 um from 0.012 um, and the two grids meet only every eight rows. A
probe with ``place_macro`` moved the macros by 24 to 42 nm to reach the tracks, off the row grid. The
macro script now moves each macro by the fewest whole rows that put all its signal pins on tracks, north
or, against the north edge, south. That kept the row grid and cost 4 or 5 rows a macro in run 003. The
pin placer allows for a macro up to eight rows from its edge.
