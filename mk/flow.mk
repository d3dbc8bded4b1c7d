FLOW_VARIANT ?= full
# The first seed is the committed one. The report passes when every seed reports and every clock
# is met with hold on the committed seed and on at least one other.
FLOW_SEEDS ?= 1 2 3 4
FLOW_JOBS ?= 2
FLOW_DIR := $(BUILD)/flow/$(FLOW_VARIANT)
FLOW_RTL := $(RTL_PKG) $(RTL_LIB) $(filter-out $(RTL_PKG),$(wildcard rtl/*.sv))
FLOW_LPF := constraints/tpc_pins.lpf
FLOW_DEFINES_full :=
FLOW_DEFINES_clocking := TPC_CLOCKING_ONLY
FLOW_CLOCKS_full := core_clk tx_clk word_clk_left|word_clk_right|clocks.word_clk rgmii_rxc[0] rgmii_rxc[1] rgmii_rxc[2] osc_clk_in
FLOW_CLOCKS_clocking := core_clk tx_clk word_clk_left|word_clk_right|clocks.word_clk rgmii_rxc[0] rgmii_rxc[1] rgmii_rxc[2]
FLOW_DEVICE := --85k --package CABGA381 --speed 8
# Floorplan script run before placement. The clocking image has no chains.
FLOW_FLOORPLAN_full := flow/floorplan.py
FLOW_FLOORPLAN_clocking :=
FLOW_FLOORPLAN ?= $(FLOW_FLOORPLAN_$(FLOW_VARIANT))

.PHONY: flow-pins flow-pins-bad flow-synth flow-pack flow-fit flow-pnr flow-report flow-picture flow-clocking flow-full FORCE

# PIN PLAN
flow-pins:
	$(PYTHON) tools/pin_plan.py --check
	$(PYTHON) tools/check_pins.py $(FLOW_LPF)

# Every copy below breaks one rule of the plan, and the check must reject each.
FLOW_BAD_PINS := \
	's/SITE "M4"/SITE "N4"/' \
	's/SITE "L19"/SITE "P19"/' \
	's/BANK 3 VCCIO 2.5/BANK 3 VCCIO 3.3/' \
	's/SITE "C4"/SITE "B4"/' \
	's/SITE "A4"/SITE "A6"/' \
	's/SITE "G19"/SITE "H18"/' \
	'/FREQUENCY PORT "osc_clk_in"/d'

flow-pins-bad:
	@mkdir -p $(BUILD)/flow/pins_bad
	@count=0; for edit in $(FLOW_BAD_PINS); do \
	  count=$$((count + 1)); bad=$(BUILD)/flow/pins_bad/plan$$count.lpf; \
	  sed "$$edit" $(FLOW_LPF) > $$bad; \
	  if $(PYTHON) tools/check_pins.py $$bad > $$bad.log 2>&1; then \
	    echo "flow-pins-bad: '$$edit' was accepted"; exit 1; \
	  fi; \
	  echo "flow-pins-bad: rejected '$$edit': $$(grep -m1 'check_pins: [^FP]' $$bad.log)"; \
	done

# SYNTHESIS
# The image carries the first eight digits of the checked-out commit and a flag for
# uncommitted changes of tracked files. Outside a checkout it carries the no-commit flag.
FLOW_COMMIT := $(shell git rev-parse --short=8 HEAD 2>/dev/null)
FLOW_MODIFIED := $(shell git diff --quiet HEAD -- 2>/dev/null || echo 1)
FLOW_BUILD_COMMIT := $(if $(FLOW_COMMIT),32'h$(FLOW_COMMIT),32'h0)
FLOW_BUILD_FLAGS := $(if $(FLOW_COMMIT),2'b0$(if $(FLOW_MODIFIED),1,0),2'b10)

# Stamps hold the input hashes and change only when an input's content changes.
$(FLOW_DIR)/synth.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_RTL) flow/synth.tcl flow/dp16kd_blackbox.sv; echo "defines $(FLOW_DEFINES_$(FLOW_VARIANT))"; \
	  echo "build $(FLOW_BUILD_COMMIT) $(FLOW_BUILD_FLAGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/tpc_top.json: $(FLOW_DIR)/synth.sha
	FLOW_JSON=$@.tmp FLOW_STAT=$(FLOW_DIR)/synth.stat FLOW_RTL="$(FLOW_RTL)" \
	  FLOW_DEFINES="$(FLOW_DEFINES_$(FLOW_VARIANT))" \
	  FLOW_BUILD="BUILD_COMMIT=$(FLOW_BUILD_COMMIT) BUILD_FLAGS=$(FLOW_BUILD_FLAGS)" yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	mv $@.tmp $@

flow-synth: $(FLOW_DIR)/tpc_top.json

# PACKING
$(FLOW_DIR)/pack.sha: $(FLOW_DIR)/tpc_top.json FORCE
	@{ sha256sum $(FLOW_DIR)/tpc_top.json $(FLOW_LPF) tools/check_pins.py tools/check_slice_pairs.py; echo "$(FLOW_DEVICE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A carry cell whose two sums feed flip-flops of different control sets, or a LUT RAM output
# that feeds a flip-flop on another clock, is packed into a slice that no site accepts, and
# the placers of nextpnr-ecp5 then run without end.
$(FLOW_DIR)/pack.log: $(FLOW_DIR)/pack.sha
	$(PYTHON) tools/check_pins.py $(FLOW_LPF) --netlist $(FLOW_DIR)/tpc_top.json
	$(PYTHON) tools/check_slice_pairs.py $(FLOW_DIR)/tpc_top.json
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_DIR)/tpc_top.json --lpf $(FLOW_LPF) --pack-only \
	  -q -l $@.tmp
	mv $@.tmp $@

flow-pack: $(FLOW_DIR)/pack.log

flow-fit: flow-pack
	$(PYTHON) flow/report.py --fit $(FLOW_DIR)/pack.log

# PLACE AND ROUTE
flow-pnr: $(FLOW_DIR)/tpc_top.json
	printf '%s\n' $(FLOW_SEEDS) | FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) xargs -P $(FLOW_JOBS) -I{} flow/pnr.sh $(FLOW_DIR) {} $(FLOW_LPF)

flow-report: flow-pnr
	$(PYTHON) flow/report.py --clocks "$(FLOW_CLOCKS_$(FLOW_VARIANT))" --summary $(FLOW_DIR)/summary.txt \
	  --committed seed-$(firstword $(FLOW_SEEDS)) \
	  $(addprefix $(FLOW_DIR)/seed-,$(FLOW_SEEDS))

flow-picture: flow-pnr
	$(PYTHON) flow/picture.py $(FLOW_DIR)/seed-$(firstword $(FLOW_SEEDS))/routed.json $(FLOW_DIR)/placement.png

# WHOLE RUNS
flow-clocking:
	$(MAKE) flow-pins flow-report flow-picture FLOW_VARIANT=clocking

flow-full:
	$(MAKE) flow-pins flow-pins-bad flow-pack flow-fit flow-report flow-picture FLOW_VARIANT=full
