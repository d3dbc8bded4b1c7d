# MODEL, SCENARIOS AND EFFICIENCY

MODEL_RUN := PYTHONPATH=model OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON)
MODEL_SOURCES := $(wildcard model/tpcmodel/*.py)
MODEL_SHORT_CASES := $(filter-out %_full,$(basename $(notdir $(wildcard tests/cases/*.yaml))))
MODEL_FULL_CASES := $(basename $(notdir $(wildcard tests/cases/*_full.yaml)))

.PHONY: model-cases model-short model-full model-check model-selftest model-crc model-efficiency \
	model-efficiency-quick

# scenario files are generated, and the committed copies must match the generator
model-cases:
	$(PYTHON) tests/cases/generate.py $(BUILD)/model/cases > /dev/null
	diff -r -x generate.py -x __pycache__ -x lint -x delayf_check tests/cases $(BUILD)/model/cases \
		|| { echo "tests/cases differs from generate.py, run it and commit the result"; exit 1; }

$(BUILD)/model/cases:
	mkdir -p $@

model-cases: | $(BUILD)/model/cases

# stimulus and expected packets
$(BUILD)/cases/%/scenario.json: tests/cases/%.yaml $(MODEL_SOURCES)
	$(MODEL_RUN) -m tpcmodel.run $< $(BUILD)/cases/$*

model-short: $(foreach case,$(MODEL_SHORT_CASES),$(BUILD)/cases/$(case)/scenario.json)

model-full: $(foreach case,$(MODEL_FULL_CASES),$(BUILD)/cases/$(case)/scenario.json)

model-check: model-short
	$(PYTHON) model/check_case.py $(foreach case,$(MODEL_SHORT_CASES),$(BUILD)/cases/$(case))

# the checker must reject a case with one corrupted lane frame
model-selftest: $(BUILD)/cases/crc_errors/scenario.json
	mkdir -p $(BUILD)/model
	rm -rf $(BUILD)/model/selftest && cp -r $(BUILD)/cases/crc_errors $(BUILD)/model/selftest
	sed -i '900s/^\(.\{30\}\)./\1f/' $(BUILD)/model/selftest/asic2.hex
	if $(PYTHON) model/check_case.py $(BUILD)/model/selftest; then \
		echo "check_case.py accepted a corrupted case"; exit 1; fi
	rm -rf $(BUILD)/model/selftest && cp -r $(BUILD)/cases/crc_errors $(BUILD)/model/selftest
	sed -i '$$d' $(BUILD)/model/selftest/expected.txt
	sed -i '1s/^\(.\{40\}\)./\1f/' $(BUILD)/model/selftest/expected.txt
	if $(PYTHON) model/check_case.py $(BUILD)/model/selftest; then \
		echo "check_case.py accepted a corrupted expected.txt"; exit 1; fi
	@echo "model-selftest: both corrupted copies rejected"

# CRC of the model against the package function
model-crc: rtl/tpc_pkg.sv model/crc_vectors.sv model/tpcmodel/crc.py
	mkdir -p $(BUILD)/model
	$(MODEL_RUN) -c "import random; from tpcmodel.crc import crc8; random.seed(3); \
		bodies = [0, (1 << 88) - 1] + [random.getrandbits(88) for _ in range(254)]; \
		print(''.join(f'{crc8(b, 88):02x}{b:022x}\n' for b in bodies), end='')" \
		> $(BUILD)/model/crc.hex
	verilator --binary -j 2 --timescale 1ns/1ps --top-module crc_vectors \
		-Mdir $(BUILD)/model/crc_obj rtl/tpc_pkg.sv model/crc_vectors.sv > $(BUILD)/model/crc_build.log
	$(BUILD)/model/crc_obj/Vcrc_vectors +vectors=$(BUILD)/model/crc.hex

model-efficiency:
	$(MODEL_RUN) -m tpcmodel.efficiency $(BUILD)/model/efficiency

model-efficiency-quick:
	$(MODEL_RUN) -m tpcmodel.efficiency --quick $(BUILD)/model/efficiency-quick
