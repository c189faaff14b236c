004: first clean layout, shift hold unseen by the flow
======================================================

With the trimmed banks a site apart, the flow ran from synthesis to GDS on the RTL of commit c1d570f.
Global routing ended without overflow, detailed routing without markers, and the GDS held nothing above
M7. The flow's own timing met in func at both corners. The flow edits of this run were
committed later in c79b65b and 6fb0d93.

::

   Total          2531990        532808           21.04%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (50.2, 29.6) (52.4, 31.9) um: 96% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.
   6_final slow setup: worst 71.34 ps, total 0.00 ps, 0 endpoints failing
   6_final fast hold: worst 9.29 ps, total 0.00 ps, 0 endpoints failing

The tightest spot had moved to the channel between the context macro and the received banks, which
carries H1 to H3, and stayed under what detailed routing can fill, so no layer adjustment was changed.

The sign-off timing check, run on this layout alone, failed hold in shift mode at every corner:

::

   fail hold/shift/SS: -0.13467 ns (at least 0), ts_rst_n to u_ts_reset_core.first_stage$_DFF_P_/D; 38 of 20984 endpoints miss
   fail hold/shift/FF: -0.082337 ns (at least 0), ts_rst_n to u_ts_reset_core.first_stage$_DFF_P_/D; 45 of 20984 endpoints miss

The failing ends start at ``ts_rst_n`` and ``ts_time`` and end on ``core_clk`` registers. In func these
paths cross from ``ts_clk`` to ``core_clk`` and carry no hold check, but in shift both clocks run in
phase, and the ``ts_clk`` tree (about 130 ps at SS) is far shorter than the ``core_clk`` tree (about
300 ps). The flow timed func alone, so hold repair never saw them. The flow now times shift as a
second mode beside func from the clock tree on, and repairs and reports hold in both.

The check could not read the DEF at first: the kit's nine-metal LEF stopped at the clock tree's
non-default rule, which names only M1 to M7 (``ODB-0387 Non-default rule (CTS_NDR_0) has no rule for
layer M8``). Given the seven-metal LEF instead, the routing check stopped at ``DRT-0233 V9 does not have
any vias``, since the view keeps the pad layer above M7. The tree is now built without a non-default
rule, so that the DEF reads with the kit's own LEF.

The design area was 10,685 um2, 50.3% of the core. The flow's own drop estimate at 0.63 V gave 23.3 mV
worst on VDD, which was not taken further here.
