# FOUR-STATE RUN OF THE TOP LEVEL
# Icarus cannot read the RTL itself (named-member assignment patterns, struct
# parameter members, variable indices into packed arrays), so Yosys elaborates
# it with read_slang and proc, and Icarus runs the word-level netlist. An if or
# case on an unknown condition becomes a mux, which is more pessimistic than
# the RTL. The hierarchy is kept, because Icarus takes over 6 min to compile
# the flat netlist and 10 s with one module per instance. Outside CI.
FOURSTATE_BUILD := $(BUILD)/fourstate
FOURSTATE_US ?= 220
FOURSTATE_BAD_US ?= 20
FOURSTATE_TIMEOUT ?= 3600
FOURSTATE_TB := tb/fourstate/tb_fourstate.sv

FOURSTATE_ELABORATE = read_slang -D BEHAVIOURAL_RAM --best-effort-hierarchy --top fourstate_board -v $(shell yosys-config --datdir)/ecp5/cells_bb.v \
  $(ALL_RTL) tb/fourstate/fourstate_board.sv; hierarchy -check -top fourstate_board; \
  proc; memory_collect; bwmuxmap; opt_clean; write_verilog -noattr $(FOURSTATE_BUILD)/board.v

$(FOURSTATE_BUILD)/board.v: $(ALL_RTL) tb/fourstate/fourstate_board.sv mk/fourstate.mk
	mkdir -p $(FOURSTATE_BUILD)
	yosys -q -l $(FOURSTATE_BUILD)/elaborate.log -p '$(FOURSTATE_ELABORATE)' > /dev/null \
	  || { tail -20 $(FOURSTATE_BUILD)/elaborate.log; exit 1; }

$(FOURSTATE_BUILD)/tb_fourstate.vvp: $(FOURSTATE_BUILD)/board.v $(SIM_MODELS) $(RTL_PKG) $(FOURSTATE_TB) tb/fourstate/icarus.f
	iverilog -g2012 -c tb/fourstate/icarus.f -s tb_fourstate -o $@ $(RTL_PKG) $(SIM_MODELS) \
	  $(FOURSTATE_BUILD)/board.v $(FOURSTATE_TB) > $(FOURSTATE_BUILD)/compile.log 2>&1 \
	  || { grep -v sorry $(FOURSTATE_BUILD)/compile.log | tail -20; exit 1; }

.PHONY: top-fourstate-build top-fourstate
top-fourstate-build: $(FOURSTATE_BUILD)/tb_fourstate.vvp

# The clean run must pass, and each bad run must fail for its own reason: the ASIC clock
# toggle forced to x for one cycle on asic_clk_out, every port disabled by the first request on
# the frames that never leave, and a first request with a bad FCS on its missing reply. The four
# runs take three cores side by side.
FOURSTATE_PORTS_US ?= 100
FOURSTATE_REQUEST_US ?= 80
FOURSTATE_RUN = cd $(FOURSTATE_BUILD) && timeout $(FOURSTATE_TIMEOUT) vvp -n tb_fourstate.vvp

# $(1) log, $(2) expected error
fourstate_caught = grep '^ERROR\|^FAIL' $(FOURSTATE_BUILD)/$(1) | head -3; \
	grep -q '^FAIL tb_fourstate' $(FOURSTATE_BUILD)/$(1) && grep -q '$(2)' $(FOURSTATE_BUILD)/$(1) \
	  && ! grep -q '^PASS' $(FOURSTATE_BUILD)/$(1) || { echo "top-fourstate: $(1) was not caught by '$(2)'"; exit 1; }

top-fourstate: $(FOURSTATE_BUILD)/tb_fourstate.vvp
	rm -f $(FOURSTATE_BUILD)/run*.log
	($(FOURSTATE_RUN) +run_us=$(FOURSTATE_US) > run.log 2>&1) & \
	($(FOURSTATE_RUN) +run_us=$(FOURSTATE_PORTS_US) +bad_ports > run_bad_ports.log 2>&1) & \
	{ ($(FOURSTATE_RUN) +run_us=$(FOURSTATE_BAD_US) +bad_register > run_bad.log 2>&1); \
	  ($(FOURSTATE_RUN) +run_us=$(FOURSTATE_REQUEST_US) +bad_request > run_bad_request.log 2>&1); } & \
	wait
	grep '^ERROR\|^heartbeats\|^core reset\|^PASS\|^FAIL' $(FOURSTATE_BUILD)/run.log | head -20
	grep -q '^PASS tb_fourstate' $(FOURSTATE_BUILD)/run.log && ! grep -q '^ERROR\|^FAIL' $(FOURSTATE_BUILD)/run.log
	$(call fourstate_caught,run_bad.log,ERROR .* asic_clk_out is unknown)
	$(call fourstate_caught,run_bad_ports.log,ERROR no packet of heartbeat count)
	$(call fourstate_caught,run_bad_request.log,ERROR no reply to request 1 on port 0)
