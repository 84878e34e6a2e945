# Hand-off views

HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_LOGS := $(ROOT)/build/handoff_logs
HANDOFF_FLOW := $(ROOT)/flow/handoff
HANDOFF_LEVELS := $(PART_DESIGN) $(TOP_DESIGN)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_VT := $(sort $(PNR_VT) $(TOP_PNR_VT))

# Views of one level, each in the level's own folder
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .odb .def \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) \
  $(HANDOFF_DIR)/$(1)/macros.txt
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff handoff-check top-views handoff-files handoff-manifest

# Every view of both levels, and the manifest of their checksums
handoff: layout $(HANDOFF_FILES)
	@bash $(ROOT)/scripts/handoff_manifest.sh $(HANDOFF_DIR)

# Top abstract and timing views, one session a corner
top-views: $(TOP_RESULTS)/$(TOP_DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_RESULTS)/$(TOP_DESIGN)_$(corner).lib)
$(TOP_RESULTS)/$(TOP_DESIGN).lef: $(TOP_RESULTS)/9_finish.odb $(TOP_FLOW)/write_abstract.tcl
	@echo "abstract: $(TOP_DESIGN)"
	@$(TOP_ENV) $(call place_route,$(TOP_FLOW)/write_abstract.tcl,$(TOP_LOGS)/abstract.log)
$(TOP_RESULTS)/$(TOP_DESIGN)_%.lib: $(TOP_RESULTS)/9_finish.odb $(TOP_FLOW)/write_views.tcl $(TOP_SDC_FUNC) \
  $(PARTITION_VIEWS)/$(PART_DESIGN)_%.lib
	@echo "views top: $*"
	@$(TOP_ENV) VIEW_CORNER=$* $(call place_route,$(TOP_FLOW)/write_views.tcl,$(TOP_LOGS)/views_$*.log)

# Copy a view into its folder: the copy, its source, and the file whose rule makes the source
define handoff_copy
$(1): $(3)
	@mkdir -p $$(dir $$@)
	@cp $(2) $$@
	@echo "handoff: $$(subst $(HANDOFF_DIR)/,,$$@)"

endef

# Views of one level from its results folder, with its parasitics written afresh for each corner
define handoff_level
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).gds,$(2)/$(1).gds,$(2)/9_finish.odb)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).v,$(2)/$(1).v,$(2)/9_finish.odb)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).def,$(2)/9_finish.def,$(2)/9_finish.odb)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).odb,$(2)/9_finish.odb,$(2)/9_finish.odb)
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).lef,$(2)/$(1).lef,$(2)/$(1).lef)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib,$(2)/$(1)_$(corner).lib,$(2)/$(1)_$(corner).lib))
$(foreach mode,$(HANDOFF_MODES),$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc,$(ROOT)/constraints/$(1).$(mode).sdc,$(ROOT)/constraints/$(1).$(mode).sdc))
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/macros.txt,$(KIT_DIR)/macros.txt,$(KIT_DIR)/macros.txt)
$(HANDOFF_DIR)/$(1)/$(1)_slow.spef: $(2)/9_finish.odb $(HANDOFF_FLOW)/write_spef.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1) $(3)
	@echo "handoff: $(1) parasitics"
	@DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(2) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) \
	  $$(call place_route,$(HANDOFF_FLOW)/write_spef.tcl,$(3)/handoff_spef.log)
$(HANDOFF_DIR)/$(1)/$(1)_typical.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef: $(HANDOFF_DIR)/$(1)/$(1)_slow.spef
	@test -f $$@
endef
$(eval $(call handoff_level,$(PART_DESIGN),$(PART_RESULTS),$(PART_LOGS)))
# The top's views come from the FLAG_TONE metal-only ECO of the finished top
$(eval $(call handoff_level,$(TOP_DESIGN),$(FLAG_TONE_RESULTS),$(FLAG_TONE_LOGS)))

# Read every view back in the tool that consumes it
# Each check reads what the folder holds and builds nothing, so a missing view fails. Every check runs.
HANDOFF_CHECKS := handoff-files handoff-manifest $(foreach level,$(HANDOFF_LEVELS), \
  $(addsuffix -$(level),handoff-abstract handoff-gds handoff-liberty handoff-netlist handoff-database))
handoff-check:
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "handoff-check: $$check FAILED"; failed=$$((failed + 1)); }; \
	done; \
	echo "handoff-check: $$(($(words $(HANDOFF_CHECKS)) - failed)) passed, $$failed failed"; \
	exit $$((failed > 0))

HANDOFF_LINES := ^(PASS|FAIL|check:|liberty:|netlist:|database:|Error|\[ERROR)
HANDOFF_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) PNR_VT="$(HANDOFF_VT)"
HANDOFF_ENV_$(PART_DESIGN) := SUPPLY_LAYER=M6
HANDOFF_ENV_$(TOP_DESIGN) = SUPPLY_LAYER=M9 PARTITION_LEF=$(HANDOFF_DIR)/$(PART_DESIGN)/$(PART_DESIGN).lef PARTITION_COPIES=4 \
  BLOCK_VIEWS=$(HANDOFF_DIR)/$(PART_DESIGN)
HANDOFF_GDS_$(TOP_DESIGN) = -rd copies=4 -rd partition_gds=$(HANDOFF_DIR)/$(PART_DESIGN)/$(PART_DESIGN).gds

handoff-files:
	@echo "handoff-check: files in $(HANDOFF_DIR)"
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "FAIL: $$file is missing or empty"; missing=$$((missing + 1)); }; \
	done; \
	echo "files: $(words $(HANDOFF_FILES)) views, $$missing missing"; \
	exit $$((missing > 0))

handoff-manifest:
	@echo "handoff-check: checksums in $(HANDOFF_DIR)/MANIFEST"
	@bash $(ROOT)/scripts/handoff_manifest.sh $(HANDOFF_DIR) --check

# Abstract and DEF in OpenROAD, with the macro list
handoff-abstract-%:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff-check: $* abstract and DEF"
	@DESIGN=$* HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$* $(HANDOFF_CHECK_ENV) $(HANDOFF_ENV_$*) \
	  openroad -no_splash -exit $(HANDOFF_FLOW)/check_abstract.tcl > $(HANDOFF_LOGS)/$*_abstract.log 2>&1; \
	  status=$$?; grep -E "$(HANDOFF_LINES)" $(HANDOFF_LOGS)/$*_abstract.log; exit $$status

# GDS in KLayout
handoff-gds-%:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff-check: $* GDS"
	@klayout -zz -r $(HANDOFF_FLOW)/check_gds.py -rd gds=$(HANDOFF_DIR)/$*/$*.gds -rd design=$* -rd copies=0 \
	  $(HANDOFF_GDS_$*) > $(HANDOFF_LOGS)/$*_gds.log 2>&1; \
	  status=$$?; grep -E "$(HANDOFF_LINES)" $(HANDOFF_LOGS)/$*_gds.log; exit $$status

# Liberty of each corner in OpenSTA, in each mode's constraints
handoff-liberty-%:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff-check: $* Liberty and SDC"
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_LOGS)/$*_liberty_$${corner}_$$mode.log; \
	    DESIGN=$* HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$* VIEW_CORNER=$$corner VIEW_MODE=$$mode $(HANDOFF_CHECK_ENV) \
	      sta -no_splash -exit $(HANDOFF_FLOW)/check_liberty.tcl > $$log 2>&1 || failed=1; \
	    grep -E "$(HANDOFF_LINES)" $$log; \
	  done; \
	done; \
	exit $$failed

# Netlist and parasitics of every corner in the router's timer
handoff-netlist-%:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff-check: $* netlist and SPEF"
	@DESIGN=$* HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$* $(HANDOFF_CHECK_ENV) $(HANDOFF_ENV_$*) \
	  $(call place_route,$(HANDOFF_FLOW)/check_netlist.tcl,$(HANDOFF_LOGS)/$*_netlist.log)
	@grep -E "$(HANDOFF_LINES)" $(HANDOFF_LOGS)/$*_netlist.log

# Database in the router
handoff-database-%:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff-check: $* database"
	@DESIGN=$* HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$* $(call place_route,$(HANDOFF_FLOW)/check_database.tcl,$(HANDOFF_LOGS)/$*_database.log)
	@grep -E "$(HANDOFF_LINES)" $(HANDOFF_LOGS)/$*_database.log
