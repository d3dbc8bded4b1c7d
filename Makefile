# Top-level flow. Each unit adds its targets in mk/*.mk.
SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

RTL_PKG := rtl/tpc_pkg.sv
RTL_LIB := $(wildcard rtl/lib/*.sv)
LINT_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --timescale 1ns/1ps

ALL_RTL = $(RTL_PKG) $(filter-out $(RTL_PKG),$(wildcard rtl/*_pkg.sv)) $(RTL_LIB) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
SIM_MODELS = $(wildcard sim/ecp5/*.sv)

-include mk/*.mk

.DEFAULT_GOAL := test

# LINT

.PHONY: lint lint-verilator lint-yosys lint-yosys-bad
lint: lint-verilator lint-yosys

lint-verilator:
	verilator $(LINT_FLAGS) --timing --top-module tpc_top $(ALL_RTL) $(SIM_MODELS)

# read_slang makes a name it does not know in a port connection a one-bit
# implicit net and only warns, so that warning is an error here and in the
# flow. An undriven net fails check -assert. An unassigned variable reads as x
# in Yosys and is left to the UNDRIVEN warning of lint-verilator.
YOSYS_READ = read_slang -Werror=implicit-net --top tpc_top -v $(shell yosys-config --datdir)/ecp5/cells_bb.v \
  -v flow/dp16kd_blackbox.sv $(1); hierarchy -check -top tpc_top; check -assert

lint-yosys:
	mkdir -p $(BUILD)/lint
	yosys -q -l $(BUILD)/lint/read_slang.log -p '$(call YOSYS_READ,$(ALL_RTL))'

# Each file of tests/cases/lint must be refused by lint-yosys and by the read
# step of flow/synth.tcl, each for its own reason.
LINT_BAD = implicit_net:"implicit net 'count_next' created" undriven_net:"is used but has no driver"

lint-yosys-bad:
	@mkdir -p $(BUILD)/lint/bad
	@for entry in $(LINT_BAD); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; source=tests/cases/lint/$$name.sv; \
	  for step in lint synth; do \
	    log=$(BUILD)/lint/bad/$$name-$$step.log; \
	    if [ $$step = lint ]; then \
	      yosys -q -l $$log -p "$(call YOSYS_READ,$$source)" > /dev/null 2>&1; \
	    else \
	      FLOW_JSON=$(BUILD)/lint/bad/$$name.json FLOW_STAT=$(BUILD)/lint/bad/$$name.stat FLOW_RTL=$$source FLOW_BUILD= \
	        FLOW_DEFINES= yosys -q -l $$log -c flow/synth.tcl > /dev/null 2>&1; \
	    fi; \
	    status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -q "$$reason" $$log; then \
	      echo "lint-yosys-bad: $$step accepted $$source or failed for another reason (status $$status)"; exit 1; \
	    fi; \
	    echo "lint-yosys-bad: $$step refused $$source: $$(grep -m1 "$$reason" $$log)"; \
	  done; \
	done

# MODEL TESTS
.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q tests/model

# EVERYTHING CI RUNS
# Each check runs in its own make with its own log. Checks that share build
# outputs are ordered, the rest run side by side.
UNIT_TESTS = cm-test link-test zs-test fb-test eth-test timing-test reg-test
CHECKS = lint-verilator lint-yosys lint-yosys-bad model-test model-cases model-check model-selftest model-crc $(UNIT_TESTS) \
         top-build top-test status-top-test top-test-bad top-reset-bad top-trace-bad top-wire-bad flow-pins flow-pins-bad mutants flow-synth flow-pack
CHECK_JOBS ?= 6

.PHONY: test unit-test mutants
unit-test: $(UNIT_TESTS)

test:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/checks.log
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) -k $(addprefix check-,$(CHECKS)) || true
	@test -f $(BUILD)/checks.log || { echo "no check ran"; exit 1; }
	@sort $(BUILD)/checks.log
	@passed=0; failed=0; for check in $(CHECKS); do \
	  if grep -q "^FAIL $$check " $(BUILD)/checks.log; then failed=$$((failed + 1)); \
	  elif grep -q "^PASS $$check " $(BUILD)/checks.log; then passed=$$((passed + 1)); fi; done; \
	  missing=$$(( $(words $(CHECKS)) - passed - failed )); \
	  echo "checks: $$passed passed, $$(( failed + missing )) failed"; \
	  test $$failed -eq 0 && test $$missing -eq 0

check-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(BUILD)/check-$*.log 2>&1; then \
	  echo "PASS $* ($$(( $$(date +%s) - start )) s)" >> $(BUILD)/checks.log; \
	else \
	  echo "FAIL $* ($$(( $$(date +%s) - start )) s), last lines of $(BUILD)/check-$*.log:" >> $(BUILD)/checks.log; \
	  tail -15 $(BUILD)/check-$*.log | sed 's/^/    /' >> $(BUILD)/checks.log; \
	fi

check-top-test: check-top-build
check-status-top-test: check-top-build
check-top-test-bad: check-top-build
check-top-reset-bad: check-top-build
check-top-wire-bad: check-top-build
check-flow-pack: check-flow-synth
check-model-selftest: check-model-check

mutants:
	$(PYTHON) tools/mutants.py run --build $(BUILD)/mutants

# MODEL CHECKING, OUTSIDE CI
.PHONY: model
model: murphi

# RELEASE
# Every result of a release from committed files, outside CI: the full-size flow on four seeds,
# the routed crossing check, every full-length case, line coverage, the netlist smoke test on two
# whole cases and the four-state run. The steps run side by side after one synthesis, each in its
# own log under build/release. Each step runs even when another fails, and the target fails if
# any did or left no result.
RELEASE_NET_CASES ?= zero_pedestals_full pulses_20_sigma_full
RELEASE_LONG_CASES := sustained_occupancy_full
RELEASE_FULL_CASES = $(RELEASE_LONG_CASES) $(filter-out $(RELEASE_LONG_CASES),$(patsubst tests/cases/%.yaml,%,$(sort $(filter-out $(FRAMES_NEW_CASES:.yaml=_full.yaml),$(wildcard tests/cases/*_full.yaml)))))
RELEASE_DIR := $(BUILD)/release
RELEASE_STEPS ?= flow full-cases coverage netlist fourstate

.PHONY: release $(addprefix release-,$(RELEASE_STEPS)) release-synth
release:
	@rm -rf $(RELEASE_DIR); mkdir -p $(RELEASE_DIR)
	@$(MAKE) --no-print-directory -k -j$(words $(RELEASE_STEPS)) $(addprefix release-,$(RELEASE_STEPS)) || true
	@cat $(RELEASE_DIR)/steps.log
	@passed=$$(grep -c '^PASS' $(RELEASE_DIR)/steps.log); \
	  if [ $$passed -ne $(words $(RELEASE_STEPS)) ]; then echo "release: $$passed of $(words $(RELEASE_STEPS)) steps passed"; exit 1; fi; \
	  echo "release: every step passed"

release-synth:
	@$(MAKE) --no-print-directory flow-synth > $(RELEASE_DIR)/synth.log 2>&1 \
	  || { echo "FAIL synth, see $(RELEASE_DIR)/synth.log" >> $(RELEASE_DIR)/steps.log; exit 1; }

# One step: its commands in a shell, a PASS or FAIL line with the time taken.
release_step = start=$$(date +%s); \
	if ( $(2) ) > $(RELEASE_DIR)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) ($$(( $$(date +%s) - start )) s), log $(RELEASE_DIR)/$(1).log" >> $(RELEASE_DIR)/steps.log; \
	test $$result = PASS

release-flow: release-synth
	@$(call release_step,flow,$(MAKE) --no-print-directory flow-full FLOW_JOBS=4 && $(MAKE) --no-print-directory cdc-check)

release-full-cases:
	@$(call release_step,full-cases,$(MAKE) --no-print-directory top-full TOP_FULL_JOBS=6 TOP_FULL_CASES='$(RELEASE_FULL_CASES)')

release-coverage:
	@$(call release_step,coverage,$(MAKE) --no-print-directory top-coverage)

release-netlist: release-synth
	@$(call release_step,netlist,$(foreach case,$(RELEASE_NET_CASES),$(MAKE) --no-print-directory top-netlist TOP_NET_CASE=$(case) TOP_NET_FRAMES=0 &&) true)

release-fourstate:
	@$(call release_step,fourstate,$(MAKE) --no-print-directory top-fourstate)
