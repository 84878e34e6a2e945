# FLAG_TONE[15] of release 1.4.1, a metal-only ECO on the finished top

FLAG_TONE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAG_TONE_BUILD ?= $(FLAG_TONE_ROOT)/build/join_initializer_flag_tone
FLAG_TONE_SRC = $(FLAG_TONE_BUILD)/src
FLAG_TONE_SYNTH = $(FLAG_TONE_BUILD)/synth
FLAG_TONE_RESULTS = $(FLAG_TONE_BUILD)/results
FLAG_TONE_RTL_PATCH := $(FLAG_TONE_ROOT)/eco/flag_tone/rtl.patch
FLAG_TONE_TB_PATCH := $(FLAG_TONE_ROOT)/eco/flag_tone/tb.patch
FLAG_TONE_PATCHED_RTL = $(addprefix $(FLAG_TONE_SRC)/rtl/top/,$(notdir $(wildcard $(FLAG_TONE_ROOT)/rtl/top/*.sv)))
FLAG_TONE_TOP_RTL = $(sort $(wildcard $(FLAG_TONE_ROOT)/rtl/common/*.sv) $(FLAG_TONE_PATCHED_RTL))

.PHONY: flag-tone-source flag-tone-synth flag-tone-bench flag-tone-signoff flag-tone-core-flag flag-tone-eco \
  flag-tone-checks

# Copy the released RTL and testbench into a folder and apply the patches there: folder, patches
define flag_tone_apply
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(FLAG_TONE_ROOT)/rtl $(FLAG_TONE_ROOT)/tb $(1)/
	@for patch_file in $(2); do \
	  patch -s -p1 -d $(1) < $$patch_file || { echo "flag tone: $$patch_file does not apply"; exit 1; }; \
	done
	@touch $(1)/applied
endef

# Patched sources
flag-tone-source: $(FLAG_TONE_SRC)/applied
$(FLAG_TONE_SRC)/applied: $(FLAG_TONE_RTL_PATCH) $(FLAG_TONE_TB_PATCH) $(wildcard $(FLAG_TONE_ROOT)/rtl/*/*.sv) \
  $(FLAG_TONE_ROOT)/tb/join_initializer_tb.sv
	$(call flag_tone_apply,$(FLAG_TONE_SRC),$(FLAG_TONE_RTL_PATCH) $(FLAG_TONE_TB_PATCH))
	@echo "flag tone: patched sources in $(FLAG_TONE_SRC)"

# Synthesize the patched top with the release's settings and views, the reference of the ECO's sign-off
flag-tone-synth: $(FLAG_TONE_SYNTH)/$(TOP_DESIGN).v
$(FLAG_TONE_SYNTH)/$(TOP_DESIGN).v: private override KIT_DIR = $(TOP_KIT)
$(FLAG_TONE_SYNTH)/$(TOP_DESIGN).v: $(FLAG_TONE_SRC)/applied $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(TOP_SDC_FUNC) \
  $(TOP_KIT)/macros.txt
	@mkdir -p $(FLAG_TONE_SYNTH)
	@echo "synthesis: $(TOP_DESIGN), release 1.4.1"
	@printf '%s\n' $(filter %/join_pkg.sv,$(FLAG_TONE_TOP_RTL)) $(filter-out %/join_pkg.sv,$(FLAG_TONE_TOP_RTL)) \
	  > $(FLAG_TONE_SYNTH)/files.f
	@$(call synthesize,$(TOP_DESIGN),$(FLAG_TONE_SYNTH)/files.f,$(TOP_SDC_FUNC),$(FLAG_TONE_SYNTH))
	KIT_DIR=$(TOP_RELEASE_KIT) $(FLAG_TONE_ROOT)/flow/check_no_withdrawn.sh $@

# Testbench on the patched RTL, as the sign-off command runs it, and the ECO's whole sign-off
flag-tone-bench: $(FLAG_TONE_SRC)/applied
	cd $(FLAG_TONE_ROOT) && $(SIGNOFF) run signoff/join_initializer_flag_tone.toml --only lock,design,bench \
	  --out build/bench_flag_tone

flag-tone-signoff: $(FLAG_TONE_BUILD)/final.def $(FLAG_TONE_SYNTH)/$(TOP_DESIGN).v
	cd $(FLAG_TONE_ROOT) && $(SIGNOFF) run signoff/join_initializer_flag_tone.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/join_initializer_flag_tone

# The flag-rise test must fail on a patch that reads the core's flagged bit instead of the ring side's copy
FLAG_TONE_CORE_FLAG = $(FLAG_TONE_BUILD)/core_flag
FLAG_TONE_CORE_FLAG_PATCH := $(FLAG_TONE_ROOT)/tests/cases/flag_tone_core_flag.patch
flag-tone-core-flag: $(CHECK_BUILD)/cells.v
	$(call flag_tone_apply,$(FLAG_TONE_CORE_FLAG)/src,$(FLAG_TONE_CORE_FLAG_PATCH) $(FLAG_TONE_TB_PATCH))
	@{ \
	  echo $(CHECK_BUILD)/cells.v; \
	  ls $(FLAG_TONE_ROOT)/rtl/models/*.sv; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join(sys.argv[2] + "/" + f if f.startswith("rtl/top/") else sys.argv[3] + "/" + f for f in d["files"]))' \
	    $(FLAG_TONE_ROOT)/designs/join_initializer.json $(FLAG_TONE_CORE_FLAG)/src $(FLAG_TONE_ROOT); \
	  echo $(FLAG_TONE_CORE_FLAG)/src/tb/join_initializer_tb.sv; \
	} > $(FLAG_TONE_CORE_FLAG)/files.f
	@echo "flag tone: flag-rise test on the core's flagged bit, expected to fail"
	@cd $(FLAG_TONE_ROOT) && { $(call simulate,$(FLAG_TONE_CORE_FLAG)/files.f,join_initializer_tb,1) +test=flag_rise \
	  +period_ns=0.833 > $(FLAG_TONE_CORE_FLAG)/flag_rise.log 2>&1 || true; }; \
	grep -m 3 "^ERROR" $(FLAG_TONE_CORE_FLAG)/flag_rise.log; \
	if grep -q "^ERROR.*FLAG_TONE\[15\]" $(FLAG_TONE_CORE_FLAG)/flag_rise.log && grep -q "^BENCH FAIL" $(FLAG_TONE_CORE_FLAG)/flag_rise.log \
	  && grep -q "flag rise: reading FLAG_TONE" $(FLAG_TONE_CORE_FLAG)/flag_rise.log; then \
	  echo "flag tone: the core's flagged bit fails the flag-rise test, PASS"; \
	else \
	  tail -5 $(FLAG_TONE_CORE_FLAG)/flag_rise.log; \
	  echo "flag tone: the core's flagged bit was not caught with the FLAG_TONE[15] message, FAIL"; exit 1; \
	fi

# ECO stage on the finished top, run again when the content of its inputs changes
FLAG_TONE_REPORTS = $(FLAG_TONE_BUILD)/reports
FLAG_TONE_LOGS = $(FLAG_TONE_BUILD)/logs
FLAG_TONE_ENV = $(TOP_ENV) RESULTS_DIR=$(FLAG_TONE_RESULTS) REPORTS_DIR=$(FLAG_TONE_REPORTS) ECO_START_RESULTS=$(TOP_RESULTS)
FLAG_TONE_STAGE_INPUTS = $(TOP_RESULTS)/9_finish.odb $(TOP_RESULTS)/9_finish.def $(TOP_FLOW)/eco_flag_tone.tcl \
  $(TOP_FLOW)/eco_route_held.tcl $(TOP_FLOW)/merge_gds.py $(TOP_COMMON) $(FLAG_TONE_ROOT)/scripts/splice_routes.py \
  $(FLAG_TONE_ROOT)/scripts/count_rerouted.py $(PARTITION_VIEWS)/join_partition.gds
$(FLAG_TONE_BUILD)/hash/eco_flag_tone.sum: $(FLAG_TONE_STAGE_INPUTS) FORCE
	$(call top_record_hash,$(filter-out FORCE,$^),$(FLAG_TONE_ENV))
$(FLAG_TONE_RESULTS)/eco_flag_tone.odb: $(FLAG_TONE_BUILD)/hash/eco_flag_tone.sum
	@mkdir -p $(FLAG_TONE_RESULTS) $(FLAG_TONE_REPORTS) $(FLAG_TONE_LOGS)
	@echo "stage top eco_flag_tone"
	@$(FLAG_TONE_ENV) $(call place_route,$(TOP_FLOW)/eco_flag_tone.tcl,$(FLAG_TONE_LOGS)/eco_flag_tone.log)
	@grep -E "^eco: " $(FLAG_TONE_LOGS)/eco_flag_tone.log

# Hand-off copies under the names that sign-off reads
flag-tone-eco: $(FLAG_TONE_BUILD)/final.def
$(FLAG_TONE_BUILD)/final.def: $(FLAG_TONE_RESULTS)/eco_flag_tone.odb
	@cp $(FLAG_TONE_RESULTS)/eco_flag_tone.gds $(FLAG_TONE_BUILD)/final.gds
	@cp $(FLAG_TONE_RESULTS)/eco_flag_tone.v $(FLAG_TONE_BUILD)/final.v
	@cp $(FLAG_TONE_RESULTS)/eco_flag_tone.def $@
	@echo "hand-off: $(FLAG_TONE_BUILD)/final.def, final.gds, final.v"

# The ECO's database under the stage and design names that the view and hand-off scripts read
$(FLAG_TONE_RESULTS)/9_finish.odb: $(FLAG_TONE_RESULTS)/eco_flag_tone.odb
	@cp $(FLAG_TONE_RESULTS)/eco_flag_tone.odb $@
	@cp $(FLAG_TONE_RESULTS)/eco_flag_tone.def $(FLAG_TONE_RESULTS)/9_finish.def
	@cp $(FLAG_TONE_RESULTS)/eco_flag_tone.gds $(FLAG_TONE_RESULTS)/$(TOP_DESIGN).gds
	@cp $(FLAG_TONE_RESULTS)/eco_flag_tone.v $(FLAG_TONE_RESULTS)/$(TOP_DESIGN).v
	@cp $(FLAG_TONE_RESULTS)/eco_flag_tone.spef $(FLAG_TONE_RESULTS)/$(TOP_DESIGN).spef
$(FLAG_TONE_RESULTS)/9_finish.def $(FLAG_TONE_RESULTS)/$(TOP_DESIGN).gds $(FLAG_TONE_RESULTS)/$(TOP_DESIGN).v \
  $(FLAG_TONE_RESULTS)/$(TOP_DESIGN).spef: \
  $(FLAG_TONE_RESULTS)/9_finish.odb
	@test -f $@

# Abstract and timing views of release 1.4.1's top, one session a corner
.PHONY: flag-tone-views
flag-tone-views: $(FLAG_TONE_RESULTS)/$(TOP_DESIGN).lef $(foreach corner,slow typical fast,$(FLAG_TONE_RESULTS)/$(TOP_DESIGN)_$(corner).lib)
$(FLAG_TONE_RESULTS)/$(TOP_DESIGN).lef: $(FLAG_TONE_RESULTS)/9_finish.odb $(TOP_FLOW)/write_abstract.tcl
	@echo "abstract: $(TOP_DESIGN), release 1.4.1"
	@$(FLAG_TONE_ENV) $(call place_route,$(TOP_FLOW)/write_abstract.tcl,$(FLAG_TONE_LOGS)/abstract.log)
$(FLAG_TONE_RESULTS)/$(TOP_DESIGN)_%.lib: $(FLAG_TONE_RESULTS)/9_finish.odb $(TOP_FLOW)/write_views.tcl $(TOP_SDC_FUNC) \
  $(PARTITION_VIEWS)/$(PART_DESIGN)_%.lib
	@echo "views top, release 1.4.1: $*"
	@$(FLAG_TONE_ENV) VIEW_CORNER=$* $(call place_route,$(TOP_FLOW)/write_views.tcl,$(FLAG_TONE_LOGS)/views_$*.log)

# Project checks on the ECO's netlist: scan shift through every chain, the four-state reset check on the
# netlist and on the patched RTL, and the netlist's equivalence with the patched RTL
# The ECO adds no flop and restitches nothing, so the chains are traced against the release's stitching report.
FLAG_TONE_CHECKS = $(FLAG_TONE_ROOT)/build/checks_flag_tone
flag-tone-checks: $(FLAG_TONE_BUILD)/final.def $(FLAG_TONE_SRC)/applied
	@failed=0; \
	for check in scan-shift-top reset-check-top reset-check-top-rtl; do \
	  echo "flag tone: $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_BUILD=$(FLAG_TONE_CHECKS) CHECK_TOP_NETLIST=$(FLAG_TONE_BUILD)/final.v \
	    TOP_RTL="$(FLAG_TONE_TOP_RTL)" || { echo "flag tone: $$check FAILED"; failed=1; }; \
	done; \
	echo "flag tone: equivalence"; \
	$(MAKE) --no-print-directory equiv-flag-tone || { echo "flag tone: equivalence FAILED"; failed=1; }; \
	exit $$failed

# The project's scripts on release 1.4.1's top: the floorplan and spare checks with the spares that the fix
# took, the checks above, flat timing with the clock trees and the SRAM clocks on the ECO's layout, and the
# flag-rise test's failure on the core's flagged bit
.PHONY: flag-tone-own-checks
flag-tone-own-checks: $(FLAG_TONE_RESULTS)/9_finish.odb $(FLAG_TONE_RESULTS)/$(TOP_DESIGN).spef
	@failed=0; \
	echo "flag tone: floorplan and spares"; \
	$(MAKE) --no-print-directory top-check TOP_CHECK_DEF=$(FLAG_TONE_BUILD)/final.def \
	  SPARE_TAKEN=$(FLAG_TONE_RESULTS)/eco_flag_tone.spares TOP_LOGS=$(FLAG_TONE_LOGS) || failed=1; \
	$(MAKE) --no-print-directory flag-tone-checks || failed=1; \
	echo "flag tone: flat timing and SRAM clocks"; \
	$(MAKE) --no-print-directory flat-timing sram-clocks-top CHECK_BUILD=$(FLAG_TONE_CHECKS) \
	  CHECK_TOP_NETLIST=$(FLAG_TONE_BUILD)/final.v FLAT_TOP_SPEF=$(FLAG_TONE_RESULTS)/$(TOP_DESIGN).spef \
	  FLAT_TOP_DEF=$(FLAG_TONE_BUILD)/final.def SRAM_TOP_RESULTS=$(FLAG_TONE_RESULTS) || failed=1; \
	$(MAKE) --no-print-directory flag-tone-core-flag || failed=1; \
	exit $$failed
