SHELL := /bin/bash
FORMAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FORMAL_DIR)/..)
RTL_DIR := $(REPO_DIR)/rtl
BUILD ?= $(REPO_DIR)/build/formal
CLOCK_GATE := $(RTL_DIR)/rxa_clock_gate.sv $(REPO_DIR)/models/ICGx1_ASAP7_75t_R.v

PROOFS := ingress ingress-bit0 admission admission-bit0 admission-saturated

.PHONY: proofs $(PROOFS)

# every proof runs, also after one has failed, and each result is listed against the one expected
proofs:
	@mkdir -p $(BUILD)
	@failed=0; \
	for proof in $(PROOFS); do \
	  rm -f $(BUILD)/$$proof.result; \
	  $(MAKE) --no-print-directory -f $(FORMAL_DIR)/Makefile $$proof || failed=1; \
	done; \
	printf '%-20s %-8s %-8s %6s  %s\n' proof expected result time detail; \
	for proof in $(PROOFS); do \
	  cat $(BUILD)/$$proof.result 2>/dev/null || printf '%-20s %-8s %-8s\n' $$proof - ERROR; \
	done; \
	exit $$failed

# mutant 97, bit 2 of the wheel's increment stuck at 1; since release 1.2 the sweep's grant reads the
# wheel's value, so the outputs differ and a bounded check finds where
ingress: REPLACEMENT := ((wheel + 3'd1) | 3'b100);
ingress: MARKER := | 3'b100
ingress: EXPECT := FAIL
ingress: MODE := bmc
ingress: DEPTH := 24
ingress: REGISTER_LEMMAS := no

# bit 0 stuck at 1, which stops the wheel from reaching the service slot
ingress-bit0: REPLACEMENT := ((wheel + 3'd1) | 3'b001);
ingress-bit0: MARKER := | 3'b001
ingress-bit0: EXPECT := FAIL

ingress ingress-bit0: MODULE := rxa_ingress
ingress ingress-bit0: PATTERN := wheel + 3'd1;
ingress ingress-bit0: APART := wheel
ingress ingress-bit0: LEMMAS := $(FORMAL_DIR)/ingress.smtc

# mutant 28 of release 1.0 inverted bit 6 of counter 5 on its hold multiplexer, which only a saturated
# counter takes; a full counter now stops its clock instead, so the mutant's kind is a counter 5 that
# goes on counting, and wraps, once it is full
admission admission-saturated: PATTERN := && !(&value)) || rst),
admission admission-saturated: REPLACEMENT := \&\& (!(\&value) || (i == 5))) || rst),
admission admission-saturated: MARKER := || (i == 5)
admission: EXPECT := PASS
admission: LEMMAS := $(FORMAL_DIR)/admission.smtc

# bit 0 of counter 5 inverted on the increment path, which the first increment shows
admission-bit0: REPLACEMENT := value <= (value + 32'd1) ^ ((i == 5) ? 32'h1 : 32'h0);
admission-bit0: MARKER := 32'h1 : 32'h0
admission-bit0: EXPECT := FAIL
admission-bit0: LEMMAS := $(FORMAL_DIR)/admission.smtc

# the same mutant from a saturated counter 5, without reset or register lemmas, where the ports must differ
admission-saturated: EXPECT := FAIL
admission-saturated: MODE := bmc
admission-saturated: DEPTH := 8
admission-saturated: RESET_FIRST := 0
admission-saturated: REGISTER_LEMMAS := no
admission-saturated: LEMMAS := $(FORMAL_DIR)/saturated.smtc

admission admission-bit0 admission-saturated: MODULE := rxa_admission
admission-bit0: PATTERN := value <= value + 32'd1;

MODE := prove
DEPTH := 4
RESET_FIRST := 1
REGISTER_LEMMAS := yes
APART :=

$(PROOFS):
	rm -rf $(BUILD)/$@
	mkdir -p $(BUILD)/$@

	@# the mutant is made from the RTL, and its edit must hit exactly one line
	@test "$$(grep -c -F "$(PATTERN)" $(RTL_DIR)/$(MODULE).sv)" = 1 || \
	  { echo "$@: '$(PATTERN)' is not on exactly one line of rtl/$(MODULE).sv"; exit 1; }
	sed -e "s/^module $(MODULE) /module $(MODULE)_mutant /" -e "s/$(PATTERN)/$(REPLACEMENT)/" \
	  $(RTL_DIR)/$(MODULE).sv > $(BUILD)/$@/$(MODULE)_mutant.sv
	@test "$$(grep -c "^module $(MODULE)_mutant " $(BUILD)/$@/$(MODULE)_mutant.sv)" = 1 || \
	  { echo "$@: the mutant's module was not renamed"; exit 1; }
	@test "$$(grep -c -F "$(MARKER)" $(BUILD)/$@/$(MODULE)_mutant.sv)" = 1 || \
	  { echo "$@: the mutation is not in the copy of rtl/$(MODULE).sv"; exit 1; }

	sed -e 's|@MODE@|$(MODE)|' -e 's|@DEPTH@|$(DEPTH)|' -e 's|@MODULE@|$(MODULE)|g' \
	  -e 's|@SOURCES@|$(RTL_DIR)/$(MODULE).sv $(BUILD)/$@/$(MODULE)_mutant.sv $(CLOCK_GATE)|' \
	  -e 's|@HARNESS@|$(FORMAL_DIR)/miter_harness.sv|' -e 's|@RESET_FIRST@|$(RESET_FIRST)|' \
	  $(FORMAL_DIR)/miter.sby > $(BUILD)/$@/miter.sby

	@# registers of the same name start equal in both copies, and all but those kept apart stay equal
	sed -e '1,/^\[script\]/d' -e '/^$$/,$$d' $(BUILD)/$@/miter.sby > $(BUILD)/$@/registers.ys
	@# a register bit left without a driver would be free in each copy, so the check must find none
	echo 'check -assert' >> $(BUILD)/$@/registers.ys
	echo 'tee -q -o registers.txt select -list rxa_miter/t:*ff* rxa_miter/t:*dlatch* %u %co:+[Q] w:* %i' \
	  >> $(BUILD)/$@/registers.ys
	cd $(BUILD)/$@ && yosys -q -s registers.ys > registers.log 2>&1 || { tail -20 registers.log; exit 1; }
	sed -n -e 's|^rxa_miter/gold\.||p' $(BUILD)/$@/registers.txt $(foreach name,$(APART),| grep -v -x -F '$(name)') \
	  > $(BUILD)/$@/kept_equal.txt
	@test -s $(BUILD)/$@/kept_equal.txt || { echo "$@: no register found in rtl/$(MODULE).sv"; exit 1; }
	{ echo initial; sed -n -e 's|^rxa_miter/gold\.\(.*\)$$|assume (= [u_miter.gold.\1] [u_miter.gate.\1])|p' \
	    $(BUILD)/$@/registers.txt; \
	  if [ $(REGISTER_LEMMAS) = yes ]; then \
	    echo always; sed -e 's|^\(.*\)$$|assert (= [u_miter.gold.\1] [u_miter.gate.\1])|' $(BUILD)/$@/kept_equal.txt; \
	  fi; \
	  cat $(LEMMAS); } > $(BUILD)/$@/equal.smtc

	@# a proof passes with exit 0, and a counterexample ends with exit 2
	@cd $(BUILD)/$@ && start=$$(date +%s) && \
	  { sby -f -d run miter.sby > sby.log 2>&1; status=$$?; } ; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$status in \
	    0) result=PASS; detail=$$(grep -o 'successful proof by k-induction\|no failures in [0-9]* steps' sby.log | tail -1);; \
	    2) result=FAIL; detail=$$(grep -o -m 1 'Assert src/equal.smtc:[0-9]* failed\|failed assertion .*' sby.log | head -1);; \
	    *) result=ERROR; detail="sby exit $$status, see $(BUILD)/$@/sby.log";; \
	  esac; \
	  printf '%-20s %-8s %-8s %4d s  %s\n' $@ $(EXPECT) $$result $$seconds "$$detail" | tee $(BUILD)/$@.result; \
	  test $$result = $(EXPECT)
