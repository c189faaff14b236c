# Parapet-RXA: every result is rebuilt from the committed files
#   make bench          testbench runs in Verilator
#   make place          synthesis through detailed placement
#   make final          through routing, fill and GDS
#   make ci             what CI runs
#   make signoff        both designs: for each, the layout rebuilt to GDS, the sign-off command and the
#                       project's own checks on its final DEF; for the base also the check that its layout is
#                       release 2.0's byte for byte, and the metal-only change stage's trial and refusal
#   CONFIGURATION=parapet_rxa_ctx64 selects the derivative for the other targets (flow/configuration.mk)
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
include flow/configuration.mk
CONFIG := signoff/$(CONFIGURATION).toml
RTL_FILES := $(CONFIGURATION_RTL)

.PHONY: all lint bench bench-sim4 unit-benches model platform synth place route final \
  context-bench test-context-bench link-bench test-link-bench check-floorplan ci ci-function signoff signoff-one signoff-run check-base test-check-base eco-checks proofs

all: place

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module parapet_rxa $(RTL_FILES) \
	  $(foreach macro,$(CONFIGURATION_MACROS),models/$(macro).v) models/ICGx1_ASAP7_75t_R.v \
	  models/AO22x1_ASAP7_75t_R.v

# the configuration's RTL and build folder, which for the base are the bench's own defaults
BENCH_CONFIGURATION = RTL_FILES_BENCH='$(RTL_FILES)' BENCH_BUILD=$(CONFIGURATION_BUILD)/tb

bench:
	$(MAKE) -f tb/bench.mk bench BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) $(BENCH_CONFIGURATION)

bench-sim4:
	$(MAKE) -f tb/bench.mk bench-sim4 BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) $(BENCH_CONFIGURATION)

unit-benches: context-bench
	$(MAKE) -C tb/heap
	mkdir -p build/timesync
	verilator --binary --timing -Mdir build/timesync --top-module rxa_timesync_tb tb/timesync/rxa_timesync_tb.sv \
	  rtl/rxa_timesync.sv rtl/rxa_sync.sv rtl/rxa_reset_sync.sv
	build/timesync/Vrxa_timesync_tb | tee build/timesync/run.log
	grep -q '^BENCH PASS' build/timesync/run.log

# the context memory's wrapper of each design against a reference row array, and the bench on a copy
# of the derivative's wrapper with two bits of the service estimate swapped, which it must fail
CONTEXT_BENCH = verilator --binary --timing -Wno-fatal -Mdir build/context/$(1) --top-module rxa_context_tb \
	  tb/context/rxa_context_tb.sv $(2) > build/context/$(1).build.log 2>&1 && \
	  build/context/$(1)/Vrxa_context_tb > build/context/$(1).log 2>&1; \
	  grep -v '^- ' build/context/$(1).log

context-bench:
	mkdir -p build/context
	$(call CONTEXT_BENCH,base,rtl/rxa_sram_sp256x128.sv models/fakeram_256x128.v)
	grep -q '^BENCH PASS' build/context/base.log
	$(call CONTEXT_BENCH,ctx64,rtl/ctx64/rxa_sram_sp256x128.sv models/fakeram_256x64.v)
	grep -q '^BENCH PASS' build/context/ctx64.log

test-context-bench:
	mkdir -p build/context
	sed 's/\.wd_in   ({write_data\[125:110\],/.wd_in   ({write_data[124], write_data[125], write_data[123:110],/' \
	  rtl/ctx64/rxa_sram_sp256x128.sv > build/context/swapped.sv
	! cmp -s rtl/ctx64/rxa_sram_sp256x128.sv build/context/swapped.sv
	$(call CONTEXT_BENCH,swapped,build/context/swapped.sv models/fakeram_256x64.v)
	grep -q '^BENCH FAIL' build/context/swapped.log
	@echo "context bench failed the wrapper with two bits swapped, as it must"

# the edge at which rtx_link_up rises after a core reset, at the ports of each design (tb/link), in Verilator
# and in the four-state simulator; test-link-bench runs it on a copy of the request generator whose link
# rises one edge late, which it must fail in both
-include tools/sim.mk
link_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
LINK_RTL_base := $(call link_rtl,design.json)
LINK_RTL_ctx64 := $(call link_rtl,design_ctx64.json)
LINK_RTL_late := $(subst rtl/rxa_reqgen.sv,build/link/late/rxa_reqgen.sv,$(LINK_RTL_base))
LINK_FILES = tb/link/rxa_link_tb.sv $(LINK_RTL_$(1)) $(wildcard models/*.v)
# $(1) names the run and its RTL; the log of each simulator ends in BENCH PASS or BENCH FAIL
LINK_BENCH = mkdir -p build/link/$(1) && \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module rxa_link_tb \
	  -Mdir build/link/$(1)/vl $(LINK_FILES) > build/link/$(1)/vl.build.log 2>&1 && \
	  build/link/$(1)/vl/Vrxa_link_tb +period_ns=$(BENCH_PERIOD_NS) > build/link/$(1)/vl.log 2>&1; \
	  grep -v '^- ' build/link/$(1)/vl.log; \
	  printf '%s\n' $(LINK_FILES) > build/link/$(1)/files.f; \
	  $(SIM4_RUN) -f build/link/$(1)/files.f --top rxa_link_tb --seed 1 +period_ns=$(BENCH_PERIOD_NS) \
	  > build/link/$(1)/sim4.log 2>&1; \
	  grep -v '^- ' build/link/$(1)/sim4.log | tail -n 4
LINK_PASS = grep -v '^- ' build/link/$(1)/$(2).log | tail -n 1 | grep -q '^BENCH PASS' && \
	  ! grep -q 'BENCH FAIL' build/link/$(1)/$(2).log
LINK_FAIL = grep -q '^BENCH FAIL' build/link/$(1)/$(2).log && \
	  ! grep -v '^- ' build/link/$(1)/$(2).log | tail -n 1 | grep -q '^BENCH PASS'

link-bench:
	@test -n "$(SIM4_RUN)" || { echo "SIM4_RUN is not set (tools/sim.mk)"; exit 1; }
	$(call LINK_BENCH,base)
	$(call LINK_PASS,base,vl)
	$(call LINK_PASS,base,sim4)
	$(call LINK_BENCH,ctx64)
	$(call LINK_PASS,ctx64,vl)
	$(call LINK_PASS,ctx64,sim4)

test-link-bench:
	@test -n "$(SIM4_RUN)" || { echo "SIM4_RUN is not set (tools/sim.mk)"; exit 1; }
	mkdir -p build/link/late
	sed "s/(link_count == LINK_DELAY - 5'd1)/(link_count == LINK_DELAY - 5'd0)/" rtl/rxa_reqgen.sv \
	  > build/link/late/rxa_reqgen.sv
	! cmp -s rtl/rxa_reqgen.sv build/link/late/rxa_reqgen.sv
	$(call LINK_BENCH,late)
	$(call LINK_FAIL,late,vl)
	$(call LINK_FAIL,late,sim4)
	@echo "link bench failed the request generator whose link rises one edge late, as it must"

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

ci: ci-function ci-flow ci-selftest own-selftest context-bench test-context-bench link-bench test-link-bench \
  ci-ctx64-and-model

signoff-run:
	signoff run $(CONFIG) -j $(THREADS)

FINAL_DEF := $(patsubst $(CURDIR)/%,%,$(CONFIGURATION_BUILD))/flow/results/asap7/parapet_rxa/base/6_final.def

# The metal-only change stage runs its trial list on the final layout and must refuse the list that needs
# more spares at one spot than its reach holds. Both lists name nets and cells of release 2.0's layout, so
# these targets run up to commit f3c84f2 (release 2.2) and stay out of make signoff since the core reset's
# output clear.
eco-checks: final
	$(MAKE) -C flow eco ECO=eco/trial.eco THREADS=$(THREADS)
	$(MAKE) -C flow eco-refusal THREADS=$(THREADS)

# The base's synthesis netlist, final DEF, final netlist and SPEF against the checksums of run 024's files
# (scripts/base_sums.sh; test-check-base sees it fail on one changed byte). The base equals release 2.0 up
# to commit f3c84f2 (release 2.2), where these targets pass. The core reset's output clear changed the
# base's netlist after it, so the targets stay out of make signoff and CI.
BASE_SUMS := flow/release20.sha256

check-base:
	scripts/base_sums.sh check $(BASE_SUMS)

test-check-base:
	scripts/base_sums.sh test $(BASE_SUMS) build/test-check-base

# the project's own checks judge the same final layout as the sign-off command
signoff-one: final
	signoff run $(CONFIG) -j $(THREADS)
	$(MAKE) own-checks OWN_DEF=$(CURDIR)/$(FINAL_DEF)

# both designs, the base first
signoff:
	$(MAKE) CONFIGURATION=parapet_rxa signoff-one
	$(MAKE) CONFIGURATION=parapet_rxa_ctx64 signoff-one
