# DIRECTED RUNS OF LOST AND DROPPED FRAMES
# These runs check the rules of Ports, tokens and the deadline on owed frames and the release
# check, which the frame builder of this revision does not follow yet, so they stay
# out of make test. Each run is reported, and the target fails after the last.
FRAMES_NEW_CASES := tests/cases/reset_tx_owed.yaml
FRAMES_NEW_FB_RUNS :=
FRAMES_NEW_TIMEOUT ?= 3600

.PHONY: frames-new
frames-new: $(FB_BUILD)/obj/Vtb_frame_builder $(TOP_OBJ)/Vtb_top
	failed=; for run in $(FRAMES_NEW_FB_RUNS); do \
	  $(PYTHON) tb/frame_builder/make_stimulus.py --out $(FB_BUILD)/$$run --seed $(FB_SEED) --$$run || exit 1; \
	  timeout 900 $(FB_BUILD)/obj/Vtb_frame_builder +dir=$(FB_BUILD)/$$run > $(FB_BUILD)/$$run.log 2>&1 || true; \
	  grep -q '^fb-test: 1 passed, 0 failed' $(FB_BUILD)/$$run.log \
	    || { echo "frames-new: builder run $$run failed:"; grep -m 10 ERROR $(FB_BUILD)/$$run.log; failed="$$failed $$run"; }; \
	done; \
	$(PYTHON) tb/top/run_cases.py --timeout $(FRAMES_NEW_TIMEOUT) --binary $(TOP_OBJ)/Vtb_top \
	  --build $(BUILD)/top/frames-new $(FRAMES_NEW_CASES) || failed="$$failed top-level"; \
	if [ -n "$$failed" ]; then echo "frames-new failed:$$failed"; exit 1; fi; echo "frames-new: every run passed"
