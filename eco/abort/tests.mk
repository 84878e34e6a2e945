# Release 1.1: abort sweeps on the patched sources

ABORT_TESTS_BUILD = $(ABORT_BUILD)/tests

# One run a family and seed; the reset families sweep the reset over the abort's handshake
ABORT_SWEEPS ?= estimate.1 estimate.2 estimate.3 distribution.1 distribution.2 distribution.3 settle.1 later.1 \
  refusal.1 wait.1 reset_core.1 reset_ring.1 reset_both.1

.PHONY: abort-tests

# Build the file list: cell models, memory models, the design with the patched top, the patched bench
$(ABORT_TESTS_BUILD)/files.f: $(ABORT_SRC)/applied $(CHECK_BUILD)/cells.v $(ABORT_ROOT)/designs/join_initializer.json
	@mkdir -p $(ABORT_TESTS_BUILD)
	@{ \
	  echo $(CHECK_BUILD)/cells.v; \
	  ls $(ABORT_ROOT)/rtl/models/*.sv; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join(sys.argv[2] + "/" + f if f.startswith("rtl/top/") else sys.argv[3] + "/" + f for f in d["files"]))' \
	    $(ABORT_ROOT)/designs/join_initializer.json $(ABORT_SRC) $(ABORT_ROOT); \
	  echo $(ABORT_SRC)/tb/join_initializer_tb.sv; \
	} > $@

# Run every sweep, report each as it ends, and fail if any failed
abort-tests: $(ABORT_TESTS_BUILD)/files.f
	@cd $(ABORT_ROOT) && failed=0; total_start=$$(date +%s); \
	rm -f $(ABORT_TESTS_BUILD)/summary.txt; \
	for run in $(ABORT_SWEEPS); do \
	  family=$${run%.*}; seed=$${run##*.}; log=$(ABORT_TESTS_BUILD)/$$run.log; \
	  echo "abort-tests: $$family, seed $$seed"; \
	  start=$$(date +%s); \
	  $(call simulate,$(ABORT_TESTS_BUILD)/files.f,join_initializer_tb,$$seed) \
	    +test=abort_sweep +family=$$family +seed=$$seed +period_ns=0.909 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); grep "^ERROR" $$log | head -5; \
	  fi; \
	  classes=$$(grep -c "^ABORT CLASS" $$log); \
	  echo "abort-tests: $$run $$result, $$classes classes, $$seconds s" | tee -a $(ABORT_TESTS_BUILD)/summary.txt; \
	done; \
	echo "abort-tests: $$failed of $(words $(ABORT_SWEEPS)) runs failed, $$(( $$(date +%s) - total_start )) s in all" \
	  | tee -a $(ABORT_TESTS_BUILD)/summary.txt; \
	grep -H "^ABORT CLASS" $(addprefix $(ABORT_TESTS_BUILD)/,$(addsuffix .log,$(ABORT_SWEEPS))) > $(ABORT_TESTS_BUILD)/classes.txt; \
	[ $$failed -eq 0 ]
