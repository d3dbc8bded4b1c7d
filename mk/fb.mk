FB_RTL := rtl/fb_pkg.sv rtl/fb_sync_fifo.sv rtl/fb_record_fifo.sv rtl/fb_store.sv rtl/fb_prefetch.sv rtl/fb_loss.sv rtl/fb_write.sv rtl/token_bucket.sv rtl/derandomizer.sv \
          rtl/packet_dispatch.sv rtl/frame_builder.sv
FB_TB := tb/frame_builder/tb_fb_pkg.sv tb/frame_builder/tb_zs_source.sv tb/frame_builder/tb_port.sv \
         tb/frame_builder/tb_frame_builder.sv
FB_BUILD := $(BUILD)/fb
FB_SEED ?= 1
FB_PNR_SEED ?= 1
FB_READ = read_slang -v flow/dp16kd_blackbox.sv $(RTL_PKG) $(RTL_LIB) $(FB_RTL) --top frame_builder

.PHONY: fb-lint fb-test fb-test-good fb-test-bad fb-synth fb-size fb-timing fb-timing-seeds

fb-lint:
	verilator $(LINT_FLAGS) --top-module frame_builder $(RTL_PKG) $(RTL_LIB) $(FB_RTL)
	mkdir -p $(FB_BUILD)
	yosys -q -l $(FB_BUILD)/read_slang.log -p '$(FB_READ); hierarchy -check -top frame_builder'

$(FB_BUILD)/obj/Vtb_frame_builder: $(RTL_PKG) $(RTL_LIB) $(FB_RTL) $(FB_TB) mk/fb.mk
	mkdir -p $(FB_BUILD)/obj
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_frame_builder -Mdir $(FB_BUILD)/obj $(RTL_PKG) $(RTL_LIB) $(FB_RTL) $(FB_TB) \
	  > $(FB_BUILD)/build.log 2>&1 || { tail -30 $(FB_BUILD)/build.log; exit 1; }

fb-test: fb-lint fb-test-good fb-test-bad
	@echo "fb-test: $(words $(FB_RUNS) bad) passed, 0 failed"

# The plain scenario, a TX reset and a core reset in mid-traffic, then directed cases: a port
# that falls during release checks, a frame cut by a core reset after its first packet, short
# frames that put the builder more than 16 frames behind, 40 short frames closing while the TX
# side is held in reset, every port falling once a frame is handed out, so that its resends
# would leave after the deadline, a TX reset of 300 us at the shortest heartbeat period, and
# every port down for 2 ms at that period, once more with the deadline of every short frame
# checked, every port down for 9.2 ms, longer than the 2^15 passes that a done count can lag,
# a span marker over quiet frames, of which only those named by loss strobes may be flagged,
# every release check timed against its bound under token-limited load, and port 2 lost after
# three frames have passed their checks behind a backlog. Two more take the 2 ms outage further:
# a TX reset while the crowded store drains after it, and four count restarts among the dropped
# frames. Then the count restarts twenty times in the outage, more often than the owed run table can
# follow, and the frames it refuses must each send nothing and be counted, once without and once
# with a TX reset whose take-over finds the table full and counts once. The last run squeezes two
# data frames and an empty frame behind the header-only packets that follow the outage. Every
# run also checks the frames sent and overflowed against the wire, is reported, and the target
# fails after the last.
FB_RUNS := plain tx-reset core-reset release-loss cut-cancel short-frames tx-hold late-resend tx-hold-long ports-down \
           ports-down-deadline ports-down-long span-marker release-timing release-early-loss tx-reset-crowded \
           owed-restarts owed-full owed-takeover tight-after-outage
fb-test-good: $(FB_BUILD)/obj/Vtb_frame_builder
	failed=; for run in $(FB_RUNS); do \
	  case $$run in plain) option= ;; *) option=--$$run ;; esac; \
	  $(PYTHON) tb/frame_builder/make_stimulus.py --out $(FB_BUILD)/$$run --seed $(FB_SEED) $$option || exit 1; \
	  timeout 600 $(FB_BUILD)/obj/Vtb_frame_builder +dir=$(FB_BUILD)/$$run > $(FB_BUILD)/$$run.log 2>&1 || true; \
	  grep -E '^(frames|count|counters|suppressor 2)' $(FB_BUILD)/$$run.log; \
	  grep -q '^fb-test: 1 passed, 0 failed' $(FB_BUILD)/$$run.log \
	    || { echo "fb-test run $$run failed:"; grep -m 10 ERROR $(FB_BUILD)/$$run.log; tail -5 $(FB_BUILD)/$$run.log; \
	         failed="$$failed $$run"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "fb-test-good failed:$$failed"; exit 1; fi

# The same run with one expected byte changed must fail on exactly that comparison.
fb-test-bad: $(FB_BUILD)/obj/Vtb_frame_builder
	$(PYTHON) tb/frame_builder/make_stimulus.py --out $(FB_BUILD)/bad --seed $(FB_SEED) --corrupt
	! timeout 600 $(FB_BUILD)/obj/Vtb_frame_builder +dir=$(FB_BUILD)/bad > $(FB_BUILD)/bad.log 2>&1
	grep -q 'count 00000065 index 1 differs from byte 40' $(FB_BUILD)/bad.log
	grep -q '^fb-test: 0 passed, 1 failed' $(FB_BUILD)/bad.log
	@echo "fb-test-bad: the wrong expected packet was caught"

$(FB_BUILD)/frame_builder.json: $(RTL_PKG) $(RTL_LIB) $(FB_RTL)
	mkdir -p $(FB_BUILD)
	yosys -q -l $(FB_BUILD)/synth.log -p '$(FB_READ); synth_ecp5 -top frame_builder -json $@; tee -q -o $(FB_BUILD)/synth_stat.txt stat'

fb-synth: $(FB_BUILD)/frame_builder.json

# The size in the full image, which the flow synthesizes without wide multiplexers.
fb-size: $(RTL_PKG) $(RTL_LIB) $(FB_RTL)
	mkdir -p $(FB_BUILD)
	yosys -q -l $(FB_BUILD)/size.log -p '$(FB_READ); synth_ecp5 -top frame_builder -nowidelut; tee -q -o $(FB_BUILD)/size_stat.txt stat'
	grep -E ' (LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$$' $(FB_BUILD)/size_stat.txt

# Both clocks at their rates. The aim is a third more, 106.7 MHz and 166.7 MHz, read from the report.
fb-timing: $(FB_BUILD)/frame_builder.json
	status=0; nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed $(FB_PNR_SEED) \
	  --json $< --pre-pack tb/frame_builder/ooc_clocks.py --report $(FB_BUILD)/timing_seed$(FB_PNR_SEED).json \
	  --log $(FB_BUILD)/nextpnr_seed$(FB_PNR_SEED).log > /dev/null 2>&1 || status=$$?; \
	grep -E 'Max frequency for clock|DP16KD:|TRELLIS_COMB:|TRELLIS_FF:' $(FB_BUILD)/nextpnr_seed$(FB_PNR_SEED).log | tail -5; \
	exit $$status

# Seeds 1 to 3 one after the other, all reported even when one fails.
fb-timing-seeds: $(FB_BUILD)/frame_builder.json
	status=0; for seed in 1 2 3; do \
	  echo "seed $$seed"; $(MAKE) --no-print-directory fb-timing FB_PNR_SEED=$$seed || status=1; \
	done; exit $$status

# NETLIST
# The frame builder synthesized as flow/synth.tcl does, on the cell models of the netlist smoke
# test. Each run must pass and hand the ports the same words in the same cycles as the RTL. The
# directed runs that probe the dispatcher's state are left out, because the netlist no longer has
# it. Outside CI, about 11 minutes.
FB_NET_DIR := $(FB_BUILD)/netlist
FB_NET_RUNS := plain tx-reset core-reset tx-hold-long ports-down
FB_NET_SYNTH = read_slang -v $(ECP5_CELLS_DIR)/cells_bb.v -v flow/dp16kd_blackbox.sv $(RTL_PKG) $(RTL_LIB) $(FB_RTL) --top frame_builder; \
  hierarchy -check -top frame_builder; synth_ecp5 -top frame_builder -nowidelut

$(FB_NET_DIR)/frame_builder_netlist.v: $(RTL_PKG) $(RTL_LIB) $(FB_RTL) mk/fb.mk
	mkdir -p $(FB_NET_DIR)
	yosys -q -l $(FB_NET_DIR)/synth.log -p '$(FB_NET_SYNTH); write_verilog -noattr $@'

$(FB_NET_DIR)/obj/Vtb_frame_builder: $(FB_NET_DIR)/frame_builder_netlist.v $(FB_TB) tb/top/netlist_cells.sv mk/fb.mk
	mkdir -p $(FB_NET_DIR)/obj
	verilator --binary --timing -j 2 --timescale 1ns/1ps -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DTB_NETLIST \
	  +incdir+$(ECP5_CELLS_DIR) --top-module tb_frame_builder -Mdir $(FB_NET_DIR)/obj \
	  $(RTL_PKG) rtl/fb_pkg.sv $(ECP5_CELLS) tb/top/netlist_cells.sv $< $(FB_TB) \
	  > $(FB_NET_DIR)/build.log 2>&1 || { tail -30 $(FB_NET_DIR)/build.log; exit 1; }

.PHONY: fb-netlist
fb-netlist: $(FB_BUILD)/obj/Vtb_frame_builder $(FB_NET_DIR)/obj/Vtb_frame_builder
	set -e; for run in $(FB_NET_RUNS); do \
	  case $$run in plain) option= ;; *) option=--$$run ;; esac; \
	  $(PYTHON) tb/frame_builder/make_stimulus.py --out $(FB_NET_DIR)/$$run --seed $(FB_SEED) $$option; \
	  timeout 600 $(FB_BUILD)/obj/Vtb_frame_builder +dir=$(FB_NET_DIR)/$$run +trace=$(FB_NET_DIR)/$$run.rtl.trace \
	    > $(FB_NET_DIR)/$$run.rtl.log 2>&1 || true; \
	  timeout 1200 $(FB_NET_DIR)/obj/Vtb_frame_builder +dir=$(FB_NET_DIR)/$$run +trace=$(FB_NET_DIR)/$$run.netlist.trace \
	    > $(FB_NET_DIR)/$$run.netlist.log 2>&1 || true; \
	  grep -E '^frames' $(FB_NET_DIR)/$$run.netlist.log; \
	  grep -q '^fb-test: 1 passed, 0 failed' $(FB_NET_DIR)/$$run.rtl.log || { echo "$$run: the RTL failed"; exit 1; }; \
	  grep -q '^fb-test: 1 passed, 0 failed' $(FB_NET_DIR)/$$run.netlist.log || { tail -20 $(FB_NET_DIR)/$$run.netlist.log; exit 1; }; \
	  cmp $(FB_NET_DIR)/$$run.rtl.trace $(FB_NET_DIR)/$$run.netlist.trace; \
	  echo "fb-netlist: $$run passes, $$(wc -l < $(FB_NET_DIR)/$$run.netlist.trace) port words as in the RTL"; \
	done
