# Front-end link receiver and skew buffer.
LINK_RTL := rtl/lane_rx.sv rtl/link_rx.sv rtl/skew_buffer.sv
LINK_MODELS := sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv
LINK_BUILD := $(BUILD)/link
LINK_TB := $(LINK_BUILD)/obj/link_tb
LINK_SEEDS ?= 1 2
LINK_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: link-lint link-test link-test-bad link-synth link-pnr link-stat

link-lint:
	verilator $(LINT_FLAGS) --top-module link_rx $(RTL_PKG) $(RTL_LIB) $(LINK_MODELS) $(LINK_RTL)
	verilator $(LINT_FLAGS) --top-module skew_buffer $(RTL_PKG) $(RTL_LIB) rtl/skew_buffer.sv

# TESTBENCH
$(LINK_TB): $(RTL_PKG) $(RTL_LIB) $(LINK_MODELS) $(LINK_RTL) tb/link/link_tb.sv mk/link.mk
	mkdir -p $(LINK_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module link_tb \
	  -Mdir $(LINK_BUILD)/obj -o link_tb $(RTL_PKG) $(RTL_LIB) $(LINK_MODELS) $(LINK_RTL) tb/link/link_tb.sv \
	  > $(LINK_BUILD)/build.log 2>&1 || { tail -30 $(LINK_BUILD)/build.log; exit 1; }

# A run passes only with the pass line and a zero exit code.
link-test: link-lint $(LINK_TB) link-test-bad
	@for seed in $(LINK_SEEDS); do \
	  log=$(LINK_BUILD)/test_seed$$seed.log; \
	  timeout 600 $(LINK_TB) +verilator+seed+$$seed > $$log 2>&1; rc=$$?; \
	  grep -E "trained in|retrained|groups checked" $$log; \
	  if [ $$rc -ne 0 ] || ! grep -qx "LINK TEST PASS" $$log; then \
	    grep -E "ERROR|FAIL" $$log | head -20; echo "link-test: seed $$seed failed"; exit 1; \
	  fi; \
	  echo "link-test: seed $$seed passed"; \
	done

# One frame carries a wrong pad under a correct CRC, and the run must fail on it.
link-test-bad: $(LINK_TB)
	@log=$(LINK_BUILD)/test_bad.log; \
	timeout 600 $(LINK_TB) +verilator+seed+1 +silent_fault > $$log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] || ! grep -q "ERROR: link 1 sample [0-9]* pad 11 is" $$log; then \
	  tail -5 $$log; echo "link-test-bad: the corrupted frame was not caught"; exit 1; \
	fi; \
	grep -m1 "ERROR" $$log; echo "link-test-bad: failed as expected"

# SYNTHESIS AND PLACE AND ROUTE
# The fit wrapper places the four lanes on LVDS pins, because DELAYF and
# IDDRX2F cannot be packed out of context.
$(LINK_BUILD)/link_fit.json: $(RTL_PKG) $(RTL_LIB) $(LINK_RTL) tb/link/link_ooc_top.sv tb/link/link_fit_top.sv
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth.log -p "\
	  read_slang --top link_fit_top -v $(LINK_CELLS) $(RTL_PKG) $(RTL_LIB) $(LINK_RTL) tb/link/link_ooc_top.sv tb/link/link_fit_top.sv; \
	  hierarchy -check -top link_fit_top; \
	  synth_ecp5 -top link_fit_top -nowidelut -json $@.tmp; \
	  tee -q -o $(LINK_BUILD)/synth_stat.txt stat"
	mv $@.tmp $@

link-synth: $(LINK_BUILD)/link_fit.json
	@grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|DPR16X4|DELAYF|IDDRX2F" $(LINK_BUILD)/synth_stat.txt

# Each module alone, as it is counted in the full build. A LUT equivalent
# is a LUT4, half a CCU2C or a quarter of a TRELLIS_DPR16X4.
link-stat: $(RTL_PKG) $(RTL_LIB) $(LINK_RTL)
	@mkdir -p $(LINK_BUILD)
	@for top in link_rx skew_buffer; do \
	  yosys -q -l $(LINK_BUILD)/stat_$$top.log -p "read_slang --top $$top -v $(LINK_CELLS) $(RTL_PKG) $(RTL_LIB) $(LINK_RTL); \
	    hierarchy -check -top $$top; synth_ecp5 -top $$top -nowidelut; tee -q -o $(LINK_BUILD)/stat_$$top.txt stat" \
	    || { echo "link-stat: synthesis of $$top failed"; exit 1; }; \
	  awk -v top=$$top '$$2 == "LUT4" { lut = $$1 } $$2 == "CCU2C" { ccu = $$1 } $$2 == "TRELLIS_DPR16X4" { dpr = $$1 } \
	    $$2 == "DP16KD" { ebr = $$1 } $$2 == "TRELLIS_FF" { ff = $$1 } \
	    END { if (lut == "") exit 1; printf "%s: LUT4 %d, CCU2C %d, DPR16X4 %d, DP16KD %d, FF %d, LUT equivalents %d\n", \
	      top, lut, ccu, dpr, ebr, ff, lut + 2 * ccu + 4 * dpr }' $(LINK_BUILD)/stat_$$top.txt \
	    || { echo "link-stat: no cell counts for $$top"; exit 1; }; \
	done

# Seeds run side by side under make -j2.
LINK_PNR_SEEDS ?= 1 2

link-pnr: $(foreach seed,$(LINK_PNR_SEEDS),$(LINK_BUILD)/pnr/seed$(seed).log)
	@for log in $^; do echo "$$log:"; grep -E "Max frequency|Max delay" $$log | tail -8; done

$(LINK_BUILD)/pnr/seed%.log: $(LINK_BUILD)/link_fit.json tb/link/link_fit.lpf
	mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --seed $* \
	  --json $< --lpf tb/link/link_fit.lpf --report $(@D)/seed$*.json \
	  --log $@.tmp > /dev/null 2>&1 \
	  || { grep -E "ERROR|Max frequency" $@.tmp | tail -6; exit 1; }
	grep -q "Max frequency for clock" $@.tmp
	mv $@.tmp $@

# FOUR-STATE CHECK
# Icarus cannot parse the named-member pattern of SETTINGS_DEFAULT, which this
# unit does not use, so the package is read without it.
LINK_XCHECK := $(LINK_BUILD)/xcheck.vvp

$(LINK_XCHECK): $(RTL_PKG) $(RTL_LIB) $(LINK_MODELS) $(LINK_RTL) tb/link/link_xcheck_tb.sv tb/link/icarus.f
	mkdir -p $(LINK_BUILD)
	sed '/localparam settings_t SETTINGS_DEFAULT/,/};/d' $(RTL_PKG) > $(LINK_BUILD)/tpc_pkg_icarus.sv
	iverilog -g2012 -c tb/link/icarus.f -s link_xcheck_tb -o $@ $(LINK_BUILD)/tpc_pkg_icarus.sv \
	  $(RTL_LIB) $(LINK_MODELS) $(LINK_RTL) tb/link/link_xcheck_tb.sv

.PHONY: link-xcheck
link-xcheck: $(LINK_XCHECK)
	@timeout 300 vvp -n $< > $(LINK_BUILD)/xcheck.log 2>&1; \
	if ! grep -q "^LINK XCHECK PASS" $(LINK_BUILD)/xcheck.log; then \
	  tail -5 $(LINK_BUILD)/xcheck.log; echo "link-xcheck: failed"; exit 1; \
	fi
	@timeout 300 vvp -n $< +unknown_sample > $(LINK_BUILD)/xcheck_bad.log 2>&1; \
	if grep -q "^LINK XCHECK PASS" $(LINK_BUILD)/xcheck_bad.log || ! grep -q "unknown core clock output" $(LINK_BUILD)/xcheck_bad.log; then \
	  echo "link-xcheck: an unknown sample number was not caught"; exit 1; \
	fi
	@grep "LINK XCHECK" $(LINK_BUILD)/xcheck.log; echo "link-xcheck: an unknown sample number fails as expected"
