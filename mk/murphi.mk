# MURPHI MODELS OF THE PACKET DISPATCH

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_TIME := 300
MURPHI_THREADS := 2

.PHONY: murphi murphi-selftest murphi-messages murphi-cycles murphi-cycles-deadlock

murphi: murphi-selftest murphi-messages murphi-cycles murphi-cycles-deadlock

# VARIANTS
# A variant is a copy of a model with some constants changed, named after the target.
define murphi_variant
$(MURPHI_BUILD)/$(1).m: model/murphi/$(2).m mk/murphi.mk
	mkdir -p $(MURPHI_BUILD)
	sed -e '' $(foreach constant,$(3),-e 's/^\(  $(constant) *:\) *false;/\1 true;/') $$< > $$@
endef

$(eval $(call murphi_variant,messages,dispatch_messages,))
$(eval $(call murphi_variant,messages_no_resend,dispatch_messages,FAULT_NO_RESEND))
$(eval $(call murphi_variant,messages_early_cancel,dispatch_messages,FAULT_EARLY_CANCEL))
$(eval $(call murphi_variant,messages_early_retire,dispatch_messages,FAULT_EARLY_RETIRE))
$(eval $(call murphi_variant,cycles,dispatch_cycles,))
$(eval $(call murphi_variant,cycles_deadlock,dispatch_cycles,DEADLOCK_RUN))
$(eval $(call murphi_variant,cycles_cancel_stuck,dispatch_cycles,DEADLOCK_RUN FAULT_CANCEL_STUCK))
$(eval $(call murphi_variant,cycles_no_move,dispatch_cycles,FAULT_NO_MOVE))
$(eval $(call murphi_variant,cycles_third_slot,dispatch_cycles,FAULT_THIRD_SLOT))
$(eval $(call murphi_variant,cycles_recheck_in,dispatch_cycles,FAULT_RECHECK_IN))
$(eval $(call murphi_variant,cycles_cancel_wait,dispatch_cycles,FAULT_CANCEL_WAIT))
$(eval $(call murphi_variant,cycles_recheck_data,dispatch_cycles,FAULT_RECHECK_DATA))

# VERIFIERS
$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	rumur --threads $(MURPHI_THREADS) --pack-state off --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier ends in time and reports no error.
murphi_pass = status=0; timeout $(MURPHI_TIME) $(MURPHI_BUILD)/$(1).verifier > $(MURPHI_BUILD)/$(1).log 2>&1 \
	|| status=$$?; grep -E '^\s+[0-9]+ states, ' $(MURPHI_BUILD)/$(1).log; \
	grep -A2 'error trace for' $(MURPHI_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && grep -q 'No error found' $(MURPHI_BUILD)/$(1).log \
	|| { echo "murphi: $(1) failed with status $$status"; exit 1; }

# A planted fault must be reported with the expected message, not by a time-out.
murphi_catch = status=0; timeout $(MURPHI_TIME) $(MURPHI_BUILD)/$(1).verifier > $(MURPHI_BUILD)/$(1).log 2>&1 \
	|| status=$$?; [ $$status -eq 1 ] && grep -q '$(2)' $(MURPHI_BUILD)/$(1).log \
	|| { echo "murphi: $(1) was not caught (status $$status)"; exit 1; }; \
	echo "murphi: $(1) caught: $(2)"

# RUNS
# The last three put back the dispatcher faults that the cycle model found.
murphi-selftest: $(foreach variant,messages_no_resend messages_early_cancel messages_early_retire \
                   cycles_no_move cycles_third_slot cycles_recheck_in cycles_cancel_wait cycles_recheck_data \
                   cycles_cancel_stuck,\
                   $(MURPHI_BUILD)/$(variant).verifier)
	$(call murphi_catch,messages_no_resend,packet lost without a cancel\|final packet never sent)
	$(call murphi_catch,messages_early_cancel,packet follows the cancel packet of its count)
	$(call murphi_catch,messages_early_retire,space released while a port holds a packet)
	$(call murphi_catch,cycles_no_move,packet lost without a cancel\|final packet never sent)
	$(call murphi_catch,cycles_third_slot,at most one packet ahead per port)
	$(call murphi_catch,cycles_recheck_in,port lost during the release check is never rechecked)
	$(call murphi_catch,cycles_cancel_wait,packet follows the cancel packet of its count)
	$(call murphi_catch,cycles_recheck_data,unsent count matches the packets still owed)
	$(call murphi_catch,cycles_cancel_stuck,deadlock)

murphi-messages: $(MURPHI_BUILD)/messages.verifier
	$(call murphi_pass,messages)

# The cycle model runs twice: every property but the deadlock check with every kind of frame,
# then the deadlock check with full and cut frames only, each well inside the time limit.
murphi-cycles: $(MURPHI_BUILD)/cycles.verifier
	$(call murphi_pass,cycles)

murphi-cycles-deadlock: $(MURPHI_BUILD)/cycles_deadlock.verifier
	$(call murphi_pass,cycles_deadlock)
