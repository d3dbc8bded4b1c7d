TIMING_RTL := rtl/reset_control.sv rtl/clock_monitor.sv rtl/timing_receiver.sv \
  rtl/heartbeat_generator.sv rtl/service_manager.sv rtl/sequencer.sv rtl/asic_command.sv \
  rtl/timing_core.sv
TIMING_MODELS := sim/ecp5/IDDRX1F.sv
TIMING_TB := tb/timing/tb_timing_core.sv
TIMING_BUILD := $(BUILD)/timing
TIMING_OBJ := $(TIMING_BUILD)/obj
TIMING_FREQ ?= 106.7

.PHONY: timing-lint timing-build timing-test timing-test-bad timing-rx-test timing-synth timing-pnr

timing-lint:
	verilator $(LINT_FLAGS) --top-module timing_core $(RTL_PKG) $(RTL_LIB) $(TIMING_MODELS) $(TIMING_RTL)

TIMING_SIM_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_timing_core

$(TIMING_OBJ)/Vtb_timing_core: $(RTL_PKG) $(RTL_LIB) $(TIMING_MODELS) $(TIMING_RTL) $(TIMING_TB) mk/timing.mk
	mkdir -p $(TIMING_OBJ)
	verilator $(TIMING_SIM_FLAGS) -Mdir $(TIMING_OBJ) $(RTL_PKG) $(RTL_LIB) $(TIMING_MODELS) $(TIMING_RTL) $(TIMING_TB) \
	  > $(TIMING_OBJ)/build.log 2>&1 || { tail -30 $(TIMING_OBJ)/build.log; exit 1; }

# The widest skew window with the default heartbeat period.
$(TIMING_BUILD)/obj_wide/Vtb_timing_core: $(RTL_PKG) $(RTL_LIB) $(TIMING_MODELS) $(TIMING_RTL) $(TIMING_TB) mk/timing.mk
	mkdir -p $(TIMING_BUILD)/obj_wide
	verilator $(TIMING_SIM_FLAGS) -GSKEW=32 -GPERIOD=512 -Mdir $(TIMING_BUILD)/obj_wide \
	  $(RTL_PKG) $(RTL_LIB) $(TIMING_MODELS) $(TIMING_RTL) $(TIMING_TB) \
	  > $(TIMING_BUILD)/obj_wide/build.log 2>&1 || { tail -30 $(TIMING_BUILD)/obj_wide/build.log; exit 1; }

$(TIMING_BUILD)/obj_reset/Vtb_reset_control: $(RTL_LIB) rtl/reset_control.sv tb/timing/tb_reset_control.sv mk/timing.mk
	mkdir -p $(TIMING_BUILD)/obj_reset
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_reset_control -Mdir $(TIMING_BUILD)/obj_reset $(RTL_LIB) rtl/reset_control.sv \
	  tb/timing/tb_reset_control.sv > $(TIMING_BUILD)/obj_reset/build.log 2>&1 \
	  || { tail -30 $(TIMING_BUILD)/obj_reset/build.log; exit 1; }

# The sequencer alone at five skew windows, for the stale flags around moved boundaries.
$(TIMING_BUILD)/obj_tail/Vtb_sequencer_tail: $(RTL_PKG) $(RTL_LIB) rtl/service_manager.sv rtl/sequencer.sv \
  tb/timing/tb_sequencer_tail.sv mk/timing.mk
	mkdir -p $(TIMING_BUILD)/obj_tail
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_sequencer_tail -Mdir $(TIMING_BUILD)/obj_tail $(RTL_PKG) $(RTL_LIB) \
	  rtl/service_manager.sv rtl/sequencer.sv tb/timing/tb_sequencer_tail.sv \
	  > $(TIMING_BUILD)/obj_tail/build.log 2>&1 || { tail -30 $(TIMING_BUILD)/obj_tail/build.log; exit 1; }

# The same with the tail flags never set, for timing-test-bad.
TIMING_TAIL_BAD := $(TIMING_BUILD)/tail_bad

$(TIMING_TAIL_BAD)/Vtb_sequencer_tail: $(RTL_PKG) $(RTL_LIB) rtl/service_manager.sv rtl/sequencer.sv \
  tb/timing/tb_sequencer_tail.sv mk/timing.mk
	mkdir -p $(TIMING_TAIL_BAD)
	sed 's/if (tail_hit) .*$$//' rtl/sequencer.sv > $(TIMING_TAIL_BAD)/sequencer.sv
	! cmp -s rtl/sequencer.sv $(TIMING_TAIL_BAD)/sequencer.sv
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_sequencer_tail -Mdir $(TIMING_TAIL_BAD) $(RTL_PKG) $(RTL_LIB) \
	  rtl/service_manager.sv $(TIMING_TAIL_BAD)/sequencer.sv tb/timing/tb_sequencer_tail.sv \
	  > $(TIMING_TAIL_BAD)/build.log 2>&1 || { tail -30 $(TIMING_TAIL_BAD)/build.log; exit 1; }

timing-build: $(TIMING_OBJ)/Vtb_timing_core $(TIMING_BUILD)/obj_wide/Vtb_timing_core \
  $(TIMING_BUILD)/obj_reset/Vtb_reset_control $(TIMING_BUILD)/obj_tail/Vtb_sequencer_tail

# The testbench prints one PASS line and exits with status 0 only when every
# check ran. A crash, a time-out or a missing binary leaves no PASS line. The
# second run moves the data edges into the second half of the reference period,
# and the third puts them 0.5 ns before and after a rising core edge in turn.
timing-test: timing-build
	cd $(TIMING_BUILD) && timeout 600 obj/Vtb_timing_core > test.log 2>&1; status=$$?; \
	  tail -8 test.log; test $$status -eq 0 && grep -q '^PASS tb_timing_core' test.log
	cd $(TIMING_BUILD) && timeout 600 obj_wide/Vtb_timing_core +data_delay_ns=14 > test_wide.log 2>&1; \
	  status=$$?; tail -8 test_wide.log; test $$status -eq 0 && grep -q '^PASS tb_timing_core' test_wide.log
	cd $(TIMING_BUILD) && timeout 600 obj/Vtb_timing_core +hold_phase > test_hold.log 2>&1; status=$$?; \
	  tail -8 test_hold.log; test $$status -eq 0 && grep -q '^PASS tb_timing_core' test_hold.log
	cd $(TIMING_BUILD) && timeout 600 obj_reset/Vtb_reset_control > test_reset.log 2>&1; status=$$?; \
	  tail -3 test_reset.log; test $$status -eq 0 && grep -q '^PASS tb_reset_control' test_reset.log
	cd $(TIMING_BUILD) && timeout 600 obj_tail/Vtb_sequencer_tail > test_tail.log 2>&1; status=$$?; \
	  tail -8 test_tail.log; test $$status -eq 0 && grep -q '^PASS tb_sequencer_tail' test_tail.log
	$(MAKE) --no-print-directory timing-test-bad timing-rx-test

# A corrupted message count must make the frame checks fail, a main or TX
# lock wired from a PLL that is still locking must make the reset checks fail,
# and a sequencer without tail flags must fail the stale checks.
timing-test-bad: $(TIMING_OBJ)/Vtb_timing_core $(TIMING_BUILD)/obj_reset/Vtb_reset_control \
  $(TIMING_TAIL_BAD)/Vtb_sequencer_tail
	cd $(TIMING_BUILD) && timeout 600 obj/Vtb_timing_core +bad_count > test_bad.log 2>&1; status=$$?; \
	  grep '^ERROR' test_bad.log | head -5; \
	  test $$status -ne 0 && grep -q '^FAIL tb_timing_core' test_bad.log && ! grep -q '^PASS' test_bad.log
	cd $(TIMING_BUILD) && timeout 600 obj_reset/Vtb_reset_control +bad_lock > test_bad_lock.log 2>&1; \
	  status=$$?; grep '^ERROR' test_bad_lock.log | head -3; \
	  test $$status -ne 0 && grep -q '^FAIL tb_reset_control' test_bad_lock.log && ! grep -q '^PASS' test_bad_lock.log
	cd $(TIMING_BUILD) && timeout 600 obj_reset/Vtb_reset_control +bad_tx_lock > test_bad_tx_lock.log 2>&1; \
	  status=$$?; grep '^ERROR' test_bad_tx_lock.log | head -3; \
	  test $$status -ne 0 && grep -q '^FAIL tb_reset_control' test_bad_tx_lock.log && ! grep -q '^PASS' test_bad_tx_lock.log
	cd $(TIMING_BUILD) && timeout 600 tail_bad/Vtb_sequencer_tail > test_tail_bad.log 2>&1; status=$$?; \
	  grep '^ERROR' test_tail_bad.log | head -3; \
	  test $$status -ne 0 && grep -q '^FAIL tb_sequencer_tail' test_tail_bad.log && ! grep -q '^PASS' test_tail_bad.log

# DATA LINE SAMPLING
# The receiver alone against a line that drifts over several bit periods with
# jittered edges. Forcing the rising-edge sample must make it fail.
TIMING_RX_OBJ := $(TIMING_BUILD)/obj_rx

$(TIMING_RX_OBJ)/Vtb_timing_receiver: $(RTL_PKG) $(TIMING_MODELS) rtl/timing_receiver.sv \
  tb/timing/tb_timing_receiver.sv mk/timing.mk
	mkdir -p $(TIMING_RX_OBJ)
	verilator $(subst tb_timing_core,tb_timing_receiver,$(TIMING_SIM_FLAGS)) -Mdir $(TIMING_RX_OBJ) \
	  $(RTL_PKG) $(TIMING_MODELS) rtl/timing_receiver.sv tb/timing/tb_timing_receiver.sv \
	  > $(TIMING_RX_OBJ)/build.log 2>&1 || { tail -30 $(TIMING_RX_OBJ)/build.log; exit 1; }

timing-rx-test: $(TIMING_RX_OBJ)/Vtb_timing_receiver
	cd $(TIMING_BUILD) && timeout 300 obj_rx/Vtb_timing_receiver > test_rx.log 2>&1; status=$$?; \
	  tail -3 test_rx.log; test $$status -eq 0 && grep -q '^PASS tb_timing_receiver' test_rx.log
	cd $(TIMING_BUILD) && timeout 300 obj_rx/Vtb_timing_receiver +wrong_choice > test_rx_bad.log 2>&1; \
	  status=$$?; grep '^ERROR' test_rx_bad.log | head -3; \
	  test $$status -ne 0 && grep -q '^FAIL tb_timing_receiver' test_rx_bad.log && ! grep -q '^PASS' test_rx_bad.log

timing-synth: $(TIMING_BUILD)/timing_core.json

$(TIMING_BUILD)/timing_core.json: $(RTL_PKG) $(RTL_LIB) $(TIMING_RTL) mk/timing.mk
	mkdir -p $(TIMING_BUILD)
	yosys -q -l $(TIMING_BUILD)/synth.log \
	  -p 'read_slang -v $(ECP5_CELLS_DIR)/cells_bb.v $(RTL_PKG) $(RTL_LIB) $(TIMING_RTL) --top timing_core' \
	  -p 'hierarchy -check -top timing_core' \
	  -p 'synth_ecp5 -top timing_core -json $@' \
	  -p 'tee -o $(TIMING_BUILD)/synth.stat stat'

# Out of context, every clock is held to TIMING_FREQ, a third above 80 MHz.
# The timing data IDDRX1F is cut out, because out of context there is no pad for it.
timing-pnr: $(TIMING_BUILD)/timing_core.json
	yosys -q -p 'read_json $<; expose -evert t:IDDRX1F; write_json $(TIMING_BUILD)/timing_core_ooc.json'
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1 --threads 1 \
	  --freq $(TIMING_FREQ) --json $(TIMING_BUILD)/timing_core_ooc.json --report $(TIMING_BUILD)/pnr.json \
	  --log $(TIMING_BUILD)/pnr.log > /dev/null 2>&1 || { tail -20 $(TIMING_BUILD)/pnr.log; exit 1; }
	grep 'Max frequency for clock' $(TIMING_BUILD)/pnr.log | tail -9
	$(PYTHON) -c 'import json, sys; fmax = json.load(open(sys.argv[1]))["fmax"]; \
	  late = [name for name, f in fmax.items() if f["achieved"] < f["constraint"]]; \
	  sys.exit("timing-pnr: no clock in the report" if not fmax else ("timing-pnr: below its clock: " + " ".join(late) if late else 0))' \
	  $(TIMING_BUILD)/pnr.json
