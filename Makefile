# Parapet-RXA: every result is rebuilt from the committed files
#   make bench          testbench runs in Verilator
#   make place          synthesis through detailed placement
#   make final          through routing, fill and GDS
#   make ci             what CI runs
#   make signoff        the layout rebuilt to GDS, the sign-off command and the project's own checks on its
#                       final DEF, and the metal-only change stage's trial and refusal on it
#   make model          the models, which CI runs too
#   make proofs         formal proofs on two mutant survivors
#   make equivalence-synth BUILD=DIR [SIGNOFF_DIR=DIR]
#                       proofs of the registers that the sign-off left to random cycles, on the
#                       synthesis netlist of a build
#   make equivalence-final BUILD=DIR [SIGNOFF_DIR=DIR]
#                       the same proofs on the final netlist of a build, with scan held in
#                       functional mode (make test-equivalence-final BUILD=DIR: on faulty copies)

SHELL := /bin/bash
THREADS ?= 8
# core_clk period of the 950 MHz speed grade, as design.json gives it to every testbench run
BENCH_PERIOD_NS := 1.052
CONFIG := signoff/parapet_rxa.toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench bench-sim4 unit-benches model platform synth place route final \
  check-floorplan ci ci-function signoff signoff-run eco-checks proofs

all: place

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module parapet_rxa $(RTL_FILES) models/fakeram_256x128.v \
	  models/fakeregfile_128x64.v models/fakeregfile_32x46.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v \
	  models/AO22x1_ASAP7_75t_R.v

bench:
	$(MAKE) -f tb/bench.mk bench BENCH_PERIOD_NS=$(BENCH_PERIOD_NS)

bench-sim4:
	$(MAKE) -f tb/bench.mk bench-sim4 BENCH_PERIOD_NS=$(BENCH_PERIOD_NS)

unit-benches:
	$(MAKE) -C tb/heap
	mkdir -p build/timesync
	verilator --binary --timing -Mdir build/timesync --top-module rxa_timesync_tb tb/timesync/rxa_timesync_tb.sv \
	  rtl/rxa_timesync.sv rtl/rxa_sync.sv rtl/rxa_reset_sync.sv
	build/timesync/Vrxa_timesync_tb | tee build/timesync/run.log
	grep -q '^BENCH PASS' build/timesync/run.log

model:
	$(MAKE) -C model

proofs:
	$(MAKE) -C formal

platform synth place route final check-floorplan:
	$(MAKE) -C flow $@ THREADS=$(THREADS)

# the sign-off command's function checks, as CI runs them
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

-include flow/ci.mk
-include tools/own.mk
-include scripts/power.mk
-include scripts/breakdown.mk
-include flow/handoff.mk

ci: ci-function ci-flow ci-selftest own-selftest model

signoff-run:
	signoff run $(CONFIG) -j $(THREADS)

FINAL_DEF := build/flow/results/asap7/parapet_rxa/base/6_final.def

# The metal-only change stage runs its trial list on the final layout and must refuse the list that needs
# more spares at one spot than its reach holds.
eco-checks: final
	$(MAKE) -C flow eco ECO=eco/trial.eco THREADS=$(THREADS)
	$(MAKE) -C flow eco-refusal THREADS=$(THREADS)

# the project's own checks judge the same final layout as the sign-off command
signoff: final
	signoff run $(CONFIG) -j $(THREADS)
	$(MAKE) own-checks OWN_DEF=$(CURDIR)/$(FINAL_DEF)
	$(MAKE) eco-checks
