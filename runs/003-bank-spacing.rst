003: first route, six markers between the memory banks
======================================================

The flow was run from synthesis of the RTL as it then stood, with the macros on M4 tracks. Global
routing converged and detailed routing took 7 seconds. The RTL held edits in progress on
top of commit 6091ada, and the flow edits were committed later in c79b65b and 6fb0d93.

::

   [INFO GRT-9038] Overflow of the first routes: 8455 tracks on 3690 gcell edges, 1663 edges short of tracks.
   [INFO GRT-9038] Overflow: 14 tracks on 14 gcell edges, 0 edges short of tracks.
   Total          2541953        536512           21.11%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (159.6, 87.8) (161.9, 90.1) um: 101% of what detailed routing can fill
   [WARNING DRT-9910] 6 violations are left after 8 rounds; this layout does not close.

The congestion report had no overflowing edge, M4 and M6 were the fullest layers at 27%, and the
tightest spot lay east of the level 6 macros. The six markers were all metal spacing on M1, M2 and M3,
between the received and the trimmed bank of each stack:

::

   violation type: Metal Spacing
     srcs: inst:u_bitmap.u_rcv_bank0.u_macro inst:u_bitmap.u_trim_bank0.u_macro
     bbox = (63.1700, 8.6400) - (63.1800, 42.2400) on Layer M1

The banks stand back to back. The received bank's east edge falls between two sites, so the trimmed
bank, snapped east to the next site, stood 10 nm away and their obstructions broke the spacing rule. The
trimmed banks now start one site further east, 64 nm from the received banks.

Timing on extracted wires met at both corners (slow setup 32.9 ps, slow hold 23.5 ps, fast hold 9.8 ps).
Repair at global routing had added 985 hold buffers for 261 ends under the 10 ps margin, though the worst was
only 0.9 ps short. The area was 10,697 um2 at 50% utilization.
