# Joining initializer

ROOT := $(CURDIR)
PART_BUILD := $(ROOT)/build/join_partition
TOP_BUILD := $(ROOT)/build/join_initializer
PARTITION_VIEWS := $(PART_BUILD)/results

include tools/tools.mk
include flow/partition.mk
include flow/top.mk
include tools/equiv.mk
include model/cases.mk
include flow/flag_tone.mk
include flow/handoff.mk
include flow/cones.mk
include tests/long.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: check-routed all ci bench simulate-list targets unit layout signoff signoff-partition signoff-top early views handoff clean

all: layout

# Both levels to GDS, the partition's views, and the FLAG_TONE metal-only ECO of the top
layout: part-finish part-views top-finish flag-tone-eco

# Unit benches of the project's own, one simulator run each
UNIT_BENCHES := sram_model partition_mem top_ring schur_g_lead
unit: $(addprefix unit-,$(UNIT_BENCHES))
# The cell models come first, for the SRAM wrappers' clock gates
unit-%: $(CHECK_BUILD)/cells.v
	@echo "unit: $*"
	@mkdir -p build/unit
	@{ echo $(CHECK_BUILD)/cells.v; cat tests/unit/$*.f; } > build/unit/$*.f
	@$(call simulate,build/unit/$*.f,$*_tb,1) > build/unit/$*.log 2>&1 || { tail -20 build/unit/$*.log; exit 1; }
	@tail -2 build/unit/$*.log

# One simulator run of a file list, for the project's own scripts
simulate-list:
	@$(call simulate,$(LIST),$(TOP),$(or $(SEED),1)) $(PLUSARGS)

# Targets that the sign-off command does not measure
targets:
	@bash scripts/targets.sh

# Testbench on the RTL, as the sign-off command runs it
bench:
	$(SIGNOFF) run signoff/join_initializer.toml --only lock,design,bench --out build/bench

# Constraints and taps of each level on its placed layout with its clock trees
# The spare flops join the clock trees in the tree stage, so the placed layout before it has them
# unclocked, which the early check reports as registers clocked in no mode.
early: $(PART_RESULTS)/6_cts.def $(TOP_RESULTS)/6_cts.def
	$(SIGNOFF) run signoff/join_partition.toml --early $(PART_RESULTS)/6_cts.def --out build/early/join_partition
	$(SIGNOFF) run signoff/join_initializer.toml --early $(TOP_RESULTS)/6_cts.def --out build/early/join_initializer

# Continuous integration: every step runs, and the summary line counts them
ci:
	@bash scripts/ci.sh

# Whole sign-off of both levels from this checkout: the partition first, then the top and its FLAG_TONE ECO
# beside the project's own scripts, which read no sign-off output but the partition's
# Every step runs, and the target fails if any failed. SIGNOFF_ARGS = --record renews runs/signoff.csv.
# The sign-off runs stay on lines without a sub-make, so that make -n only prints them.
SIGNOFF_ARGS ?=
SIGNOFF_FAILED := build/signoff/failed
OWN_CHECKS := check-floorplan check-routed checks-partition checks-top targets flag-tone-own-checks
.PHONY: signoff-top-run signoff-own-checks
signoff: layout
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/join_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/join_partition || touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top-run signoff-own-checks
	@test ! -e $(SIGNOFF_FAILED)

signoff-top-run: layout flag-tone-synth
	$(SIGNOFF) run signoff/join_initializer.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/join_initializer || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/join_initializer_flag_tone.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/join_initializer_flag_tone || touch $(SIGNOFF_FAILED)

signoff-own-checks: layout
	@for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; touch $(SIGNOFF_FAILED); }; \
	done

clean:
	rm -rf $(PART_BUILD) $(TOP_BUILD) build/unit build/bench build/early build/ci

# Routed slack and router violations of both levels against the pending list
check-routed:
	python3 scripts/check_routed.py

# Power of the last sign-off run of each level by class, with the fixed macro power of the limits taken out
.PHONY: power-classes
power-classes: $(KIT_DIR)/macros.txt
	python3 scripts/power_classes.py build/signoff/join_partition --limits signoff/join_partition.limits.toml --kit $(KIT_DIR)
	python3 scripts/power_classes.py build/signoff/join_initializer --limits signoff/join_initializer.limits.toml --kit $(KIT_DIR)
