ETH_RTL := rtl/eth_crc32.sv rtl/rx_delay_control.sv rtl/rgmii_io.sv rtl/eth_rx.sv rtl/eth_request.sv rtl/eth_tx.sv rtl/eth_port.sv \
  rtl/network_settings.sv rtl/test_packet.sv
ETH_MODELS := sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv sim/ecp5/DELAYF.sv
ETH_BUILD := $(BUILD)/eth

.PHONY: eth-lint
eth-lint:
	verilator $(LINT_FLAGS) --top-module eth_port $(RTL_PKG) $(RTL_LIB) $(ETH_MODELS) $(ETH_RTL)

# UNIT TESTBENCH
ETH_TB := tb/eth/tb_eth_pkg.sv tb/eth/tb_eth_phy.sv tb/eth/tb_eth.sv
ETH_OBJ := $(ETH_BUILD)/obj

$(ETH_OBJ)/Vtb_eth: $(RTL_PKG) $(RTL_LIB) $(ETH_MODELS) $(ETH_RTL) $(ETH_TB) mk/eth.mk
	mkdir -p $(ETH_OBJ)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module tb_eth -Mdir $(ETH_OBJ) \
	  $(RTL_PKG) $(RTL_LIB) $(ETH_MODELS) $(ETH_RTL) $(ETH_TB) > $(ETH_BUILD)/build.log 2>&1 \
	  || { tail -30 $(ETH_BUILD)/build.log; exit 1; }

.PHONY: eth-sim eth-test
eth-sim: $(ETH_OBJ)/Vtb_eth

# Registers start at random values, so a missing reset shows. A run passes
# only on its own closing line with no failure. The planted faults (a flipped
# bit on the wire, a flipped expected byte) must each fail a check.
eth-test: $(ETH_OBJ)/Vtb_eth
	@set -o pipefail; for seed in 1 2; do \
	  timeout 600 $(ETH_OBJ)/Vtb_eth +verilator+seed+$$seed +verilator+rand+reset+2 | tee $(ETH_BUILD)/run_$$seed.log | grep -E "ERROR|%Error|passed" ; \
	  grep -qx "eth: [0-9]* passed, 0 failed" $(ETH_BUILD)/run_$$seed.log || exit 1; \
	done
	@set -o pipefail; timeout 600 $(ETH_OBJ)/Vtb_eth +resets_new +verilator+seed+3 +verilator+rand+reset+2 \
	  | tee $(ETH_BUILD)/run_resets.log | grep -E "ERROR|%Error|passed"; \
	grep -qx "eth: [0-9]* passed, 0 failed" $(ETH_BUILD)/run_resets.log
	@for fault in corrupt_wire=5 corrupt_expected; do \
	  if timeout 600 $(ETH_OBJ)/Vtb_eth +$$fault > $(ETH_BUILD)/fault.log 2>&1; then \
	    echo "planted fault $$fault not detected"; exit 1; fi; \
	  grep -q "ERROR" $(ETH_BUILD)/fault.log || { echo "planted fault $$fault: run failed without a check"; exit 1; }; \
	  echo "planted fault $$fault detected: $$(grep -m1 ERROR $(ETH_BUILD)/fault.log)"; \
	done

# SYNTHESIS AND OUT-OF-CONTEXT TIMING
ETH_TX_MHZ ?= 166.7
ETH_CORE_MHZ ?= 106.7
ETH_SEED ?= 1

ETH_SYNTH_SCRIPT = read_slang -v $(ECP5_CELLS_DIR)/cells_bb.v $(RTL_PKG) $(RTL_LIB) $(ETH_RTL) --top eth_port; synth_ecp5 -top eth_port -json $@

$(ETH_BUILD)/eth_port.json: $(RTL_PKG) $(RTL_LIB) $(ETH_RTL) mk/eth.mk
	mkdir -p $(ETH_BUILD)
	yosys -q -l $(ETH_BUILD)/synth.log -p '$(ETH_SYNTH_SCRIPT)'

.PHONY: eth-synth eth-pnr
eth-synth: $(ETH_BUILD)/eth_port.json

# Out of context there are no pads, so the DDR registers are cut out and
# their pins become ports of the block. Paths into and out of them are then
# not timed.
eth-pnr: $(ETH_BUILD)/eth_port.json
	yosys -q -p 'read_json $<; expose -evert t:IDDRX1F t:ODDRX1F t:DELAYF; write_json $(ETH_BUILD)/eth_port_ooc.json'
	printf 'ctx.addClock("tx_clk", $(ETH_TX_MHZ))\nctx.addClock("rgmii_rxc", $(ETH_TX_MHZ))\nctx.addClock("core_clk", $(ETH_CORE_MHZ))\n' \
	  > $(ETH_BUILD)/clocks.py
	rm -f $(ETH_BUILD)/pnr.log
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed $(ETH_SEED) --threads 1 \
	  --json $(ETH_BUILD)/eth_port_ooc.json --pre-pack $(ETH_BUILD)/clocks.py \
	  -l $(ETH_BUILD)/pnr.log > /dev/null 2>&1 || true
	grep -q "Program finished normally" $(ETH_BUILD)/pnr.log
	grep -E "Total LUT4s|Total DFFs|DP16KD:|Max delay" $(ETH_BUILD)/pnr.log | tail -9
	grep "Max frequency" $(ETH_BUILD)/pnr.log | tail -3 | tee $(ETH_BUILD)/fmax.txt
	awk '/Max frequency/ { name = $$6; gsub(/[^a-z_]/, "", name); mhz[name] = $$7 } \
	  END { need["tx_clk"] = 125; need["rgmii_rxc"] = 125; need["core_clk"] = 80; \
	        for (c in need) if (!(c in mhz) || mhz[c] < need[c]) { print "below the port rate: " c; bad = 1 } \
	        exit bad }' $(ETH_BUILD)/fmax.txt

# LINE COVERAGE
ETH_COV := $(ETH_BUILD)/coverage

.PHONY: eth-coverage
eth-coverage:
	mkdir -p $(ETH_COV)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O1 -Wno-fatal -Wno-lint -Wno-style --coverage-line \
	  --top-module tb_eth -Mdir $(ETH_COV) \
	  $(RTL_PKG) $(RTL_LIB) $(ETH_MODELS) $(ETH_RTL) $(ETH_TB) > $(ETH_COV)/build.log 2>&1 \
	  || { tail -30 $(ETH_COV)/build.log; exit 1; }
	cd $(ETH_COV) && timeout 600 ./Vtb_eth +verilator+seed+1 | grep -qx "eth: [0-9]* passed, 0 failed"
	verilator_coverage --write-info $(ETH_COV)/coverage.info $(ETH_COV)/coverage.dat
	verilator_coverage --annotate $(ETH_COV)/annotated --annotate-min 1 $(ETH_COV)/coverage.dat > /dev/null
	awk -F'[:,]' '/^SF:/ { file = $$2 } /^DA:/ && file ~ /^rtl\/(eth_|rgmii_)/ { total[file]++; if ($$3 > 0) hit[file]++ } \
	  END { for (f in total) { printf "%-22s %4d of %4d lines\n", f, hit[f], total[f]; h += hit[f]; t += total[f] } \
	        if (t == 0) exit 1; printf "port RTL line coverage %.1f%%\n", 100 * h / t }' $(ETH_COV)/coverage.info

# DELAY CELL CHECK
# The receive pins of port 0 with their delay controller, synthesized, placed on the pins of
# the pin plan and packed, to show that the tools take the DELAYF with fabric-driven LOADN,
# MOVE and DIRECTION.
ETH_DELAYF := $(ETH_BUILD)/delayf
ETH_DELAYF_RTL := rtl/rx_delay_control.sv rtl/rgmii_io.sv tests/cases/delayf_check/delayf_top.sv
ETH_DELAYF_PORTS := osc_clk_in|board_address\[[0-3]\]|leds\[[0-3]\]|rgmii_[rt]x(c|_ctl)\[0\]|rgmii_[rt]xd\[[0-3]\]

.PHONY: eth-delayf-check
eth-delayf-check:
	mkdir -p $(ETH_DELAYF)
	grep -E '"($(ETH_DELAYF_PORTS))"' constraints/tpc_pins.lpf \
	  | sed -E 's/"(rgmii_(rx|tx)(c|_ctl))\[0\]"/"\1"/' > $(ETH_DELAYF)/delayf_top.lpf
	yosys -q -l $(ETH_DELAYF)/synth.log -p 'read_slang --top delayf_top -v $(shell yosys-config --datdir)/ecp5/cells_bb.v $(ETH_DELAYF_RTL); synth_ecp5 -top delayf_top -json $(ETH_DELAYF)/delayf.json; tee -o $(ETH_DELAYF)/stat.txt stat'
	grep -E "^ +5 +DELAYF$$" $(ETH_DELAYF)/stat.txt
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --json $(ETH_DELAYF)/delayf.json \
	  --lpf $(ETH_DELAYF)/delayf_top.lpf --textcfg $(ETH_DELAYF)/delayf.config -l $(ETH_DELAYF)/pnr.log > /dev/null 2>&1
	grep -q "Program finished normally" $(ETH_DELAYF)/pnr.log
	ecppack $(ETH_DELAYF)/delayf.config $(ETH_DELAYF)/delayf.bit
	test -s $(ETH_DELAYF)/delayf.bit
	test $$(grep -c "DELAY.DEL_VALUE 1011010" $(ETH_DELAYF)/delayf.config) -eq 5
	grep -c "IOLOGIC component pins.*delay connected" $(ETH_DELAYF)/pnr.log | sed 's/$$/ delay cells placed at their pins/'
	@echo "PASS eth-delayf-check"
