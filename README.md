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

The picture is the final layout of run 009 (commit d21b8cf), made by
`make -C flow readme-picture` and committed as `doc/parapet_rxa_final.png`.

## Targets and results

The design is signed off: the whole sign-off command gave SIGNOFF PASS on run 009 (layout built and
command run at commit d21b8cf, RTL frozen at 2f0b588 since run 008), and the project's own checks pass on
the same layout. Figures come from that run (report excerpt in
[runs/009-channel-density.rst](runs/009-channel-density.rst); RTL freeze and the outline in
[runs/008-rtl-freeze.rst](runs/008-rtl-freeze.rst)) unless the row names another source.

| target (requirements) | measured | source |
|---|---|---|
| setup at SS, 0.63 V, 100 C, core_clk 1,176 ps, 35 ps uncertainty, 5% OCV | +94.6 ps worst slack, 0 failing | sign-off `slack`, run 009 |
| hold at SS and FF, 8 ps uncertainty | +34.6 ps (SS), +10.9 ps (FF) | sign-off `slack`, run 009 |
| ts_clk 3.2 ns asynchronous, 95 ps setup uncertainty | met; crossings listed and checked | sign-off `slack`, `crossings` |
| port budgets: header and placement links 530 ps, north ports 765 ps, ts_time 1.6 ns | met, port skew 22 ps | sign-off `slack`, `clocks`, `sdc` |
| header to placement command at most 8 cycles | 7 cycles | testbench `test=latency` |
| four headers every five cycles (800 per 1,000 cycles) | 800 | testbench `test=workload` |
| SLVT at most 28% of instances | 4.03% of standard cells | own check, run 009 final DEF |
| outline 1.5:1, long sides north and south, 50% utilization | die 183.924 x 122.850 um (1.497:1), 50.6% | sign-off `placement`, own check |
| layers M1 to M7 for signals and grid; no M8, V7, V8, M9 in the GDS | M7 top layer; GDS layer check passes | sign-off `routing`, `flow/check_gds_layers.py` |
| static IR drop at most 2.5% a rail, fed at the M7 strap ends | 2.24% (15.7 mV) at 69.7 mW | sign-off `ir`, `power` |
| 16 scan chains within 10% | 16 chains of 650 flops, spread 0.15%; every chain shifts | own checks, run 009 final DEF |
| DRC and LVS on the seven-metal view | 0 markers beyond a stock block's; LVS clean | sign-off `drc`, `lvs` |
| about 48,000 instances plus nine macros | 41,615 cells at synthesis, 48,429 placed standard cells | sign-off `size`, `placement` |
| heap of 255 ranges, one insert or removal a cycle | 255 ranges; inserts every cycle, removals every other cycle | open item, `test=heap` drains 255 in 996 cycles |

## Open items

- The heap takes a removal at most every other cycle, against one insert or removal a cycle in the
  requirements: a top-down pipelined heap cannot refill a level while the removal ahead of it is still
  changing the level below. A heap draining at full credit sends about one request every four cycles. This
  is case S1 of the design review and stays open.
- Macro timing and power rest on the kit's typical-only SRAM views with a 10% derate, so every figure that
  touches a macro is an estimate.
- Mutant survivors are listed with their reasons in [runs/008-rtl-freeze.rst](runs/008-rtl-freeze.rst);
  the bars are met (run 009: 86.7% of all drawn mutants, 90% of the control ones).
- The global-route overflow of run 008 was cleared by a density limit in the channel west of the received
  banks, tried with one placement seed only (run 009).
- Not run: the Murphi models are outside CI (`make model`); the DRC deck ran on 50 of the die's 247 windows,
  as the sign-off command does at this size.

## Using the repository

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator (`make bench-sim4` in the four-state simulator) |
| `make unit-benches` | the heap's and the time synchronizer's own testbenches (`make -C tb/heap mutants` shows the heap's bench killing thirteen mutations) |
| `make model` | the two Murphi models and the heap pipeline model (needs Debian's `rumur` and a C compiler; part of `make ci`) |
| `make proofs` | formal proofs on the mutant survivors 97 and 28, and the failing cases that show the proofs can fail ([doc/proofs.rst](doc/proofs.rst)) |
| `make -C flow placed-picture` | the placed layout with its macros named, `doc/parapet_rxa_placed.png` |
| `make place`, `make final` | synthesis through placement, or through routing, fill and GDS |
| `make -C flow heap-paths` | the heap's worst setup paths at SS on the final layout |
| `make handoff` | the hand-off folder `build/handoff` for chip integration: GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of both modes, the set-up script and a checksum list ([doc/integration.rst](doc/integration.rst)) |
| `make check-handoff` | reads the hand-off views back and times the netlist in both modes |
| `make readin-trial` | reads the hand-off folder alone into an empty `build/readin` as the chip team would: set-up script, LEF views, a top of two instances linked and timed at SS and FF against the port budgets and the block's own timing, and the GDS merged and held to the LEF |
| `make check-setup` | runs the set-up script from the installed kit and compares the view with the kit and with the flow's view; checks the routed GDS for shapes above M7 |
| `make test-readin` | the read-in trial and the set-up check on faulty views, which must fail |
| `make ci` | what CI runs (the test command): the sign-off command's function checks with coverage and mutants, the flow through placement with its checks, equivalence, early sign-off, the self-tests of the project's own checks, and the models |
| `make signoff` | rebuilds to GDS, runs the whole sign-off command and the project's own checks |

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
