# Release 1.1: the join abort, as a functional ECO on the released top

ABORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ABORT_BUILD ?= $(ABORT_ROOT)/build/join_initializer_abort
ABORT_SRC = $(ABORT_BUILD)/src
ABORT_SYNTH = $(ABORT_BUILD)/synth
ABORT_PATCHES := $(ABORT_ROOT)/eco/abort/rtl.patch $(ABORT_ROOT)/eco/abort/tb.patch
ABORT_PATCHED_RTL = $(addprefix $(ABORT_SRC)/rtl/top/,$(notdir $(wildcard $(ABORT_ROOT)/rtl/top/*.sv)))

.PHONY: abort-source abort-synth

# Apply the patches to a copy of the released sources
abort-source: $(ABORT_SRC)/applied
$(ABORT_SRC)/applied: $(ABORT_PATCHES) $(wildcard $(ABORT_ROOT)/rtl/*/*.sv) $(ABORT_ROOT)/tb/join_initializer_tb.sv
	@rm -rf $(ABORT_SRC)
	@mkdir -p $(ABORT_SRC)
	@cp -r $(ABORT_ROOT)/rtl $(ABORT_ROOT)/tb $(ABORT_SRC)/
	@for patch_file in $(ABORT_PATCHES); do \
	  patch -s -p1 -d $(ABORT_SRC) < $$patch_file || exit 1; \
	done
	@touch $@
	@echo "abort: patched sources in $(ABORT_SRC)"

# Synthesize the patched top with the release's settings and views
abort-synth: $(ABORT_SYNTH)/$(TOP_DESIGN).v
$(ABORT_SYNTH)/$(TOP_DESIGN).v: private override KIT_DIR = $(TOP_KIT)
$(ABORT_SYNTH)/$(TOP_DESIGN).v: $(ABORT_SRC)/applied $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(TOP_SDC_FUNC) $(TOP_KIT)/macros.txt
	@mkdir -p $(ABORT_SYNTH)
	@echo "synthesis: $(TOP_DESIGN), release 1.1"
	@printf '%s\n' $(filter %/join_pkg.sv,$(TOP_RTL)) $(filter-out %/join_pkg.sv $(ABORT_ROOT)/rtl/top/%,$(TOP_RTL)) \
	  $(sort $(wildcard $(ABORT_SRC)/rtl/top/*.sv)) > $(ABORT_SYNTH)/files.f
	@$(call synthesize,$(TOP_DESIGN),$(ABORT_SYNTH)/files.f,$(TOP_SDC_FUNC),$(ABORT_SYNTH))
	KIT_DIR=$(TOP_RELEASE_KIT) $(ABORT_ROOT)/flow/check_no_withdrawn.sh $@

# Functional ECO of the released top's routed layout
ABORT_RESULTS = $(ABORT_BUILD)/results
ABORT_REPORTS = $(ABORT_BUILD)/reports
ABORT_LOGS = $(ABORT_BUILD)/logs
ABORT_CONES = $(ABORT_BUILD)/cones
ABORT_START_DB ?= $(TOP_RESULTS)/9_finish.odb
ABORT_START_NETLIST ?= $(TOP_RESULTS)/$(TOP_DESIGN).v
ABORT_RELEASE_NETLIST ?= $(TOP_SYNTH)/$(TOP_DESIGN).v
ABORT_NETLIST ?= $(ABORT_SYNTH)/$(TOP_DESIGN).v
ABORT_LIBERTY = $(foreach vt,$(TOP_PNR_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
ABORT_CONE_VIEWS = $(addprefix --liberty ,$(ABORT_LIBERTY)) --lef $(KIT_DIR)/lef/fakeram_256x64.lef \
  --lef $(PARTITION_VIEWS)/join_partition.lef
ABORT_ENV = $(TOP_ENV) RESULTS_DIR=$(ABORT_RESULTS) REPORTS_DIR=$(ABORT_REPORTS) SYNTH_NETLIST=$(ABORT_NETLIST) \
  ECO_START_DB=$(ABORT_START_DB) ECO_EDITS=$(ABORT_CONES)/edits.tcl

.PHONY: abort-cones abort-eco

# The start layout's netlist is written with its database
$(ABORT_START_NETLIST): $(ABORT_START_DB)
	@test -s $@ || { echo "cones: no netlist $@ beside $<"; exit 1; }

# Compare the release's own synthesis with the start layout first: the difference must be empty
$(ABORT_CONES)/self_test.pass: $(ABORT_START_NETLIST) $(ABORT_RELEASE_NETLIST) $(ABORT_ROOT)/scripts/eco_cones.py
	@mkdir -p $(ABORT_CONES)/self_test
	@echo "cones: release synthesis against the start layout"
	@python3 $(ABORT_ROOT)/scripts/eco_cones.py --layout $(ABORT_START_NETLIST) --patched $(ABORT_RELEASE_NETLIST) \
	  $(ABORT_CONE_VIEWS) --expect-empty --edits $(ABORT_CONES)/self_test/edits.tcl \
	  --report $(ABORT_CONES)/self_test/cones.rpt --frozen $(ABORT_CONES)/self_test/frozen.toml \
	  --counts $(ABORT_CONES)/self_test/counts.txt > $(ABORT_CONES)/self_test/cones.log 2>&1 \
	  || { tail -20 $(ABORT_CONES)/self_test/cones.log; exit 1; }
	@tail -1 $(ABORT_CONES)/self_test/cones.log
	@touch $@

# Cone difference of the patched synthesis against the start layout, as an edit file
abort-cones: $(ABORT_CONES)/edits.tcl
$(ABORT_CONES)/edits.tcl: $(ABORT_CONES)/self_test.pass $(ABORT_NETLIST)
	@echo "cones: release 1.1 against the start layout"
	@python3 $(ABORT_ROOT)/scripts/eco_cones.py --layout $(ABORT_START_NETLIST) --patched $(ABORT_NETLIST) \
	  $(ABORT_CONE_VIEWS) --prefix abort --edits $@ --report $(ABORT_CONES)/cones.rpt \
	  --frozen $(ABORT_CONES)/frozen_except.toml --counts $(ABORT_CONES)/counts.txt > $(ABORT_CONES)/cones.log 2>&1 \
	  || { tail -20 $(ABORT_CONES)/cones.log; exit 1; }
	@grep -E "changed|= " $(ABORT_CONES)/cones.log

# Apply it to the routed layout, place, repair, route and finish
abort-eco: $(ABORT_BUILD)/final.def
$(ABORT_RESULTS)/eco_abort.odb: $(ABORT_START_DB) $(ABORT_CONES)/edits.tcl $(TOP_FLOW)/eco_abort.tcl \
  $(TOP_FLOW)/finish_steps.tcl $(TOP_FLOW)/common.tcl $(TOP_FLOW)/merge_gds.py
	@mkdir -p $(ABORT_RESULTS) $(ABORT_REPORTS) $(ABORT_LOGS)
	@echo "stage top eco_abort"
	@$(ABORT_ENV) $(call place_route,$(TOP_FLOW)/eco_abort.tcl,$(ABORT_LOGS)/eco_abort.log)
	@cp $(ABORT_CONES)/cones.rpt $(ABORT_REPORTS)/eco_abort.cones.rpt
	@grep -E "^(eco|scan):|worst slack" $(ABORT_LOGS)/eco_abort.log | grep -v "clocked from"

# Hand-off copies under the names that sign-off reads
$(ABORT_BUILD)/final.def: $(ABORT_RESULTS)/eco_abort.odb
	@cp $(ABORT_RESULTS)/$(TOP_DESIGN).gds $(ABORT_BUILD)/final.gds
	@cp $(ABORT_RESULTS)/$(TOP_DESIGN).v $(ABORT_BUILD)/final.v
	@cp $(ABORT_RESULTS)/eco_abort.def $@
	@echo "hand-off: $(ABORT_BUILD)/final.def, final.gds, final.v"

# Frozen table and goals of the ECO's sign-off configuration, from the cone difference before the ECO runs
# The committed copy must equal the one generated from the current patch; abort-checks compares them.
# Goals: the cells that the patch copies and as many again for repair buffers, exactly the cells that the
# sweep removes, eight nets for each cell allowed, and no start cell moved or resized.
ABORT_FROZEN := $(ABORT_ROOT)/signoff/join_initializer_abort.frozen.toml
ABORT_FROZEN_REASON := the ECO removes the start cells that no longer drive anything once the changed cones are \
copied in; every other start cell stays locked in place and keeps its size
abort_count = $$(sed -n 's/^$(1) = //p' $(ABORT_CONES)/counts.txt)
.PHONY: abort-frozen abort-frozen-check
$(ABORT_CONES)/frozen.toml: $(ABORT_CONES)/edits.tcl
	@added=$(call abort_count,cells_added); removed=$(call abort_count,cells_removed); \
	test -n "$$added" -a -n "$$removed" || { echo "frozen: no counts in $(ABORT_CONES)/counts.txt"; exit 1; }; \
	{ echo "# Generated by make abort-frozen from the cone difference ($(notdir $(ABORT_CONES))/frozen_except.toml and counts.txt), not edited by hand"; \
	  echo "[frozen]"; \
	  echo 'start = "build/join_initializer/final.def"'; \
	  echo 'keep = ["pins", "outline", "placement"]'; \
	  echo 'reason = "$(strip $(ABORT_FROZEN_REASON))"'; \
	  grep -v '^# Generated' $(ABORT_CONES)/frozen_except.toml; \
	  echo; echo "# The patch copies $$added cells and its sweep removes $$removed"; \
	  printf '[[goal]]\nfigure = "cells_added"\nmax = %d\n\n' $$((2 * added)); \
	  printf '[[goal]]\nfigure = "cells_removed"\nmax = %d\n\n' $$removed; \
	  printf '[[goal]]\nfigure = "nets_rerouted"\nmax = %d\n\n' $$((16 * added)); \
	  printf '[[goal]]\nfigure = "cells_moved"\nmax = 0\n\n'; \
	  printf '[[goal]]\nfigure = "cells_resized"\nmax = 0\n'; } > $@
abort-frozen: $(ABORT_CONES)/frozen.toml
	@cp $< $(ABORT_FROZEN)
	@echo "frozen: $(ABORT_FROZEN)"
abort-frozen-check: $(ABORT_CONES)/frozen.toml
	@if cmp -s $< $(ABORT_FROZEN); then echo "frozen: $(notdir $(ABORT_FROZEN)) equals the cone difference, PASS"; \
	else diff $(ABORT_FROZEN) $< | head -20; echo "frozen: $(notdir $(ABORT_FROZEN)) differs from the cone difference, FAIL"; exit 1; fi

# The finished ECO database under the stage name that the view scripts read
$(ABORT_RESULTS)/9_finish.odb: $(ABORT_RESULTS)/eco_abort.odb
	@cp $(ABORT_RESULTS)/eco_abort.odb $@
	@cp $(ABORT_RESULTS)/eco_abort.def $(ABORT_RESULTS)/9_finish.def
	@touch $@ $(ABORT_RESULTS)/9_finish.def

# Abstract and timing views of release 1.1's top, one session a corner
.PHONY: abort-views
abort-views: $(ABORT_RESULTS)/$(TOP_DESIGN).lef $(foreach corner,slow typical fast,$(ABORT_RESULTS)/$(TOP_DESIGN)_$(corner).lib)
$(ABORT_RESULTS)/$(TOP_DESIGN).lef: $(ABORT_RESULTS)/9_finish.odb $(TOP_FLOW)/write_abstract.tcl
	@echo "abstract: $(TOP_DESIGN), release 1.1"
	@$(ABORT_ENV) $(call place_route,$(TOP_FLOW)/write_abstract.tcl,$(ABORT_LOGS)/abstract.log)
$(ABORT_RESULTS)/$(TOP_DESIGN)_%.lib: $(ABORT_RESULTS)/9_finish.odb $(TOP_FLOW)/write_views.tcl $(TOP_SDC_FUNC) \
  $(PARTITION_VIEWS)/$(PART_DESIGN)_%.lib
	@echo "views top, release 1.1: $*"
	@$(ABORT_ENV) VIEW_CORNER=$* $(call place_route,$(TOP_FLOW)/write_views.tcl,$(ABORT_LOGS)/views_$*.log)
