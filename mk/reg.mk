REG_RTL := rtl/counter_bank.sv rtl/register_block.sv
REG_TB_RTL := rtl/service_manager.sv rtl/sequencer.sv
REG_TB := tb/register_block/tb_register_block.sv
REG_BUILD := $(BUILD)/reg
REG_FREQ ?= 106.7

.PHONY: reg-lint reg-build reg-test reg-test-bad reg-xcheck reg-coverage reg-synth reg-pnr

reg-lint:
	verilator $(LINT_FLAGS) --top-module register_block $(RTL_PKG) $(RTL_LIB) $(REG_RTL)

REG_SIM_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_register_block
REG_SOURCES := $(RTL_PKG) $(RTL_LIB) $(REG_TB_RTL) $(REG_RTL) $(REG_TB)

$(REG_BUILD)/obj/Vtb_register_block: $(REG_SOURCES) mk/reg.mk
	mkdir -p $(REG_BUILD)/obj
	verilator $(REG_SIM_FLAGS) -Mdir $(REG_BUILD)/obj $(REG_SOURCES) \
	  > $(REG_BUILD)/obj/build.log 2>&1 || { tail -30 $(REG_BUILD)/obj/build.log; exit 1; }

# The narrowest skew window, so a cut boundary follows its realignment soonest.
$(REG_BUILD)/obj_narrow/Vtb_register_block: $(REG_SOURCES) mk/reg.mk
	mkdir -p $(REG_BUILD)/obj_narrow
	verilator $(REG_SIM_FLAGS) -GSKEW=4 -Mdir $(REG_BUILD)/obj_narrow $(REG_SOURCES) \
	  > $(REG_BUILD)/obj_narrow/build.log 2>&1 || { tail -30 $(REG_BUILD)/obj_narrow/build.log; exit 1; }

$(REG_BUILD)/obj_pulse/Vtb_pulse_sync: $(RTL_LIB) tb/register_block/tb_pulse_sync.sv mk/reg.mk
	mkdir -p $(REG_BUILD)/obj_pulse
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_pulse_sync -Mdir $(REG_BUILD)/obj_pulse $(RTL_LIB) tb/register_block/tb_pulse_sync.sv \
	  > $(REG_BUILD)/obj_pulse/build.log 2>&1 || { tail -30 $(REG_BUILD)/obj_pulse/build.log; exit 1; }

$(REG_BUILD)/obj_event/Vtb_event_sync: $(RTL_LIB) tb/register_block/tb_event_sync.sv mk/reg.mk
	mkdir -p $(REG_BUILD)/obj_event
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_event_sync -Mdir $(REG_BUILD)/obj_event $(RTL_LIB) tb/register_block/tb_event_sync.sv \
	  > $(REG_BUILD)/obj_event/build.log 2>&1 || { tail -30 $(REG_BUILD)/obj_event/build.log; exit 1; }

$(REG_BUILD)/obj_snapshot/Vtb_status_snapshot: rtl/lib/sync_bit.sv rtl/status_snapshot.sv \
  tb/register_block/tb_status_snapshot.sv mk/reg.mk
	mkdir -p $(REG_BUILD)/obj_snapshot
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_status_snapshot -Mdir $(REG_BUILD)/obj_snapshot rtl/lib/sync_bit.sv rtl/status_snapshot.sv \
	  tb/register_block/tb_status_snapshot.sv > $(REG_BUILD)/obj_snapshot/build.log 2>&1 \
	  || { tail -30 $(REG_BUILD)/obj_snapshot/build.log; exit 1; }

# Four-state run under Icarus: no unknown control output after each reset.
$(REG_BUILD)/xcheck: $(RTL_PKG) rtl/lib/sdp_ram.sv $(REG_RTL) tb/register_block/tb_register_block_xcheck.sv \
  tb/register_block/icarus.f mk/reg.mk
	mkdir -p $(REG_BUILD)
	iverilog -g2012 -c tb/register_block/icarus.f -s tb_register_block_xcheck -o $@ \
	  $(RTL_PKG) rtl/lib/sdp_ram.sv $(REG_RTL) tb/register_block/tb_register_block_xcheck.sv \
	  > $(REG_BUILD)/xcheck_build.log 2>&1 || { grep -v sorry $(REG_BUILD)/xcheck_build.log | tail -20; exit 1; }

reg-xcheck: $(REG_BUILD)/xcheck
	cd $(REG_BUILD) && timeout 600 vvp -n xcheck > test_xcheck.log 2>&1; status=$$?; \
	  grep "^replies\|^PASS\|^FAIL" test_xcheck.log; test $$status -eq 0 && grep -q '^PASS tb_register_block_xcheck' test_xcheck.log

reg-build: $(REG_BUILD)/obj/Vtb_register_block $(REG_BUILD)/obj_narrow/Vtb_register_block \
  $(REG_BUILD)/obj_pulse/Vtb_pulse_sync $(REG_BUILD)/obj_event/Vtb_event_sync \
  $(REG_BUILD)/obj_snapshot/Vtb_status_snapshot

# The testbench prints one PASS line and exits with status 0 only when every
# check ran. A crash, a time-out or a missing binary leaves no PASS line.
reg-test: reg-build
	cd $(REG_BUILD) && timeout 600 obj/Vtb_register_block +verilator+seed+1 > test.log 2>&1; status=$$?; \
	  grep "^replies\|^PASS\|^FAIL" test.log; test $$status -eq 0 && grep -q '^PASS tb_register_block' test.log
	cd $(REG_BUILD) && timeout 600 obj_narrow/Vtb_register_block +verilator+seed+2 > test_narrow.log 2>&1; \
	  status=$$?; grep "^replies\|^PASS\|^FAIL" test_narrow.log; test $$status -eq 0 && grep -q '^PASS tb_register_block' test_narrow.log
	cd $(REG_BUILD) && timeout 600 obj_pulse/Vtb_pulse_sync > test_pulse.log 2>&1; status=$$?; \
	  grep "^pulses\|^PASS\|^FAIL" test_pulse.log; test $$status -eq 0 && grep -q '^PASS tb_pulse_sync' test_pulse.log
	cd $(REG_BUILD) && timeout 600 obj_event/Vtb_event_sync > test_event.log 2>&1; status=$$?; \
	  grep "^events\|^PASS\|^FAIL" test_event.log; test $$status -eq 0 && grep -q '^PASS tb_event_sync' test_event.log
	cd $(REG_BUILD) && timeout 600 obj_snapshot/Vtb_status_snapshot > test_snapshot.log 2>&1; status=$$?; \
	  grep "^snapshot\|^PASS\|^FAIL" test_snapshot.log; test $$status -eq 0 && grep -q '^PASS tb_status_snapshot' test_snapshot.log
	cd $(REG_BUILD) && timeout 600 obj_snapshot/Vtb_status_snapshot +bad_index > test_snapshot_bad.log 2>&1; \
	  status=$$?; grep '^ERROR' test_snapshot_bad.log | head -2; \
	  test $$status -ne 0 && grep -q '^FAIL tb_status_snapshot' test_snapshot_bad.log \
	    && ! grep -q '^PASS' test_snapshot_bad.log || { echo "a word written to the wrong index was not caught"; exit 1; }
	$(MAKE) --no-print-directory reg-xcheck
	$(MAKE) --no-print-directory reg-test-bad

# A heartbeat count off by one, a window opened in the boundary sample,
# pulses closer than the synchronizer allows, the dispatcher's events counted
# through a toggle synchronizer, and an unknown request word must each make
# the checks fail.
reg-test-bad: $(REG_BUILD)/obj/Vtb_register_block $(REG_BUILD)/obj_pulse/Vtb_pulse_sync \
  $(REG_BUILD)/obj_event/Vtb_event_sync $(REG_BUILD)/xcheck
	cd $(REG_BUILD) && for bad in bad_count bad_window; do \
	  timeout 600 obj/Vtb_register_block +$$bad > test_$$bad.log 2>&1; status=$$?; \
	  grep '^ERROR' test_$$bad.log | head -3; \
	  test $$status -ne 0 && grep -q '^FAIL tb_register_block' test_$$bad.log \
	    && ! grep -q '^PASS' test_$$bad.log || { echo "$$bad was not caught"; exit 1; }; \
	done
	cd $(REG_BUILD) && timeout 600 obj_pulse/Vtb_pulse_sync +close_pulses > test_close_pulses.log 2>&1; \
	  status=$$?; grep '^ERROR' test_close_pulses.log | head -3; \
	  test $$status -ne 0 && grep -q '^FAIL tb_pulse_sync' test_close_pulses.log \
	    && ! grep -q '^PASS' test_close_pulses.log || { echo "close pulses were not caught"; exit 1; }
	cd $(REG_BUILD) && timeout 600 obj_event/Vtb_event_sync +old_crossing > test_old_crossing.log 2>&1; \
	  status=$$?; grep '^ERROR' test_old_crossing.log | head -3; \
	  test $$status -ne 0 && grep -q '^FAIL tb_event_sync' test_old_crossing.log \
	    && ! grep -q '^PASS' test_old_crossing.log || { echo "events lost by the toggle crossing were not caught"; exit 1; }
	cd $(REG_BUILD) && timeout 600 vvp -n xcheck +x_input > test_x_input.log 2>&1; status=$$?; \
	  grep '^ERROR' test_x_input.log | head -3; \
	  test $$status -ne 0 && grep -q '^FAIL tb_register_block_xcheck' test_x_input.log \
	    && ! grep -q '^PASS' test_x_input.log || { echo "the unknown word was not caught"; exit 1; }

# Line coverage of the block's own files, 90% or more of each.
reg-coverage: $(REG_SOURCES) mk/reg.mk
	mkdir -p $(REG_BUILD)/obj_cov
	verilator $(REG_SIM_FLAGS) --coverage-line -Mdir $(REG_BUILD)/obj_cov $(REG_SOURCES) \
	  > $(REG_BUILD)/obj_cov/build.log 2>&1 || { tail -30 $(REG_BUILD)/obj_cov/build.log; exit 1; }
	cd $(REG_BUILD) && rm -f coverage.dat && timeout 600 obj_cov/Vtb_register_block \
	  +verilator+coverage+file+coverage.dat > test_cov.log 2>&1 && grep -q '^PASS' test_cov.log
	verilator_coverage --write-info $(REG_BUILD)/coverage.info $(REG_BUILD)/coverage.dat
	awk -F'[:,]' '/^SF:/ { file = $$2 } /^DA:/ { lines[file]++; if ($$3 > 0) hit[file]++ } \
	  END { status = 1; \
	    for (file in lines) if (file ~ /rtl\/(register_block|counter_bank)\.sv/) { \
	      printf "%s %d of %d lines\n", file, hit[file], lines[file]; \
	      if (hit[file] < 0.9 * lines[file]) exit 1; status--; } \
	    exit status != -1 }' $(REG_BUILD)/coverage.info

reg-synth: $(REG_BUILD)/register_block.json

$(REG_BUILD)/register_block.json: $(RTL_PKG) $(RTL_LIB) $(REG_RTL) mk/reg.mk
	mkdir -p $(REG_BUILD)
	yosys -q -l $(REG_BUILD)/synth.log \
	  -p 'read_slang $(RTL_PKG) $(RTL_LIB) $(REG_RTL) --top register_block' \
	  -p 'hierarchy -check -top register_block' \
	  -p 'synth_ecp5 -top register_block -json $@' \
	  -p 'tee -o $(REG_BUILD)/synth.stat stat'

# Out of context, the core clock is held to REG_FREQ, a third above 80 MHz.
reg-pnr: $(REG_BUILD)/register_block.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1 --threads 1 \
	  --freq $(REG_FREQ) --json $< --report $(REG_BUILD)/pnr.json \
	  --log $(REG_BUILD)/pnr.log > /dev/null 2>&1 || { tail -20 $(REG_BUILD)/pnr.log; exit 1; }
	grep 'Max frequency for clock' $(REG_BUILD)/pnr.log | tail -3
	grep -q "Max frequency for clock *'clk'.*PASS" $(REG_BUILD)/pnr.log

# TEST-DATA INJECTORS
# The register block and both injectors synthesized together, and the same
# for the register block alone, so the difference is the injectors' cost.
INJECT_RTL := rtl/test_injector.sv rtl/test_packet.sv rtl/board_status.sv rtl/status_snapshot.sv
INJECT_OOC := tb/register_block/inject_ooc_top.sv
INJECT_TX_FREQ ?= 166.7
INJECT_WORD_FREQ ?= 133.3

.PHONY: inject-lint inject-synth inject-pnr inject-top-test

inject-lint:
	verilator $(LINT_FLAGS) --top-module inject_ooc_top $(RTL_PKG) $(RTL_LIB) $(REG_RTL) $(INJECT_RTL) $(INJECT_OOC)

$(REG_BUILD)/inject.json: $(RTL_PKG) $(RTL_LIB) $(REG_RTL) $(INJECT_RTL) $(INJECT_OOC) mk/reg.mk
	mkdir -p $(REG_BUILD)
	yosys -q -l $(REG_BUILD)/inject_synth.log \
	  -p 'read_slang $(RTL_PKG) $(RTL_LIB) $(REG_RTL) $(INJECT_RTL) $(INJECT_OOC) --top inject_ooc_top' \
	  -p 'hierarchy -check -top inject_ooc_top' \
	  -p 'synth_ecp5 -nowidelut -top inject_ooc_top -json $@' \
	  -p 'tee -o $(REG_BUILD)/inject.stat stat'

$(REG_BUILD)/register_alone.stat: $(RTL_PKG) $(RTL_LIB) $(REG_RTL) mk/reg.mk
	mkdir -p $(REG_BUILD)
	yosys -q -l $(REG_BUILD)/register_alone_synth.log \
	  -p 'read_slang $(RTL_PKG) $(RTL_LIB) $(REG_RTL) --top register_block' \
	  -p 'synth_ecp5 -nowidelut -top register_block' \
	  -p 'tee -o $@ stat'

inject-synth: $(REG_BUILD)/inject.json $(REG_BUILD)/register_alone.stat
	@for stat in $(REG_BUILD)/inject.stat $(REG_BUILD)/register_alone.stat; do \
	  printf '%s:' $$stat; \
	  for cell in LUT4 CCU2C DPR16X4 TRELLIS_FF DP16KD; do \
	    printf ' %s %s' $$cell $$(awk -v cell=$$cell '$$2 == cell { n = $$1 } END { print n + 0 }' $$stat); \
	  done; echo; \
	done

# Out of context, the core clock at REG_FREQ, the TX clock at INJECT_TX_FREQ and the word
# clocks of the status snapshots at INJECT_WORD_FREQ, each a third above its own rate.
inject-pnr: $(REG_BUILD)/inject.json
	printf 'ctx.addClock("clk", $(REG_FREQ))\nctx.addClock("tx_clk", $(INJECT_TX_FREQ))\n' > $(REG_BUILD)/inject_clocks.py
	printf 'ctx.addClock("word_clk_left", $(INJECT_WORD_FREQ))\nctx.addClock("word_clk_right", $(INJECT_WORD_FREQ))\n' \
	  >> $(REG_BUILD)/inject_clocks.py
	rm -f $(REG_BUILD)/inject_pnr.log
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1 --threads 1 \
	  --json $< --pre-pack $(REG_BUILD)/inject_clocks.py --log $(REG_BUILD)/inject_pnr.log > /dev/null 2>&1 || true
	grep -q "Program finished normally" $(REG_BUILD)/inject_pnr.log
	grep "Max frequency for clock" $(REG_BUILD)/inject_pnr.log | tail -4
	test $$(grep "Max frequency for clock" $(REG_BUILD)/inject_pnr.log | tail -4 | grep -c PASS) -eq 4

# The top-level case of the injectors, then the same case with one wrong
# expected data packet and with one wrong stored packet, each of which must fail.
INJECT_CASE := tests/cases/test_injection.yaml

inject-top-test: $(BUILD)/top/obj/Vtb_top
	$(PYTHON) tb/top/run_cases.py --binary $(BUILD)/top/obj/Vtb_top --build $(BUILD)/top/inject $(INJECT_CASE)
	$(PYTHON) tb/top/run_cases.py --binary $(BUILD)/top/obj/Vtb_top --build $(BUILD)/top/inject_bad --bad-expected $(INJECT_CASE)
	$(PYTHON) tb/top/run_cases.py --binary $(BUILD)/top/obj/Vtb_top --build $(BUILD)/top/inject_bad_stored --bad-stored $(INJECT_CASE)
