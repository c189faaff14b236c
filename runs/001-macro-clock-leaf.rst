001: memory clocks hung at the leaves
=====================================

The first clock trees were built on the placed database of the flow as it stood (46,500 cells), with
the memory clock pins taken off ``core_clk`` before the tree and hung on the register tree after it. Each
macro got a copy of the nearest leaf driver, fed from that driver's input. The tree itself came out
balanced, but the macros were clocked well after the registers around them.
The clock tree hooks were edits in the working tree, committed later in 6fb0d93.

::

   [INFO CTS-0901]  Latency 260.9 - 291.6 ps, skew 30.8 ps, largest slew at a register 45.1 ps
   cts: u_heap.u_l7_even.u_macro wclk rclk on clkmacro_6, a BUFx5_ASAP7_75t_R beside clkbuf_leaf_352_core_clk, 22.7 um away
    237.33 source latency u_heap.g_level[5].u_level.g_free.free[8][1]$_SDFFE_PP1P_/CLK ^
   -355.42 target latency u_heap.u_l6_odd.u_macro/rclk ^
   4_cts_before_repair fast hold: worst -40.36 ps, total -3936.00 ps, 463 endpoints failing
   [INFO RSZ-0032] Inserted 1757 hold buffers.

The copy drives two 25 fF clock pins over up to 23 um of wire, so it is slower than the leaf it copies,
and the heap macros arrived 60 to 80 ps after the registers' mean. Every macro input then needs that
much more hold on top of the macros' own 50 ps, which is where most of the 1,757 hold buffers went.

The fix, taken into run 002, keeps the copy but tries each level of the ungated tree from the leaf's
input up to the root, and hangs the macro where its clock arrival comes nearest the registers' mean.

Setup and hold after repair were met (slow setup 16.8 ps, slow hold 27.1 ps, fast hold 10.0 ps, with
placement estimates). The stage ended at the clock tree, so nothing was routed.
