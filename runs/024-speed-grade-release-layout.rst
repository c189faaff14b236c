024: release 2.0's layout
=========================

Run 023's layout with a buffer beside the pin of every data input, held there from the clock tree on
(commit 5714939), was built by ``make final`` and signed off by the whole sign-off command with
``--record`` in 25.9 minutes at ``-j 8``. The figures are in ``runs/signoff.csv``. The project's own checks
ran on the same final DEF. This is release 2.0's layout.

::

   PASS  slack        36 of 36 items passed, 374 s
   PASS  bench        16 of 16 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 645 s
   PASS  drc          3 of 3 items passed, 1019 s
   PASS  power        4 of 4 items passed, 1142 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 1285 s
   PASS  clocks       16 of 16 items passed, 1545 s
   SIGNOFF PASS parapet_rxa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-slvt         pass  slvt_share_pct 15.44 PASS
   own-utilization  pass  utilization_pct 65.36 PASS
   own-scan-chains  pass  scan_chains 16 PASS;scan_length_spread_pct 0.10 PASS
   own-scan-shift   pass  scan_shift_chains 16 PASS
   own-xcheck       pass  xcheck_unknown_cycles 0 PASS

The port buffer hook added buffers to ``cr_valid``, ``hdr_data[210]`` and ``hdr_data[237]``, and the clock
tree stage held all 192 input buffers in place. On the final DEF every input's first cell is its buffer,
at most 3.3 um from the pin (Manhattan distance from the pin's centre to the cell's origin), and the
read-in trial's models read no pin more than 0.77 ps looser than the block (setup of ``pl_data[17]`` at
SS), against 3.5 ps on run 023.

Against release 1.4
-------------------

=============================================  =====================  =====================
figure                                         release 1.4 (run 019)  release 2.0 (run 024)
=============================================  =====================  =====================
``core_clk`` period                            1,176 ps               1,052 ps
setup at SS                                    +48.1 ps               +34.8 ps
hold at SS                                     +7.0 ps                +19.9 ps
hold at FF                                     +2.4 ps                +8.5 ps
port skew at SS (limit 5% of the period)       35.2 ps of 58.8        29.9 ps of 52.6
power at TT, ``test=workload``                 65.48 mW               71.69 mW
static IR drop, worst rail                     2.17%                  2.25% (VSS)
cells at synthesis                             50,069                 51,416
placed standard cells, taps and fill aside     58,943                 61,747
utilization of the frozen outline              64.32%                 65.36%
SLVT share of standard cells                   8.86%                  15.44%
scan chains, length spread                     16, 0.10%              16, 0.10%
global route, gcell edges over capacity        29 (release 1.3)       4
=============================================  =====================  =====================

The macros take 59.7 mW of the 71.69 mW, estimated from their typical views. Mutants: 27 of 30 (90%) and
20 of 20 control, with the same three survivors as release 1.4 (3, 17 and 20). Coverage 660 of 660 lines
and 299 of 299 branches.

Paths
-----

``make -C flow path-classes`` on the placed database (ideal clock, estimated wires) and with
``PATH_CLASSES_STAGE=final`` on the final layout (the flow's extraction); the number in brackets counts
the endpoints within 50 ps:

==================================== ================== =====================================================
class                                placed / final     worst path on the final layout
==================================== ================== =====================================================
``scan_en``                          > 50 / +30.0 (73)  ``scan_en`` to ``u_timesync.sampled_time[24]``
heap levels and tail                 +44.4 / +29.3 (62) ``g_level[5].stage_index[1]`` to a level-4 spare
credit loop and request path         +9.8 / +47.9 (2)   ``rtx_link_up`` to its port
admission arithmetic                 +34.7 / > 50
header and placement ports           > 50 / > 50
message tables and bitmaps           > 50 / > 50
==================================== ================== =====================================================

Sign-off's worst setup path is ``scan_en`` into the scan enable of ``u_timesync.sampled_time[24]`` (+34.8
ps). ``make -C flow reqgen-paths`` gives the credit loop's paths at SS: ``cr_valid`` to its register +58.1
ps, credit to pop +262.6 ps, pop to place +113.4 ps, check to request +118.8 ps and request to port +47.9
ps.

Hold
----

The worst hold ends at FF in sign-off's report:

=================================================== ================================================== ========
start                                               end                                                slack
=================================================== ================================================== ========
``u_admission.deferred_entry[2]``                   ``u_admission.h4_deadline[2]`` (scan input)        +8.5 ps
``u_ingress.h1_context[74]``                        ``u_msg_table.u_ctx_ram`` (write data)             +8.5 ps
``u_ingress.h1_context[66]``                        ``u_msg_table.u_ctx_ram`` (write data)             +8.7 ps
``u_ingress.h1_context[69]``                        ``u_msg_table.u_ctx_ram`` (write data)             +8.8 ps
``ts_time[16]``                                     ``u_timesync.sampled_time[16]``                    +10.3 ps
=================================================== ================================================== ========

The routed repair added 12 hold buffers in one round and left +10.2 ps at FF in the flow's extraction.
Sign-off reads 1.7 ps less, after fill and with its own extraction.

Routing
-------

Global routing ended with 4 gcell edges on M6 one track over their adjusted capacity, all with free
tracks, at the south edge of the core below the context RAM (x from 25.7 to 37.6 um, y below 2.9 um).
This is where release 1.3 left 29 edges. Two of the edges lie at the context RAM's south-west corner,
between the die's edge and the core (y below 0.57 um), and carry 27 nets where 26 tracks are left, among
them ``scan_out[1]``. The wires between the logic west of the RAM and the south pins east of it pass
there. The other two, with 4 nets on 3 tracks, lie over the RAM's south edge. Runs 022 and 023, on the
same floorplan, ended with none. Detailed routing ended with no marker.

The DRC deck ran on 50 of the die's 247 windows in the sign-off run, and on 50 more in each of two runs
with ``--seed 2`` and ``--seed 3`` (``signoff run --only drc``, each with its own ``--out``). No run found a
marker beyond a stock block's (92,476, 89,470 and 90,367 markers in the 13 to 16 rules that stock blocks
break). ``scripts/drc_windows.py`` names each window's tile of the die, 19 columns by 13 rows. The three
draws covered 113 tiles. Each tile shows the draws that covered it (1 is the sign-off run's own, 2 and 3
the seeds), rows from north to south:

::

     12    2   3   3  13   1   .   .   .  12   .   .   .   .   .   .   2   .   2   .
     11    .  13   3   2   .   .   2   .  12   .   .   .   .   .   3   .   3  12   .
     10    2 123   3   .   .   3   .  13   3   3   .   2   .   1   2   2   .   2   2
      9    .   .   .   .   .   2   . 123  13  13   .   .   .  13   3  13  13  23   2
      8    .   1   .   .   .   .   3   1  12   3   2   1   1   .   .  12   .  13  23
      7    3   2  23   .   .   1   .   2  12 123  13   1   .   2   .   .   1  12   3
      6   12   .   .   .   2   .   .   .   3   .   2   3   1   .   2   .   1   1   .
      5    3   .   3   .   .   .   .   2  13   .   2   .   .  23   .   2   3   .   1
      4    1   .   .   .   1   .   .   3   .   1   .   .   2   .   2   .   .   .   3
      3    .   .   .   .   1   .   .   .   2  12   .   2   2   .   .   1  13  13   3
      2    2   .   .   .   .   .   .   .   .   1   .   .   3  12   .   .   3   .   .
      1   13   2   .   .   .   .   .  23   .   1   2   .   .   .   .   .   .   3   .
      0    .   .   1   .   .   . 123   .   .   .   .   .   .   .   1   3   .   .   3
           0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18

The sixteen points
------------------

``make equivalence-final`` proved the sixteen registers that ``rtl`` leaves to random cycles on this final
netlist in 24 s:

::

   equivalence-final: PASS, 16 of 16 points proven

Hand-off and metal-only stage
-----------------------------

``make -k handoff check-handoff readin-trial check-setup test-readin`` passed on this layout. The LEF
abstract equals release 1.4's byte for byte. The metal-only change stage laid ``eco/trial.eco`` out on
three spares within 15.5 um, and ``eco-refusal`` passed (document "Metal-only changes", section Trial).
