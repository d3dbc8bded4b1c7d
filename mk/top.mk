# Top-level testbench under Verilator.
TOP_RTL = $(ALL_RTL)
TOP_SIM_MODELS := $(wildcard sim/ecp5/*.sv)
TOP_TB := tb/top/tb_top_pkg.sv tb/top/tb_reset_checks.sv tb/top/tb_dispatch_trace.sv tb/top/tb_asic.sv tb/top/tb_timing_system.sv tb/top/tb_rgmii_phy.sv tb/top/tb_top.sv
TOP_OBJ := $(BUILD)/top/obj
BOUNDARY_CASES := $(filter-out %_full.yaml,$(wildcard tests/cases/moved_*.yaml))
TOP_CASES ?= $(sort $(filter-out %_full.yaml $(FRAMES_NEW_CASES) $(OWED_CASES) $(SWEEP_CASES) tests/cases/status_%.yaml,$(wildcard tests/cases/*.yaml)))
# As many cases at once as make test runs checks, because the other checks run beside them.
TOP_JOBS ?= $(CHECK_JOBS)
TOP_BAD_CASE ?= tests/cases/pulses_20_sigma.yaml
TOP_RESET_BAD_CASE ?= tests/cases/pad_noise.yaml

$(TOP_OBJ)/Vtb_top: $(TOP_RTL) $(TOP_SIM_MODELS) $(TOP_TB) mk/top.mk
	mkdir -p $(TOP_OBJ)
	verilator --binary --timing -j $(TOP_JOBS) --timescale 1ns/1ps -O2 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_top -Mdir $(TOP_OBJ) $(TOP_RTL) $(TOP_SIM_MODELS) $(TOP_TB) > $(TOP_OBJ)/build.log 2>&1 \
	  || { tail -30 $(TOP_OBJ)/build.log; exit 1; }

.PHONY: top-build top-test top-test-bad top-reset-bad top-trace-bad top-wire-bad
top-build: $(TOP_OBJ)/Vtb_top

# The second run sends a request to port 0 while its first is open.
top-test: $(TOP_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --jobs $(TOP_JOBS) --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/cases $(TOP_CASES)
	$(PYTHON) tb/top/run_cases.py --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/second \
	  --plusarg second_request tests/cases/register_ports.yaml

top-test-bad: $(TOP_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/bad --bad-expected $(TOP_BAD_CASE)

# STATUS REGISTERS AND RECEIVE DELAY
# Requests of the testbench's own on top of ordinary cases, judged by tb/top/status_requests.py.
STATUS_CASES ?= $(sort $(wildcard tests/cases/status_*.yaml))
STATUS_JOBS ?= $(CHECK_JOBS)

.PHONY: status-top-test
status-top-test: $(TOP_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --jobs $(STATUS_JOBS) --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/status $(STATUS_CASES)

# Transfers are forced into the receivers, a transmitter, the register block and a FIFO
# during their power-on reset, and the reset checks must report every one.
top-reset-bad: $(TOP_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/reset_bad --bad-reset $(TOP_RESET_BAD_CASE)

# A stray byte in a gap of port 0 must fail the PHY model's gap and preamble checks.
top-wire-bad: $(TOP_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/wire_bad --frames 4 --bad-wire $(TOP_BAD_CASE)

# The dispatch trace takes its state encodings from the RTL by name, so a renamed
# dispatcher state must stop the build of the testbench.
TOP_TRACE_BAD := $(BUILD)/top/trace_bad

top-trace-bad:
	mkdir -p $(TOP_TRACE_BAD)
	sed 's/\bD_CHECK_DOWN\b/D_RECHECK/g' rtl/packet_dispatch.sv > $(TOP_TRACE_BAD)/packet_dispatch.sv
	! verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_top $(filter-out rtl/packet_dispatch.sv,$(TOP_RTL)) $(TOP_TRACE_BAD)/packet_dispatch.sv \
	  $(TOP_SIM_MODELS) $(TOP_TB) > $(TOP_TRACE_BAD)/lint.log 2>&1
	grep -m1 "Can't find definition of 'D_CHECK_DOWN'" $(TOP_TRACE_BAD)/lint.log

# FULL-LENGTH CASES
# Built with the reset defaults, so the full-length cases need no setup writes.
# Outside CI. A 512-sample frame takes about 50 s of one core.
TOP_FULL_OBJ := $(BUILD)/top/obj_full
TOP_FULL_JOBS ?= 4
TOP_FULL_TIMEOUT ?= 14400
TOP_FULL_CASES ?= occupancy_20_full sustained_occupancy_full pulses_20_sigma_full full_hit_asic_full \
                  clock_loss_dead_link_full register_writes_full port_down_full dead_link_full crc_errors_full

$(TOP_FULL_OBJ)/Vtb_top: $(TOP_RTL) $(TOP_SIM_MODELS) $(TOP_TB) mk/top.mk
	mkdir -p $(TOP_FULL_OBJ)
	verilator --binary --timing -j $(TOP_FULL_JOBS) --timescale 1ns/1ps -O2 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -GFULL_SETTINGS=1 \
	  --top-module tb_top -Mdir $(TOP_FULL_OBJ) $(TOP_RTL) $(TOP_SIM_MODELS) $(TOP_TB) > $(TOP_FULL_OBJ)/build.log 2>&1 \
	  || { tail -30 $(TOP_FULL_OBJ)/build.log; exit 1; }

.PHONY: top-full-build top-full
top-full-build: $(TOP_FULL_OBJ)/Vtb_top

# TOP_FULL_TRACE=1 writes the frame builder's decisions to dispatch_trace.txt in each case folder.
TOP_FULL_TRACE ?=

top-full: $(TOP_FULL_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --jobs $(TOP_FULL_JOBS) --timeout $(TOP_FULL_TIMEOUT) --binary $(TOP_FULL_OBJ)/Vtb_top \
	  $(if $(TOP_FULL_TRACE),--trace) --build $(BUILD)/top/full $(addprefix tests/cases/,$(addsuffix .yaml,$(TOP_FULL_CASES)))

# MOVED BOUNDARIES
# The short cases that move a boundary under data, also part of TOP_CASES.
.PHONY: boundary-new boundary-new-full
boundary-new: $(TOP_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --jobs 4 --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/boundary $(BOUNDARY_CASES)

boundary-new-full: $(TOP_FULL_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --jobs 3 --timeout $(TOP_FULL_TIMEOUT) --binary $(TOP_FULL_OBJ)/Vtb_top \
	  --build $(BUILD)/top/boundary_full $(BOUNDARY_CASES:.yaml=_full.yaml)

# OWED RUNS
# Every port down past the frame queue, with a link lost in the middle of the owed run. The case
# simulates 1.6 ms, too long for top-test.
OWED_CASES := tests/cases/ports_down_dead_link.yaml
OWED_TIMEOUT ?= 3600

.PHONY: owed-runs
owed-runs: $(TOP_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --timeout $(OWED_TIMEOUT) --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/owed $(OWED_CASES)

# SYNC LOSS SWEEP
# 64 sync losses over the eight links, 1.35 ms simulated, about 500 s of one core, kept out of
# top-test for its length. Every top-level case checks the rule it guards (no tag sweep within
# 800 word cycles of a restart) in the testbench itself.
SWEEP_CASES := tests/cases/sync_loss_sweep.yaml
SWEEP_TIMEOUT ?= 3600

.PHONY: sync-sweep
sync-sweep: $(TOP_OBJ)/Vtb_top
	$(PYTHON) tb/top/run_cases.py --timeout $(SWEEP_TIMEOUT) --binary $(TOP_OBJ)/Vtb_top --build $(BUILD)/top/sweep $(SWEEP_CASES)

# LINE COVERAGE
# The short cases on a build with line coverage, merged, and the share of
# rtl/ lines checked against TOP_COVERAGE_LIMIT. Outside CI, about 100 min of
# one core.
TOP_COV_OBJ := $(BUILD)/top/obj_cov
TOP_COV_DIR := $(BUILD)/top/coverage
TOP_COV_JOBS ?= 4
TOP_COVERAGE_LIMIT ?= 90

$(TOP_COV_OBJ)/Vtb_top: $(TOP_RTL) $(TOP_SIM_MODELS) $(TOP_TB) mk/top.mk
	mkdir -p $(TOP_COV_OBJ)
	verilator --binary --timing -j $(TOP_COV_JOBS) --timescale 1ns/1ps -O2 --coverage-line \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_top -Mdir $(TOP_COV_OBJ) $(TOP_RTL) $(TOP_SIM_MODELS) $(TOP_TB) > $(TOP_COV_OBJ)/build.log 2>&1 \
	  || { tail -30 $(TOP_COV_OBJ)/build.log; exit 1; }

.PHONY: top-cov-build top-coverage-run top-coverage-report top-coverage
top-cov-build: $(TOP_COV_OBJ)/Vtb_top

top-coverage-run: $(TOP_COV_OBJ)/Vtb_top
	rm -rf $(TOP_COV_DIR)
	$(PYTHON) tb/top/run_cases.py --coverage --jobs $(TOP_COV_JOBS) --binary $(TOP_COV_OBJ)/Vtb_top \
	  --build $(TOP_COV_DIR)/cases $(TOP_CASES)
	verilator_coverage --write $(TOP_COV_DIR)/merged.dat --write-info $(TOP_COV_DIR)/merged.info \
	  $(TOP_COV_DIR)/cases/*/coverage.dat
	verilator_coverage --annotate $(TOP_COV_DIR)/annotated $(TOP_COV_DIR)/merged.dat > /dev/null

# the report alone, so that another limit can be tried on the same merged run
top-coverage-report:
	$(PYTHON) tools/line_coverage.py $(TOP_COV_DIR)/merged.info --limit $(TOP_COVERAGE_LIMIT) --missed 8

top-coverage: top-coverage-run
	$(MAKE) --no-print-directory top-coverage-report

# NETLIST SMOKE TEST
# The synthesized netlist, written back as Verilog, on the first frames of one
# full-length case. LUTs, flip-flops, carry chains and distributed RAMs use the
# cell models of the installed Yosys, the clocking and I/O primitives sim/ecp5,
# and DP16KD, MULT18X18D and the MDIO tristate tb/top/netlist_cells.sv. The C++
# of the 108,000 cells is compiled at -O1 to keep the build near half an hour.
# The Yosys models are read without cells_sim.v, because that file declares
# DP16KD as an empty blackbox, whose outputs Verilator would read as zero.
# Without TOP_NETLIST_JSON the flow's synthesis runs first. Outside CI.
TOP_NETLIST_JSON ?= $(BUILD)/flow/full/tpc_top.json
TOP_NET_DIR := $(BUILD)/top/netlist
TOP_NET_JOBS ?= 4
TOP_NET_CASE ?= zero_pedestals_full
TOP_NET_FRAMES ?= 10
TOP_NET_TIMEOUT ?= 14400
ECP5_CELLS_DIR = $(shell yosys-config --datdir)/ecp5
ECP5_CELLS = $(ECP5_CELLS_DIR)/common_sim.vh $(ECP5_CELLS_DIR)/ccu2c_sim.vh

$(TOP_NET_DIR)/tpc_top_netlist.v: $(TOP_NETLIST_JSON)
	mkdir -p $(TOP_NET_DIR)
	yosys -q -l $(TOP_NET_DIR)/convert.log -p 'read_json $<; write_verilog -noattr $@'

$(TOP_NET_DIR)/obj/Vtb_top: $(TOP_NET_DIR)/tpc_top_netlist.v $(TOP_SIM_MODELS) $(TOP_TB) tb/top/netlist_cells.sv mk/top.mk
	mkdir -p $(TOP_NET_DIR)/obj
	verilator --binary --timing -j $(TOP_NET_JOBS) --timescale 1ns/1ps -O2 \
	  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -GFULL_SETTINGS=1 -DTB_NETLIST \
	  +incdir+$(ECP5_CELLS_DIR) --top-module tb_top -Mdir $(TOP_NET_DIR)/obj \
	  $(RTL_PKG) $(ECP5_CELLS) $(TOP_SIM_MODELS) tb/top/netlist_cells.sv $(TOP_NET_DIR)/tpc_top_netlist.v \
	  $(TOP_TB) > $(TOP_NET_DIR)/obj/build.log 2>&1 \
	  || { tail -30 $(TOP_NET_DIR)/obj/build.log; exit 1; }

.PHONY: top-netlist-build top-netlist
top-netlist-build: $(TOP_NET_DIR)/obj/Vtb_top

top-netlist: $(TOP_NET_DIR)/obj/Vtb_top
	$(PYTHON) tb/top/run_cases.py --timeout $(TOP_NET_TIMEOUT) --frames $(TOP_NET_FRAMES) \
	  --binary $(TOP_NET_DIR)/obj/Vtb_top --build $(TOP_NET_DIR)/cases tests/cases/$(TOP_NET_CASE).yaml
