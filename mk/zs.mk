ZS_BUILD := $(BUILD)/zs
ZS_RTL := $(RTL_PKG) $(RTL_LIB) rtl/zs_output_buffer.sv rtl/zero_suppressor.sv
ZS_TB := tb/zero_suppressor
ZS_CASES := random_low random_mid random_high long_runs frame_edges settings full_hit invalid_flags reset overflow stall_long \
  stall_short pressure wrap drain owed_frames lost_group owed_quiet owed_sparse
ZS_SEED ?= 1

.PHONY: zs-lint zs-test zs-test-cases zs-test-bad zs-synth zs-synth-tied zs-pnr

zs-lint:
	verilator $(LINT_FLAGS) --top-module zero_suppressor $(ZS_RTL)
	mkdir -p $(ZS_BUILD)
	yosys -q -l $(ZS_BUILD)/read_slang.log -p 'read_slang $(ZS_RTL) --top zero_suppressor; hierarchy -check -top zero_suppressor'

$(ZS_BUILD)/sim/Vtb_zero_suppressor: $(ZS_RTL) $(ZS_TB)/tb_zero_suppressor.sv
	mkdir -p $(ZS_BUILD)/sim
	verilator --binary --timing -Wno-INITIALDLY \
	  --timescale 1ns/1ps -O2 --top-module tb_zero_suppressor --Mdir $(ZS_BUILD)/sim \
	  -o Vtb_zero_suppressor $(ZS_RTL) $(ZS_TB)/tb_zero_suppressor.sv

$(ZS_BUILD)/cases/%.stim: $(ZS_TB)/gen_vectors.py model/tpcmodel/zs.py
	mkdir -p $(ZS_BUILD)/cases
	PYTHONPATH=model OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) $(ZS_TB)/gen_vectors.py \
	  --case $* --seed $(ZS_SEED) \
	  --stim $@ --expect $(ZS_BUILD)/cases/$*.expect

zs-test: zs-test-cases zs-test-bad zs-loss-bad

# Every case runs, and the target fails after the last one if any failed. A lost group is an
# input fault that the suppressor must survive, so its assertion in the RTL may fire in that
# case and its run does not stop at the first one.
zs-test-cases: $(ZS_BUILD)/sim/Vtb_zero_suppressor $(addprefix $(ZS_BUILD)/cases/,$(addsuffix .stim,$(ZS_CASES)))
	failed=; for name in $(ZS_CASES); do \
	  case $$name in lost_group) limit=+verilator+error+limit+1000000 ;; *) limit= ;; esac; \
	  timeout 600 $(ZS_BUILD)/sim/Vtb_zero_suppressor +stim=$(ZS_BUILD)/cases/$$name.stim \
	    +expect=$(ZS_BUILD)/cases/$$name.expect $$limit > $(ZS_BUILD)/$$name.log 2>&1; \
	  grep -E '^(PASS|FAIL)|%Error' $(ZS_BUILD)/$$name.log | grep -v 'arrived where group' | head -3; \
	  if ! grep -q '^PASS' $(ZS_BUILD)/$$name.log \
	     || grep -v 'arrived where group' $(ZS_BUILD)/$$name.log | grep -q '%Error'; then \
	    failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "zs-test-cases failed:$$failed"; exit 1; fi

# The comparison must fail on an expected stream with one word changed.
zs-test-bad: $(ZS_BUILD)/sim/Vtb_zero_suppressor $(ZS_BUILD)/cases/random_mid.stim
	$(PYTHON) $(ZS_TB)/corrupt_expect.py $(ZS_BUILD)/cases/random_mid.expect $(ZS_BUILD)/cases/bad.expect
	! timeout 600 $(ZS_BUILD)/sim/Vtb_zero_suppressor +stim=$(ZS_BUILD)/cases/random_mid.stim \
	    +expect=$(ZS_BUILD)/cases/bad.expect > $(ZS_BUILD)/bad.log
	grep -q '^FAIL' $(ZS_BUILD)/bad.log

# The drain check must fail with a buffer that reads one word per cycle.
$(ZS_BUILD)/slow/zs_output_buffer.sv: rtl/zs_output_buffer.sv
	mkdir -p $(@D)
	sed -e 's/issue = stored;/issue = (stored != 2'"'"'d0) ? 2'"'"'d1 : 2'"'"'d0;/' $< > $@.tmp
	! cmp -s $@.tmp $<
	mv $@.tmp $@

$(ZS_BUILD)/slow/Vtb_zero_suppressor: $(RTL_PKG) $(RTL_LIB) rtl/zero_suppressor.sv $(ZS_TB)/tb_zero_suppressor.sv \
  $(ZS_BUILD)/slow/zs_output_buffer.sv
	verilator --binary --timing -Wno-INITIALDLY \
	  --timescale 1ns/1ps -O2 --top-module tb_zero_suppressor --Mdir $(ZS_BUILD)/slow \
	  -o Vtb_zero_suppressor $(RTL_PKG) $(RTL_LIB) $(ZS_BUILD)/slow/zs_output_buffer.sv \
	  rtl/zero_suppressor.sv $(ZS_TB)/tb_zero_suppressor.sv > $(ZS_BUILD)/slow/build.log

.PHONY: zs-drain-bad
zs-drain-bad: $(ZS_BUILD)/slow/Vtb_zero_suppressor $(ZS_BUILD)/cases/drain.stim
	! timeout 600 $< +stim=$(ZS_BUILD)/cases/drain.stim +expect=$(ZS_BUILD)/cases/drain.expect \
	    > $(ZS_BUILD)/slow/drain.log
	grep -E '^(FAIL|drain)' $(ZS_BUILD)/slow/drain.log
	grep -q '^FAIL .*words held' $(ZS_BUILD)/slow/drain.log

# The frame marks must fail on a suppressor that never raises its loss strobe.
$(ZS_BUILD)/nostrobe/zero_suppressor.sv: rtl/zero_suppressor.sv
	mkdir -p $(@D)
	sed 's/assign loss_new   = owed_write && loss_due;/assign loss_new   = 1'"'"'b0;/' $< > $@.tmp
	! cmp -s $@.tmp $<
	mv $@.tmp $@

$(ZS_BUILD)/nostrobe/Vtb_zero_suppressor: $(RTL_PKG) $(RTL_LIB) rtl/zs_output_buffer.sv $(ZS_TB)/tb_zero_suppressor.sv \
  $(ZS_BUILD)/nostrobe/zero_suppressor.sv
	verilator --binary --timing -Wno-INITIALDLY \
	  --timescale 1ns/1ps -O2 --top-module tb_zero_suppressor --Mdir $(ZS_BUILD)/nostrobe \
	  -o Vtb_zero_suppressor $(RTL_PKG) $(RTL_LIB) rtl/zs_output_buffer.sv \
	  $(ZS_BUILD)/nostrobe/zero_suppressor.sv $(ZS_TB)/tb_zero_suppressor.sv > $(ZS_BUILD)/nostrobe/build.log

.PHONY: zs-loss-bad
zs-loss-bad: $(ZS_BUILD)/nostrobe/Vtb_zero_suppressor $(ZS_BUILD)/cases/owed_sparse.stim
	! timeout 600 $< +stim=$(ZS_BUILD)/cases/owed_sparse.stim +expect=$(ZS_BUILD)/cases/owed_sparse.expect \
	    > $(ZS_BUILD)/nostrobe/owed_sparse.log
	grep -q '^FAIL .*lost clusters and carries no overflow mark' $(ZS_BUILD)/nostrobe/owed_sparse.log
	@echo "zs-loss-bad: the frames left unnamed were caught"

ZS_SYNTH = read_slang $(ZS_RTL) --top zero_suppressor; \
  synth_ecp5 -top zero_suppressor -nowidelut -json $(ZS_BUILD)/zero_suppressor.json; \
  tee -q -o $(ZS_BUILD)/synth_stat.txt stat

# LUT equivalents count LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4.
ZS_COUNT = awk '$$2 ~ /^(LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD|TRELLIS_FF)$$/ { n[$$2] = $$1 } \
  END { if (!("LUT4" in n)) exit 1; \
        printf "LUT4 %d CCU2C %d TRELLIS_DPR16X4 %d DP16KD %d TRELLIS_FF %d LUT equivalents %d\n", \
          n["LUT4"], n["CCU2C"], n["TRELLIS_DPR16X4"], n["DP16KD"], n["TRELLIS_FF"], \
          n["LUT4"] + 2 * n["CCU2C"] + 4 * n["TRELLIS_DPR16X4"] }'

zs-synth:
	mkdir -p $(ZS_BUILD)
	yosys -q -l $(ZS_BUILD)/synth.log -p '$(ZS_SYNTH)'
	$(ZS_COUNT) $(ZS_BUILD)/synth_stat.txt

# The same with the settings tied to their defaults, as the full build sizes it.
ZS_SYNTH_TIED = read_slang $(ZS_RTL) $(ZS_TB)/zs_tied.sv --top zs_tied; \
  synth_ecp5 -top zs_tied -nowidelut; tee -q -o $(ZS_BUILD)/tied/synth_stat.txt stat

zs-synth-tied:
	mkdir -p $(ZS_BUILD)/tied
	yosys -q -l $(ZS_BUILD)/tied/synth.log -p '$(ZS_SYNTH_TIED)'
	$(ZS_COUNT) $(ZS_BUILD)/tied/synth_stat.txt

# Out-of-context timing of one suppressor, with margin over the 80 MHz core clock.
# Seeds run side by side under make -j2.
ZS_PNR_SEEDS ?= 1 2

zs-pnr: $(foreach seed,$(ZS_PNR_SEEDS),$(ZS_BUILD)/pnr/seed$(seed).log)
	grep -H 'Max frequency for clock' $^

$(ZS_BUILD)/pnr/seed%.log: $(ZS_BUILD)/zero_suppressor.json
	mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 107 --seed $* \
	  --json $< --report $(ZS_BUILD)/pnr/seed$*.json --log $@.tmp > /dev/null 2>&1 \
	  || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

$(ZS_BUILD)/zero_suppressor.json: $(ZS_RTL)
	$(MAKE) --no-print-directory zs-synth

# EQUIVALENCE WITH THE FIVE-EBR REVISION
# The suppressor is compared cycle by cycle with the revision before the block
# RAM rework, taken from git history under a renamed module. Both use the
# current output buffer, whose timing differs from that of the revision. The
# revision keeps two owed overflow words per run where the specification now
# keeps one per frame and a span word, so the testbench lets the owed words
# after the first of a run differ and compares again once both have drained.
ZS_REFERENCE ?= 68c169f
ZS_EQUIV_SEEDS ?= 1 2 3 4
ZS_EQUIV_SAMPLES ?= 20000
ZS_EQUIV_DUT ?= rtl/zero_suppressor.sv

$(ZS_BUILD)/reference/zero_suppressor_reference.sv: mk/zs.mk
	mkdir -p $(@D)
	set -o pipefail; git show $(ZS_REFERENCE):rtl/zero_suppressor.sv \
	  | sed -e 's/\<module zero_suppressor\>/module zero_suppressor_reference/' \
	        -e 's/output logic \[1:0\]      out_avail/output logic [2:0]      out_avail/' \
	        -e 's/output zs_word_t \[1:0\]  out_word/output zs_word_t [1:0][1:0] out_lane/' \
	        -e 's/\.out_word(out_word)/.out_lane(out_lane)/' > $@.tmp
	mv $@.tmp $@

$(ZS_BUILD)/equiv/%/Vtb_zs_equivalence: $(ZS_RTL) $(ZS_EQUIV_DUT) $(ZS_TB)/tb_zs_equivalence.sv \
  $(ZS_BUILD)/reference/zero_suppressor_reference.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-INITIALDLY --timescale 1ns/1ps -O2 --top-module tb_zs_equivalence \
	  --Mdir $(@D) -o Vtb_zs_equivalence $(RTL_PKG) $(RTL_LIB) rtl/zs_output_buffer.sv $(ZS_EQUIV_DUT) \
	  $(ZS_BUILD)/reference/zero_suppressor_reference.sv $(ZS_TB)/tb_zs_equivalence.sv > $(@D)/build.log

.PHONY: zs-equiv zs-equiv-bad
zs-equiv: $(ZS_BUILD)/equiv/good/Vtb_zs_equivalence
	failed=; for seed in $(ZS_EQUIV_SEEDS); do \
	  status=0; timeout 900 $< +seed=$$seed +samples=$(ZS_EQUIV_SAMPLES) > $(ZS_BUILD)/equiv/seed$$seed.log \
	    || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(ZS_BUILD)/equiv/seed$$seed.log | head -12; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(ZS_BUILD)/equiv/seed$$seed.log; then failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "zs-equiv failed on seeds$$failed"; exit 1; fi

# The comparison must fail on a copy with the age limit one sample shorter and
# on one whose owed words all carry the next sample, the first of a run
# included. The owed word model must fail on one whose owed words after the
# first of a run are all span words.
$(ZS_BUILD)/equiv/bad/zero_suppressor.sv: rtl/zero_suppressor.sv
	mkdir -p $(@D)
	sed 's/AGE_LIMIT = 126/AGE_LIMIT = 125/' $< > $@
	! cmp -s $< $@

$(ZS_BUILD)/equiv/first/zero_suppressor.sv: rtl/zero_suppressor.sv
	mkdir -p $(@D)
	sed 's/owed_sample\[owed_place\] <= next.sample;/owed_sample[owed_place] <= next.sample + 32'"'"'d1;/' $< > $@
	! cmp -s $< $@

$(ZS_BUILD)/equiv/span/zero_suppressor.sv: rtl/zero_suppressor.sv
	mkdir -p $(@D)
	sed 's/owed_span\[owed_place\]  <= owed_full;/owed_span[owed_place]  <= owed;/' $< > $@
	! cmp -s $< $@

ZS_EQUIV_BAD = bad first span

zs-equiv-bad: $(foreach copy,$(ZS_EQUIV_BAD),$(ZS_BUILD)/equiv/$(copy)/zero_suppressor.sv)
	for copy in $(ZS_EQUIV_BAD); do \
	  $(MAKE) --no-print-directory $(ZS_BUILD)/equiv/$$copy/Vtb_zs_equivalence \
	    ZS_EQUIV_DUT=$(ZS_BUILD)/equiv/$$copy/zero_suppressor.sv || exit 1; \
	done
	! timeout 900 $(ZS_BUILD)/equiv/bad/Vtb_zs_equivalence +seed=1 +samples=$(ZS_EQUIV_SAMPLES) > $(ZS_BUILD)/equiv/bad.log
	grep -q '^FAIL at .*: write' $(ZS_BUILD)/equiv/bad.log
	! timeout 900 $(ZS_BUILD)/equiv/first/Vtb_zs_equivalence +seed=1 +samples=$(ZS_EQUIV_SAMPLES) > $(ZS_BUILD)/equiv/first.log
	grep -q '^FAIL at .*: write' $(ZS_BUILD)/equiv/first.log
	! timeout 900 $(ZS_BUILD)/equiv/span/Vtb_zs_equivalence +seed=1 +samples=$(ZS_EQUIV_SAMPLES) > $(ZS_BUILD)/equiv/span.log
	grep -q '^FAIL at .*: owed word' $(ZS_BUILD)/equiv/span.log
	! grep -q '^FAIL at .*: write' $(ZS_BUILD)/equiv/span.log
