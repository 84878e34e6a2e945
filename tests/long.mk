# Testbench runs outside the sign-off command

TESTS_BUILD := build/tests
LONG_BUILD := build/long
ABORT_TESTS_BUILD := build/abort_tests

.PHONY: long-tests abort-tests

# List cell models, memory models, the design and the testbench
$(TESTS_BUILD)/files.f: $(CHECK_BUILD)/cells.v designs/join_initializer.json
	@mkdir -p $(TESTS_BUILD)
	@{ echo $<; echo $(SRAM_MODELS) | tr ' ' '\n'; python3 -c 'import json; d = json.load(open("designs/join_initializer.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; } > $@

# Long tests, run neither in CI nor by the sign-off command
# Each runs for minutes. repeat_long drives 65,540 repeated symbols to the saturation of SKIP_REPEAT.
LONG_TESTS := repeat_long
long-tests: $(TESTS_BUILD)/files.f
	@mkdir -p $(LONG_BUILD)
	@failed=0; \
	for test in $(LONG_TESTS); do \
	  echo "long tests: $$test"; \
	  start=$$(date +%s); \
	  { $(call simulate,$<,join_initializer_tb,1) +test=$$test; echo "simulator exit $$?"; } 2>&1 | tee $(LONG_BUILD)/$$test.log; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q "^BENCH PASS" $(LONG_BUILD)/$$test.log && grep -q "^simulator exit 0" $(LONG_BUILD)/$$test.log; then \
	    echo "long tests: $$test PASS in $$seconds s"; \
	  else \
	    echo "long tests: $$test FAIL in $$seconds s, see $(LONG_BUILD)/$$test.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Abort sweeps, one run a family and seed
# The reset families sweep the reset over the abort's handshake.
ABORT_SWEEPS ?= estimate.1 estimate.2 estimate.3 distribution.1 distribution.2 distribution.3 settle.1 later.1 \
  refusal.1 wait.1 reset_core.1 reset_ring.1 reset_both.1

# Run every sweep, report each as it ends, and fail if any failed
abort-tests: $(TESTS_BUILD)/files.f
	@mkdir -p $(ABORT_TESTS_BUILD)
	@failed=0; total_start=$$(date +%s); \
	rm -f $(ABORT_TESTS_BUILD)/summary.txt; \
	for run in $(ABORT_SWEEPS); do \
	  family=$${run%.*}; seed=$${run##*.}; log=$(ABORT_TESTS_BUILD)/$$run.log; \
	  echo "abort-tests: $$family, seed $$seed"; \
	  start=$$(date +%s); \
	  $(call simulate,$<,join_initializer_tb,$$seed) \
	    +test=abort_sweep +family=$$family +seed=$$seed +period_ns=0.833 > $$log 2>&1; \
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
