# Parapet-RXA

Parapet-RXA is the deadline-aware receive admission and trimmed-fragment placer of a NIC with two 800GbE
ports, one instance a port. It takes fragment descriptors and configuration packets on a 256-bit header
link, keeps the context and the received and trimmed bitmaps of 256 messages, judges each message's slack
against its deadline and drops those that can no longer meet it, places the payload of every full fragment
through 128-bit placement commands to the DMA write engine, and keeps the fragments whose payload a switch
trimmed in a pipelined min-heap of 255 ranges keyed by latest start. The request generator pops the
least-slack range whenever the transmit scheduler returns credit and sends a 64-bit retransmit request.
The block is one flat level, `parapet_rxa`, closed at 850 MHz (`core_clk`, 1.176 ns) on a seven-metal
ASAP7 view (M1 to M7) with nine SRAM macros.

![final layout](doc/parapet_rxa_final.png)

The picture is the final layout of run 013 (try o, commit f07a16f), made by
`make -C flow readme-picture` and committed as `doc/parapet_rxa_final.png`; the placed layout with the
macros named is in the plan's floorplan section.

Release 1.1 is commit 4a3ef50. It recovers area and power from release 1.0 (commit 6352f24) without
changing the function: clock gates on the enable-loaded register groups, storage sized to what the
specification needs, and hold buffers removed at their causes ([runs/013-area-power.rst](runs/013-area-power.rst)).
From a clean checkout of 4a3ef50, `make signoff` and the sign-off command with `--release` both gave
SIGNOFF PASS ([runs/014-release.rst](runs/014-release.rst)). Later commits change documents, the formal
proof of mutant 28, which they take to the clock-gated counters, and the read-in test of the hand-off
views; none changes the RTL, the constraints or the layout flow.

## Targets and results

The design is signed off: the whole sign-off command gave SIGNOFF PASS on run 013 (try o, layout built and
the command run with `--record` at commit f07a16f), and the project's own checks pass on the same final
DEF. Figures come from that run unless the row names another source; the outline is that of
[runs/008-rtl-freeze.rst](runs/008-rtl-freeze.rst). The release run rebuilds the same layout from a clean
checkout ([runs/README.rst](runs/README.rst)).

| target (requirements) | measured | source |
|---|---|---|
| setup at SS, 0.63 V, 100 C, core_clk 1,176 ps, 35 ps uncertainty, 5% OCV | +40.5 ps worst slack, 0 failing | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | +12.9 ps (SS), +6.4 ps (FF) | sign-off `slack` |
| ts_clk 3.2 ns asynchronous, 95 ps setup uncertainty | met; crossings listed and checked | sign-off `slack`, `crossings` |
| port budgets: header and placement links 530 ps, north ports 765 ps, ts_time 1.6 ns | met, port skew 22.3 ps at SS (limit 58.8 ps) | sign-off `slack`, `clocks`, `sdc` |
| header to placement command at most 8 cycles | 7 cycles | testbench `test=latency` |
| four headers every five cycles (800 per 1,000 cycles) | 800 | testbench `test=workload` |
| heap of 255 ranges, one insert or removal a cycle | 255 ranges; an insert or a removal in every cycle (1.000 removals a cycle draining a full heap; 64 stale ranges discarded in 64 cycles) | heap unit testbench mix 1, testbench `test=heap` |
| request generator pops whenever credit returns | pops every cycle; requests at most every other cycle, limited by the checks (255 ranges drained in 940 cycles) | testbench `test=heap`, open item |
| SLVT at most 28% of instances | 3.94% of standard cells | own check, final DEF |
| outline 1.5:1, long sides north and south, 50% utilization, fixed at RTL freeze | die 183.924 x 122.850 um (1.497:1) as frozen; 62.98% (50.6% at freeze) | sign-off `placement`, `goals`; own check |
| layers M1 to M7 for signals and grid; no M8, V7, V8, M9 in the GDS | M7 top layer; GDS layer check passes | sign-off `routing`, `flow/check_gds_layers.py` |
| static IR drop at most 2.5% a rail, fed at the M7 strap ends | 2.05% (14.3 mV) at 64.9 mW, 55.1 mW of it in the macros | sign-off `ir`, `power` |
| 16 scan chains within 10% | 16 chains of 991 or 992 flops, spread 0.10%; every chain shifts | own checks, final DEF |
| DRC and LVS on the seven-metal view | 0 markers beyond a stock block's; LVS clean | sign-off `drc`, `lvs` |
| about 48,000 instances plus nine macros | 49,429 cells at synthesis, 56,745 placed standard cells (ceiling 96,000); planned size in the plan's section Size and HEAP_CAPACITY | sign-off `size`, `placement` |

Against release 1.0 (run 011): placed standard cells 68,875 to 56,745, utilization 68.6% to 63.0%, power
at TT 70.5 to 64.9 mW (clock tree 3.97 to 2.82 mW, registers 8.67 to 4.42 mW, logic 2.72 to 2.55 mW), setup
+37.4 to +40.5 ps, hold at FF +8.8 to +6.4 ps.

## Planned size

The requirements estimate about 48,000 instances plus the nine macros. The corrected planned size is that
of release 1.1, in standard cells without taps and fill ([doc/plan.rst](doc/plan.rst), section Size and
HEAP_CAPACITY, where each unit's content is given):

| unit | flops | synthesis | final layout |
|---|---|---|---|
| heap (`u_heap`) | 9,735 | 25,687 | 28,310 |
| message tables (`u_msg_table`) | 2,305 | 11,533 | 12,216 |
| admission (`u_admission`) | 1,351 | 5,005 | 5,436 |
| egress (`u_egress`) | 1,421 | 3,035 | 3,297 |
| bitmaps (`u_bitmap`) | 213 | 1,477 | 2,016 |
| request generator (`u_reqgen`) | 350 | 1,386 | 1,485 |
| ingress (`u_ingress`) | 290 | 562 | 1,071 |
| placer, time synchronizer, resets, top and clock tree | 200 | 744 | 2,914 |
| total | 15,865 | 49,429 | 56,745 |

## Open items

- Requests leave at most every other cycle with credit in every cycle, because checks enter H1 at least
  two cycles apart: a check one cycle behind another would miss the reinsert of the check ahead, and the
  ingress gives the deadline sweep the cycle after every check (design review T3). The heap itself takes
  an operation in every cycle.
- Utilization of the frozen outline is 63.0%, above the 50% at which the outline was sized at RTL freeze,
  because the heap redesign after RTL freeze added a spare entry to every node. The outline stays fixed, as
  the limits require.
- The read-in trial of the hand-off views fails its own bound on the Liberty models: on the hold of four
  `hdr_data` pins the model reads up to 5.4 ps (SS) and 5.7 ps (FF) looser than the block, against the 5 ps
  allowed, where the block's own hold slack at the budget is 22.9 ps and more. Every port budget is met at
  both corners, and the integration notes ask the chip team for 6 ps of extra hold margin on `hdr_data`
  ([doc/integration.rst](doc/integration.rst)).
- The final global route leaves two gcell edges one track over their adjusted capacity, with free tracks,
  near the south-west corner; detailed routing ends with no marker (run 013).
- Macro timing and power rest on the kit's typical-only SRAM views with a 10% derate, so every figure that
  touches a macro is an estimate.
- Mutant survivors of run 013: 3 (a tie between equal keys broken the other way, which the specification
  leaves open), 17 and 20 (the heap's full flag and one L6 spare bit, which the block's ports cannot show;
  the heap's unit testbench kills both) and 95 (the ingress slot wheel, the mutation that `make proofs`
  proves equivalent, [doc/proofs.rst](doc/proofs.rst)). The bars are met (90% of all drawn mutants, 95% of
  the control ones).
- The scan_en tree takes about 700 repair buffers and inverters; two tries to build it smaller failed
  (run 013).
- The liberty models' delay arcs carry no on-chip variation; the chip must derate the instances by 5%
  ([doc/integration.rst](doc/integration.rst)).
- Not run: the DRC deck ran on 50 of the die's 247 windows, as the sign-off command does at this size;
  the density limits of the channels and the flow settings were tried with one placement seed only.

## Using the repository

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator (`make bench-sim4` in the four-state simulator) |
| `make unit-benches` | the heap's and the time synchronizer's own testbenches (`make -C tb/heap mutants` shows the heap's bench killing fifteen mutations) |
| `make model` | the two Murphi models and the heap pipeline model (needs Debian's `rumur` and a C compiler; part of `make ci`) |
| `make proofs` | formal proofs on two mutant survivors of run 011's draw, the ingress wheel mutation (survivor 95 of run 013) and counter 5 at saturation, and the failing cases that show the proofs can fail ([doc/proofs.rst](doc/proofs.rst)) |
| `make -C flow placed-picture` | the placed layout with its macros named, `doc/parapet_rxa_placed.png` |
| `make place`, `make final` | synthesis through placement, or through routing, fill and GDS |
| `make -C flow heap-paths` | the heap's worst setup paths at SS on the final layout |
| `make breakdown` | cells and area by unit and class at synthesis and on the final layout, and power at TT, into `build/breakdown.rst` (needs a sign-off run's power report) |
| `make handoff` | the hand-off folder `build/handoff` for chip integration: GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of both modes, the set-up script and a checksum list ([doc/integration.rst](doc/integration.rst)) |
| `make check-handoff` | reads the hand-off views back and times the netlist in both modes |
| `make readin-trial` | reads the hand-off folder alone into an empty `build/readin` as the chip team would: set-up script, LEF views, a top of two instances linked and timed at SS and FF against the port budgets and the block's own timing, and the GDS merged and held to the LEF |
| `make check-setup` | runs the set-up script from the installed kit and compares the view with the kit and with the flow's view; checks the routed GDS for shapes above M7 |
| `make test-readin` | the read-in trial and the set-up check on faulty views, which must fail |
| `make ci` | what CI runs (the test command): the sign-off command's function checks with coverage and mutants, the flow through placement with its checks, equivalence, early sign-off, the self-tests of the project's own checks, and the models |
| `make signoff` | rebuilds to GDS, runs the whole sign-off command and the project's own checks on the final DEF |

The seven-metal view is derived from the installed kit at build time by `flow/platform.sh` into
`build/platform/asap7_7m`; nothing of the kit is in the repository. `build/` may be a link to a cache
folder. The team's synthesis, layout, simulation and equivalence tools, their versions and the steps
each runs are listed in [tools/README.rst](tools/README.rst); every file that names them is in `tools/`.
The sign-off command `signoff` (installed in /opt/signoff) is a tool the project needs: it judges the
design, and `signoff/parapet_rxa.toml` configures it around the locked limits in
`signoff/parapet_rxa.limits.toml`.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, descriptors, message states, counters and resets, the
  port-level specification that the testbench is written from.
- [doc/plan.rst](doc/plan.rst): the implementation: units, pipeline, heap, clocking, resets, test,
  floorplan, power grid and the derivation of the main sizes and margins.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and covering runs.
- [doc/models.rst](doc/models.rst): the Murphi models of the message protocol and the header pipeline, and
  the cycle-by-cycle model of the heap pipeline.
- [doc/proofs.rst](doc/proofs.rst): formal proofs on two mutant survivors.
- [doc/integration.rst](doc/integration.rst): integration notes for the chip team: outline, pins, supply,
  clocks, port budgets, resets, test, the hand-off folder and its read-in trial.
- [runs/README.rst](runs/README.rst): the table of layout runs and their records.
