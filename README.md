# Parapet-RXA

Parapet-RXA is the deadline-aware receive admission and trimmed-fragment placer of a NIC with two 800GbE
ports, one instance a port. It takes fragment descriptors and configuration packets on a 256-bit header
link, keeps the context and the received and trimmed bitmaps of 256 messages, judges each message's slack
against its deadline and drops those that can no longer meet it, places the payload of every full fragment
through 128-bit placement commands to the DMA write engine, and keeps the fragments whose payload a switch
trimmed in a pipelined min-heap of 255 ranges keyed by latest start. The request generator pops the
least-slack range whenever the transmit scheduler returns credit, checks it in the next free cycle of the
header pipeline and sends a 64-bit retransmit request.
The block is one flat level, `parapet_rxa`, closed at 950 MHz (`core_clk`, 1.052 ns) on a seven-metal
ASAP7 view (M1 to M7) with nine SRAM macros.

Main builds two designs of the same cell. The derivative `parapet_rxa_ctx64` serves a second product
whose memory set has no 256 x 128 single-port instance: it keeps the base's function, outline, pins,
supply feed points and test, and holds the message context in two `fakeram_256x64` halves, so it has ten
macros ([doc/plan.rst](doc/plan.rst), section The derivative parapet_rxa_ctx64). From release 2.2 on it
also has its `core_clk` tree's first cell beside the pin, the base's chain map and less drop than the base.
In release 2.4 its registers see `core_clk` 8.4 ps and `ts_clk` 21.3 ps later than the base's at SS, so a
chip balances its tree for the design it holds. `CONFIGURATION=parapet_rxa_ctx64` selects it
for any target (`flow/configuration.mk`).

![final layout](doc/parapet_rxa_final.png)

The picture is the final layout of release 2.4's base (run 033), made by `make -C flow readme-picture` and
committed as `doc/parapet_rxa_final.png`. The placed layout with the macros named is in the plan's
floorplan section, and the final layout with its spare cells highlighted is `doc/parapet_rxa_spares.png`
(`make -C flow spares-picture`). The derivative's final layout of run 033 is
`doc/parapet_rxa_ctx64_final.png` and its placed layout with the macros named
`doc/parapet_rxa_ctx64_placed.png` (the same targets with `CONFIGURATION=parapet_rxa_ctx64`).

Release 2.4 is commit c44d8a7 ([runs/034-release.rst](runs/034-release.rst)). It puts the six flops with
an asynchronous set or clear on the scan chains, each through a scan multiplexer on its data pin, so every
one of the 16,171 flops is on a chain, and both designs are laid out anew (run 033). The layouts'
inputs are those of commit a188216, and the later commits up to c44d8a7 change documents, run records and
the recorded sign-off figures. `make signoff` from a clean checkout with an empty build folder at commit
c44d8a7 rebuilt run 033's layouts of both designs byte for byte and gave SIGNOFF PASS on both
configurations with the project's own checks passing on both; the sign-off command then passed with
`--release` on both there, and CI passed at that commit and again at commit ec8b210, which changes
documents and run records. Commit cb1871c adds the request link bench (`make link-bench`, in CI) and changes
no RTL, constraint or layout input; CI passed there in a clean clone with an empty `HOME` in 33 minutes.

Release 2.3 is commit 345aa55 ([runs/032-release.rst](runs/032-release.rst)). Its core reset clears
`hdr_ready`, `pl_valid`, `rtx_valid` and `rtx_link_up` from the fall of `core_rst_n`, and both designs are
laid out anew (run 031). `make signoff` from a clean checkout with an empty build folder rebuilt run 031's
layouts of both designs byte for byte and gave SIGNOFF PASS on both configurations with the project's own
checks passing on both; the sign-off command then passed with `--release` on both at commit 345aa55, where
CI passed, as it did at commit 5e92b33, which changes documents and run records.

Release 2.2 is commit f3c84f2 ([runs/030-release.rst](runs/030-release.rst)). It makes the derivative a
drop-in for release 2.0's slot (run 029) and leaves the base's layout as release 2.0's. `make signoff` from a
clean checkout with an empty build folder built both designs, found the base's synthesis netlist, final
DEF, final netlist and SPEF equal to release 2.0's byte for byte, and gave SIGNOFF PASS on both
configurations with the project's own checks passing on both. The sign-off command then passed with
`--release` on both, and CI passed at commits 4dcfbf5 and 7242f71, which change documents and run records
only.

Release 2.1 is commit 7ab1fde ([runs/027-release.rst](runs/027-release.rst)). It adds the derivative and
leaves the base's layout as release 2.0's. `make signoff` from a clean checkout with an empty build folder
built both designs, found the base's synthesis netlist, final DEF, final netlist and SPEF equal to release
2.0's byte for byte and the derivative's equal to run 026's, and gave SIGNOFF PASS on both configurations
with the project's own checks passing on both. The sign-off command then passed with `--release` on both,
and CI passed at that commit.

Release 2.0 is the 950 MHz speed grade: `core_clk` at 1.052 ns and the port budgets at their share of the
period (475 ps on the header and placement links, 685 ps on the north ports), on new base layers. The
outline, every pin, the supply and the test structure are those of release 1.4, and the LEF abstract
equals release 1.4's byte for byte. Drop disable and the settings read-back, which release 1.4 carried on
spare cells, are part of the RTL (document "Parapet-RXA interface", sections Descriptors and Counters).
`make signoff` builds release 2.0's layout, and the derivative's, by the full flow.

Release 2.0 is commit 4ccd9db ([runs/025-release.rst](runs/025-release.rst)): `make signoff` from a clean
checkout with an empty build folder rebuilt run 024's layout byte for byte and gave SIGNOFF PASS, the
project's own checks passed, and the sign-off command then passed with `--release`; CI passed at that
commit. Releases 2.1 and 2.2 keep the base's layout release 2.0's byte for byte, which `make check-base`
checks up to commit f3c84f2.

Releases 1.0 to 1.4 are the 850 MHz grade (`core_clk` at 1.176 ns, port budgets 530 and 765 ps), each
signed off against that period at its own commit, from which it rebuilds: release 1.4 is commit eb5b4d2
([runs/020-release.rst](runs/020-release.rst)), a metal-only change of release 1.3 whose change list,
patch and sign-off configuration stand at that commit ([runs/019-drop-disable.rst](runs/019-drop-disable.rst)),
release 1.3 commit cb7e67a, 1.2 commit f15994a, 1.1 commit 4a3ef50 and 1.0 commit 6352f24.

## Targets and results

Both designs are signed off against the same targets, each on its own configuration
(`signoff/parapet_rxa.toml`, `signoff/parapet_rxa_ctx64.toml`). Both layouts of release 2.4 gave SIGNOFF
PASS with `--record` at commit a188216 ([runs/033-full-scan.rst](runs/033-full-scan.rst)), and the
project's own checks pass on both final DEFs. Figures come from that run unless the row names
another source; the outline is that of [runs/008-rtl-freeze.rst](runs/008-rtl-freeze.rst).

| target (specification's limits) | base (run 033) | derivative (run 033) | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, core_clk 1,052 ps, 35 ps uncertainty, 5% OCV | +22.9 ps, 0 failing | +25.3 ps, 0 failing | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | +15.9 ps (SS), +8.2 ps (FF) | +23.6 ps (SS), +12.3 ps (FF) | sign-off `slack` |
| ts_clk 3.2 ns asynchronous, 95 ps setup uncertainty | met; crossings listed and checked | met; crossings listed and checked | sign-off `slack`, `crossings` |
| port budgets: header and placement links 475 ps, north ports 685 ps, ts_time 1.6 ns | met, port skew 38.8 ps at SS (limit 52.6 ps) | met, port skew 37.4 ps at SS | sign-off `slack`, `clocks`, `sdc` |
| header to placement command at most 8 cycles | 7 cycles | 7 cycles | testbench `test=latency` |
| four headers every five cycles (800 per 1,000 cycles) | 800 | 800 | testbench `test=workload` |
| heap of 255 ranges, one insert or removal a cycle | 255 ranges; 1.000 removals a cycle draining a full heap; 64 stale ranges discarded in 64 cycles | the same | heap unit testbench mix 1, testbench `test=heap` |
| request generator pops whenever credit returns | 0.865 checks a cycle with no header traffic (target 0.85); sweep visits at most 10 cycles apart; 255 ranges drained in 725 cycles | the same | testbench `test=heap` |
| no port accepts a transfer while the logic behind it is in reset | `hdr_ready`, `pl_valid`, `rtx_valid` and `rtx_link_up` low from the fall of `core_rst_n`, and from the second edge at power-up | the same | testbench, every run |
| SLVT at most 28% of instances | 5.46% of standard cells | 8.19% | own check, final DEF |
| outline 1.5:1, long sides north and south, 50% utilization, fixed at RTL freeze | die 183.924 x 122.850 um (1.497:1) as frozen; 65.11% (50.6% at freeze) | the same die; 65.36% | sign-off `placement`, `goals`; own check |
| layers M1 to M7 for signals and grid; no M8, V7, V8, M9 in the GDS | M7 top layer; GDS layer check passes | the same | sign-off `routing`, `flow/check_gds_layers.py` |
| static IR drop at most 2.5% a rail, fed at the M7 strap ends | 2.29% (16.1 mV, VSS), 2.20% (15.4 mV, VDD) at 71.92 mW, 59.7 mW in the macros (estimates) | 1.85% (13.0 mV, VSS), 1.84% (12.9 mV, VDD) at 74.49 mW, 62.4 mW in the macros (estimates) | sign-off `ir`, `power` |
| 16 scan chains within 10%, full scan | 16 chains of 1,010 or 1,011 flops, spread 0.10%; all 16,171 flops on the chains; every chain shifts | the same | own checks, final DEF |
| DRC and LVS on the seven-metal view | 0 markers beyond a stock block's; LVS clean | the same | sign-off `drc`, `lvs` |
| about 48,000 instances plus the macros | 50,954 cells at synthesis, 60,289 placed standard cells with 1,909 spare cells (ceiling 96,000) | 51,328 at synthesis, 61,473 placed | sign-off `size`, `placement`; `make breakdown` |
| coverage and mutants | 670/670 lines, 304/304 branches; mutants 90% of all, 100% of control | the same, with the same three survivors | sign-off `coverage`, `mutants` |

Release 2.4 puts every flop on the scan chains (plan, section Test): the six flops with an asynchronous
set or clear, which release 2.3 left off, take their scan input through an `AO22x1`, and `core_rst_n` must
be held high throughout shift. Both designs were laid out anew, and every clock tree buffer of `BUFx12` and
stronger now stands on the nearest core M5 strap pair of its row, as the macro clock drivers have since
release 2.3. Against release 2.0 (run 024), the base has setup +34.8 to +22.9 ps at SS, hold +19.9 to
+15.9 ps at SS and +8.5 to +8.2 ps at FF, power at TT 71.69 to 71.92 mW, drop 15.2 to 15.4 mV on VDD and
15.8 to 16.1 mV on VSS, cells at synthesis 51,416 to 50,954 and placed 61,747 to 60,289, utilization 65.36%
to 65.11%, SLVT share 15.44% to 5.46%, and global-route overflow of 4 gcell edges to 7. The chip grid's
allowance therefore shrinks by 0.13 mV on VDD and 0.29 mV on VSS. Against release 2.3's derivative (run
031), the derivative has setup +14.9 to +25.3 ps, hold +28.1 / +12.3 to +23.6 / +12.3 ps, drop 13.1 / 13.5
to 12.9 / 13.0 mV, utilization 65.72% to 65.36%, and 2 one-track gcell edges over capacity in global routing
against 17, which detailed routing resolved. The derivative still drops less than the base, keeps the first
cell of its `core_clk` tree beside the pin, and has the base's chain map: 16 chains, 0 to 10 of 1,011 flops
and 11 to 15 of 1,010, with the 71 `ts_clk` flops and the lockup latch at the head of chain 0. The base's
registers see a mean `core_clk` arrival of 335.4 ps at SS, 29.6 ps earlier than release 2.0's and 9.5 ps
later than release 2.3's, and the derivative's 8.4 ps later than the base's. The LEF abstract of both equals
release 2.0's byte for byte ([doc/integration.rst](doc/integration.rst), sections Release 2.4 and Derivative
parapet_rxa_ctx64).

Against release 1.4 (run 019, at 1.176 ns), release 2.0 has setup +48.1 to +34.8 ps, hold +7.0 to +19.9 ps
(SS) and +2.4 to +8.5 ps (FF), power at TT 65.48 to 71.69 mW, IR drop 2.17% to 2.25%, cells at synthesis
50,069 to 51,416 and placed 58,943 to 61,747, utilization 64.32% to 65.36%, SLVT share 8.86% to 15.44%.
The trial at 1.052 ns met timing in every class of path at placement, so no pipeline or logic change was
needed. The work went into the pins, which stay where release 1.4's abstract has them, a hold repair on
the routed layout's extracted wires, the rows between the stacked bitmap banks, where the worst IR drop
was, and the input buffers, which stand beside their pins again
([runs/021-speed-grade-trial.rst](runs/021-speed-grade-trial.rst) to
[runs/024-speed-grade-release-layout.rst](runs/024-speed-grade-release-layout.rst)).

## Planned size

The requirements estimate about 48,000 instances plus the nine macros. The corrected planned size, in
standard cells without taps and fill, is that of release 2.4's base from `make breakdown` on run 033
([doc/plan.rst](doc/plan.rst), section Size and HEAP_CAPACITY, gives each unit's content):

| unit | flops | synthesis | final layout |
|---|---|---|---|
| heap (`u_heap`) | 9,735 | 26,313 | 28,963 |
| message tables (`u_msg_table`) | 2,305 | 11,399 | 11,997 |
| admission (`u_admission`) | 1,380 | 5,322 | 5,766 |
| egress (`u_egress`) | 1,421 | 2,920 | 3,200 |
| request generator (`u_reqgen`) | 552 | 2,134 | 2,257 |
| bitmaps (`u_bitmap`) | 213 | 1,467 | 1,957 |
| ingress (`u_ingress`) | 293 | 637 | 1,258 |
| placer, time synchronizer, resets, output clear, top and clock tree | 202 | 762 | 2,982 |
| spare cells, with their scan wires' buffers | 70 | 0 | 1,909 |
| total | 16,171 | 50,954 | 60,289 |

## Open items

- The clock trees of each new layout set the insertion delays that a chip balances against, and no flow
  step holds them to a release's: release 2.4's base has `core_clk` 333.0 ps at SS against release 2.0's
  361.3 ps and release 2.3's 321.5 ps, and the derivative's registers see `core_clk` 8.4 ps and `ts_clk`
  21.3 ps after the base's (integration notes, sections Release 2.4 and Derivative parapet_rxa_ctx64). A chip
  laid out for an earlier release re-balances its tree, and one tree does not serve both designs.
- The step that holds the `core_clk` root at its pin is not applied to `ts_clk`. On run 033's derivative the
  tree builder put the first `ts_clk` cell near the pin (5.01 fF in the SS model, 11.1 ps from the driver's
  input), against 12.6 fF and 29.3 ps on run 029's, without a flow step that holds it there (design review,
  E2).
- The first global route left 7 gcell edges one track over capacity on run 033's base and 2 on its
  derivative, against none and 17 on run 031's; the layouts between left 1 to 29 at places that moved from
  layout to layout (runs 029, 031 and 033). Detailed routing ends with no marker.
- The block testbench is locked and never sets service estimate bits 15 and 14, so
  `make context-bench` tests every bit of both context wrappers. The testbench runs on the derivative in
  `make signoff`, not in CI.
- The locked testbench's model takes any rise of `rtx_link_up` from the 14th to the 18th edge after
  `hdr_ready` first rises, so a link one edge late passes it and the sign-off's function checks.
  `make link-bench` holds the rise to the interface document's edge (section Request generator). Where the
  cycle before `hdr_ready`'s first rise is a service slot, the ports cannot tell a delay by the slot from
  local time becoming valid an edge later, and the bench takes the 14th or the 15th edge; 18 of its 40
  resets land where the figure is exact (commit cb1871c, both designs, both simulators).
- Requests follow the credits: with no header traffic 0.865 checks a cycle, the most that eight credits of
  nine cycles each and the sweep's one cycle in ten allow. While many checks send their ranges back into
  the heap, the heap's one operation a cycle sets the rate instead (a drain of 255 ranges took 725 cycles),
  which the interface states.
- Utilization of the frozen outline is 65.11% (derivative 65.36%), of which about a point is spare cells,
  above the 50% at which the outline was sized at RTL freeze, because the heap redesign after RTL freeze
  added a spare entry to every node. The outline stays fixed, as the limits require.
- Static IR drop is 2.29% on VSS and 2.20% on VDD against the limit of 2.5%, and rests on the macros'
  estimated power (59.7 mW of 71.92 mW). The chip grid may drop 1.44 mV (VSS) and 2.13 mV (VDD) from its
  supply to the feed points; against release 2.0 that is 0.29 mV less on VSS and 0.13 mV less on VDD, so a
  chip grid laid out for release 2.0 must be checked again. The worst VSS node is at the west end of a row
  in the channel between the context memory and the received banks, which one core strap pair feeds, and
  the worst VDD node at the upper received bank; a strap of the channel's own was not tried, and a faster
  grade or a larger macro estimate needs more strap there (run 033).
- Hold at FF is met by 8.2 ps on the base, at the context memory's write data (`u_ingress.h1_payload[26]`
  into `u_ctx_ram` pin `wd_in[13]`), and by 12.3 ps on the derivative (run 033). The routed repair aims at 10 ps on the
  flow's extraction (14 ps in the derivative), and sign-off's reads up to about 1.7 ps less after fill.
- Setup is met by 22.9 ps on the base, in the admission pipeline (`u_admission.deferred_entry[20]` into
  `u_admission.h5_key_gap[3][23]`), and by 25.3 ps on the derivative, at the credit count, against 27.8 and
  14.9 ps on run 031's layouts. The `core_clk` port skew at SS is 38.8 ps on the base and 37.4 ps on the
  derivative, against 24.3 and 20.3 ps on run 031's and the limit of 52.6 ps (run 033).
- The sign-off command's `rtl` check leaves 16 of its compare points on each design to 20,000 random
  cycles on run 033's layouts (17 on run 031's derivative; bits of `u_bitmap.h4_missing` and digit flags
  of `u_admission.missing_digit`), and its report keeps that note. `make equivalence-final`, given each
  design's sign-off folder, proved all 16 of each with the equivalence tool on run 033's final netlists
  ([tools/README.rst](tools/README.rst)).
- A 16-bit multiplexer change takes the eight `AO22` cells of two clusters. The second nearest cluster lies
  up to 26.7 um from a point of the rows away from the core's edges and 34.8 um at a corner, beyond the
  20 um reach, so such a change with every bit at one spot can be refused there (plan, section Spare
  cells and metal-only changes). `make -C flow spare-distances` measured them on run 033's base: 26.7 and
  34.8 um, and the nearest cluster within 18.8 um of every point, as on release 2.0's.
- The trial change list `eco/trial.eco` and the refusal list name nets and cells of release 2.0's layout,
  so `make eco-checks` (the trial and `eco-refusal`) runs at commit f3c84f2 and is outside `make signoff`
  and CI since the core reset's output clear, as is `make check-base`; `test-spares` runs in CI. No trial
  change was laid out on release 2.3's or 2.4's layout.
- While drop disable is set, two limits of the modulo arithmetic can be reached: while the heap holds
  ranges whose keys lie more than 2^25 ns apart the order of requests is free, and a message held more
  than 2^31 ns past its latest start is not dropped when the bit clears. The interface states both, and
  the testbench runs each with two ranges or one message; the order of a third range between two far
  apart is not run (document "Parapet-RXA design review", D8 and D9).
- Macro timing and power rest on the kit's typical-only SRAM views with a 10% derate, so every figure that
  touches a macro is an estimate.
- Mutant survivors of runs 031 and 033, numbered 3, 18 and 21 (3, 17 and 20 in runs 024, 026 and 029): a tie between
  equal keys broken the other way, which the specification leaves open, and the heap's full flag and one
  L6 spare bit, which the block's ports cannot show; the heap's unit testbench kills both. The bars are met (90% of all drawn
  mutants, 100% of the control ones).
- The timing models hold no arc from `core_rst_n` to the four outputs that it clears, so a chip's timing
  does not see their asynchronous fall (integration notes, section Resets).
- The shift constraints time `core_rst_n` against both clocks, although the test holds it high in shift,
  and hold repair meets its removal at `u_core_clear`'s set pins in shift with buffers that run 033 put on
  the net ahead of the reset synchronizers too. Its paths into them are 105 to 120 ps longer at SS than in
  release 2.3, so the models read its setup up to 141 ps tighter; the block still meets its bound of one
  period with 367.6 ps to spare. Holding `core_rst_n` by case analysis in shift was not tried (integration
  notes, section Release 2.4).
- The clock to `pl_valid` on the base reads 717.0 ps at SS in the models, 106 ps more than release 2.3's:
  its register stands 255 um from the pin, and the scan input of the next flop on chain 1 hangs on the branch
  to the output buffer. The budget is met with 130.8 ps to spare in the read-in trial. The chain order does
  not keep the output registers' scan loads off their output paths.
- Read alone by OpenSTA with the hand-off netlist and SPEF, the shift-mode SDC leaves the clock pins behind
  the clock gates without a clock arrival, on release 2.3's views as on release 2.4's, so a top that times
  shift from the views misses those paths; the block's own timing of shift sees them. The cause was not
  traced (integration notes, Open items).
- The base's synthesis gives 50,954 cells against release 2.0's 51,416 for a change of six flops, 322 of
  the difference in `u_msg_table`; the sign-off `equiv` and `rtl` checks pass, and why synthesis built that
  unit smaller was not traced.
- The scan_en tree takes several hundred repair buffers and inverters; two tries to build it smaller
  failed (run 013).
- The liberty models' delay arcs carry no on-chip variation; the chip must derate the instances by 5%
  ([doc/integration.rst](doc/integration.rst)).
- The DRC deck runs on 50 of the die's 247 windows, as the sign-off command does at this size. On run 033's
  layouts five draws each (the record run's and `--seed 2` to `5`) covered 153 of the 247 windows of the
  base and 152 of the derivative, with no marker beyond a stock block's; the deck did not run on the other
  94 and 95 (run 034).

## Using the repository

| command | what it does |
|---|---|
| `CONFIGURATION=parapet_rxa_ctx64` | on any target: the derivative, with its design file `design_ctx64.json`, its layout settings `flow/config_ctx64.mk` on top of the base's and its build folder `build/ctx64` (`flow/configuration.mk`) |
| `make bench` | the twelve testbench runs in Verilator (`make bench-sim4` in the four-state simulator) |
| `make context-bench` | the context wrapper of each design against a reference row array, every word bit (`make test-context-bench` shows it failing a wrapper with two bits swapped; both in `make ci`) |
| `make link-bench` | the edge at which `rtx_link_up` rises after 40 core resets, at the ports of each design, in Verilator and the four-state simulator (`make test-link-bench` shows it failing a request generator whose link rises one edge late; both in `make ci`) |
| `make unit-benches` | the heap's and the time synchronizer's own testbenches (`make -C tb/heap mutants` shows the heap's bench killing fifteen mutations) |
| `make model` | the two Murphi models and the heap pipeline model (needs Debian's `rumur` and a C compiler; part of `make ci`) |
| `make proofs` | formal runs on two mutants: counter 5 at saturation, proven equivalent, and the ingress wheel mutation, equivalent up to release 1.1 and now shown to differ by a bounded check, with the failing cases that show the proofs can fail ([doc/proofs.rst](doc/proofs.rst)) |
| `make -C flow placed-picture` | the placed layout with its macros named, `doc/parapet_rxa_placed.png` |
| `make place`, `make final` | synthesis through placement, or through routing, fill and GDS |
| `make -C flow heap-paths` | the heap's worst setup paths at SS on the final layout |
| `make -C flow reqgen-paths` | the credit loop's and the check's worst setup paths at SS on the final layout, with the north ports against their budgets |
| `make -C flow path-classes` | the worst setup slack at SS and the endpoints within 50 ps by class of path (`scan_en`, ports, credit loop and request path, heap, admission, tables and bitmaps) on the placed database, or with `PATH_CLASSES_STAGE=final` on the final layout |
| `make -C flow eco ECO=eco/NAME.eco` | lays a metal-only change list out on the spare cells as the flow variant `eco_NAME`, with its final report, GDS, the slack of the touched nets and the masks it alters ([eco/README.rst](eco/README.rst)); `make eco-checks` lays out `eco/trial.eco` and runs `eco-refusal`, on release 2.0's layout, up to commit f3c84f2 |
| `make -C flow eco-source eco-synth ECO=eco/NAME.eco` | applies the change's patch `eco/NAME.patch` to a copy of the RTL and testbench in `build/eco/NAME`, with its own `design.json`, and synthesizes the copy |
| `make -C flow eco-picture ECO=eco/NAME.eco` | the spares and nets of a change over the final layout, `doc/parapet_rxa_NAME.png` (`ECO_PICTURE_AREA` crops it) |
| `make -C flow eco-cones ECO=eco/NAME.eco CONES_POINTS=...` | fails if a touched net lies in the cone of a register that the sign-off's `rtl` check left to random cycles (`test-eco-cones` shows it failing) |
| `make -C flow test-spares` | runs the spare-cell stage alone on the floorplan, where it passes, and on a grid of twice the pitch, where it must fail (part of `make ci`) |
| `make -C flow spares-picture` | the final layout with its spare cells highlighted, `doc/parapet_rxa_spares.png` |
| `make -C flow spare-distances` | the farthest that a point of the final layout's rows lies from its nearest and from its second nearest spare cluster |
| `make -C flow eco-refusal` | runs the change stage on `eco/refused.eco`, which needs more spares at one spot than lie within the reach, and passes only if the stage refuses it (on release 2.0's final layout, up to commit f3c84f2; outside `make signoff` and CI since the core reset's output clear) |
| `make equivalence-synth BUILD=...` | proves the registers that the sign-off's `rtl` check leaves to random cycles between the RTL and the synthesis netlist (`SIGNOFF_DIR=` names the sign-off folder whose list to take) |
| `make equivalence-final BUILD=...` | the same proofs between the RTL and the final netlist, with scan held in functional mode (`make test-equivalence-final BUILD=...` shows them failing on faulty copies of the build and passing with spare cells added) |
| `make breakdown` | cells and area by unit and class at synthesis and on the final layout, and power at TT, into `build/breakdown.rst` (needs a sign-off run's power report) |
| `make handoff` | the hand-off folder `build/handoff` for chip integration: GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of both modes, the set-up script and a checksum list ([doc/integration.rst](doc/integration.rst)) |
| `make handoff HANDOFF_VARIANT=eco_NAME` | the same folder, `build/handoff_eco_NAME`, from a metal-only change's variant, which the read-in targets below then read; `make compare-models` sets its timing models against the release's own, arc by arc |
| `make handoff CONFIGURATION=parapet_rxa_ctx64` | the derivative's folder, `build/ctx64/handoff`, with the same files; every hand-off and read-in target below follows `CONFIGURATION`, and `make compare-models` then sets the derivative's timing models against the base's in `build/handoff` |
| `make compare-abstract` | the LEF abstract against the base's in `build/handoff`, part by part (outline, each pin, obstructions layer by layer); fails if the outline or a pin differs (`make test-compare-abstract` shows it failing on a copy with one pin moved by a track) |
| `make check-handoff` | reads the hand-off views back and times the netlist in both modes |
| `make readin-trial` | reads the hand-off folder alone into an empty `build/readin` as the chip team would: set-up script, LEF views, a top of two instances linked and timed at SS and FF against the port budgets and the block's own timing, and the GDS merged and held to the LEF |
| `make check-setup` | runs the set-up script from the installed kit and compares the view with the kit and with the flow's view; checks the routed GDS for shapes above M7 |
| `make test-readin` | the read-in trial and the set-up check on faulty views, which must fail |
| `make ci` | what CI runs (the test command): the sign-off command's function checks with coverage and mutants, the flow through placement with its checks, equivalence, early sign-off, the self-tests of the project's own checks (the spare-cell stage's among them), the context bench, the request link bench, and the models; beside the models the derivative's synthesis and placement, its flow and floorplan checks, the equivalence proof of its placed netlist and the early sign-off on its placed DEF (summary in `build/ctx64/ci/ci-ctx64.txt`) |
| `make check-base` | fails unless the base's synthesis netlist, final DEF, final netlist and SPEF equal release 2.0's byte for byte (`flow/release20.sha256`; `make test-check-base` shows it failing on one changed byte). It passes up to commit f3c84f2 (release 2.2); the core reset's output clear changed the base after it, so it is outside `make signoff` and CI |
| `make signoff` | both designs: for each, rebuilds the layout to GDS, runs the whole sign-off command on it and the project's own checks on its final DEF |

The seven-metal view is derived from the installed kit at build time by `flow/platform.sh` into
`build/platform/asap7_7m`; nothing of the kit is in the repository. `build/` may be a link to a cache
folder. Each stage of synthesis and layout is redone when the content of its inputs changes, which
stamps of their checksums in `build/flow/stamps` follow, so a new checkout over a build folder redoes
nothing. The team's synthesis, layout, simulation and equivalence tools, their versions and the steps
each runs are listed in [tools/README.rst](tools/README.rst); every file that names them is in `tools/`.
The sign-off command `signoff` (installed in /opt/signoff) is a tool the project needs: it judges the
design. `signoff/parapet_rxa.toml` configures it around the locked limits in
`signoff/parapet_rxa.limits.toml`, and `signoff/parapet_rxa_ctx64.toml` around the derivative's locked
limits in `signoff/parapet_rxa_ctx64.limits.toml`.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, descriptors, message states, counters and resets, the
  port-level specification that the testbench is written from.
- [doc/plan.rst](doc/plan.rst): the implementation: units, pipeline, heap, clocking, resets, test,
  floorplan, power grid and the derivation of the main sizes and margins.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and covering runs.
- [doc/models.rst](doc/models.rst): the Murphi models of the message protocol and the header pipeline, and
  the cycle-by-cycle model of the heap pipeline.
- [doc/proofs.rst](doc/proofs.rst): formal proofs on two mutant survivors.
- [eco/README.rst](eco/README.rst): the change lists of metal-only changes, the stage that lays them out,
  the trial, and where release 1.4's change stands.
- [doc/integration.rst](doc/integration.rst): integration notes for the chip team: outline, pins, supply,
  clocks, port budgets, resets, test, the hand-off folder and its read-in trial.
- [runs/README.rst](runs/README.rst): the table of layout runs and their records.
