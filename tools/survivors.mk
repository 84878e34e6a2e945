# Equivalence proofs of the mutants that survived the bench

SURVIVORS ?= schur_g_lead load_slot_count schur_x_order normalizer_exp_write schur_s_valid load_queue_reset
SURVIVOR_BUDGET_S ?= 1200
SURVIVOR_THREADS ?= $(THREADS)

.PHONY: prove-survivors

# Each mutant runs alone, and the target fails unless every one ends with eqcheck's exit 0
prove-survivors:
	@PLATFORM_DIR=$(PLATFORM_DIR) SURVIVORS="$(SURVIVORS)" SURVIVOR_BUDGET_S=$(SURVIVOR_BUDGET_S) \
	  SURVIVOR_THREADS=$(SURVIVOR_THREADS) tclsh $(TOOLS_DIR)/survivors.tcl
