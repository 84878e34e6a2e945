# Top flow

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TOP_ROOT)/tools/tools.mk

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_DIR ?= $(TOP_ROOT)/build/kit
TOP_BUILD ?= $(TOP_ROOT)/build/join_initializer
TOP_FLOW := $(TOP_ROOT)/flow/top
TOP_RESULTS = $(TOP_BUILD)/results
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_LOGS = $(TOP_BUILD)/logs
TOP_HASH = $(TOP_BUILD)/hash
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_KIT = $(TOP_BUILD)/kit
TOP_RELEASE_KIT := $(KIT_DIR)
TOP_DESIGN := join_initializer
TOP_SDC_FUNC := $(TOP_ROOT)/constraints/join_initializer.func.sdc
TOP_SDC_SHIFT := $(TOP_ROOT)/constraints/join_initializer.shift.sdc

# Hardened partition: its abstract and its slow, fast and typical timing views
PARTITION_VIEWS ?= $(TOP_ROOT)/build/join_partition
PARTITION_FILES = $(PARTITION_VIEWS)/join_partition.lef $(PARTITION_VIEWS)/join_partition_slow.lib \
  $(PARTITION_VIEWS)/join_partition_fast.lib

# Layout settings
# The layout reads every Vt that synthesis may have used.
TOP_PNR_VT ?= $(SYNTH_VT)

TOP_NETLIST ?= $(TOP_SYNTH)/$(TOP_DESIGN).v
TOP_RTL = $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv) $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_COMMON = $(TOP_FLOW)/common.tcl $(TOP_ROOT)/flow/remove_unloaded.tcl $(TOP_ROOT)/flow/spares.tcl $(TOP_FLOW)/outline.tcl $(KIT_DIR)/macros.txt $(PARTITION_FILES) \
  $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)

TOP_ENV = DESIGN=$(TOP_DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) \
  PARTITION_VIEWS=$(PARTITION_VIEWS) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) \
  FLOW_DIR=$(TOP_FLOW) SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) SYNTH_NETLIST=$(TOP_NETLIST) \
  PNR_VT="$(TOP_PNR_VT)" CTS_ARGS="$(CTS_ARGS)" EXTRACT_TIMING_ARGS="$(EXTRACT_TIMING_ARGS)"

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-cts top-route top-eco top-finish check-floorplan top-check spare-check-selftest \
  partition-check top-sources top-picture top-clean FORCE
FORCE:

# Record a content hash of a stage's inputs and settings, rewritten only when it changes
define top_record_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis, with the partition as a hardened block beside the release's macros
$(TOP_KIT)/macros.txt: $(KIT_DIR)/macros.txt $(PARTITION_FILES)
	@rm -rf $(TOP_KIT)
	@mkdir -p $(TOP_KIT)/lef $(TOP_KIT)/lib
	@cp $(KIT_DIR)/lef/*.lef $(TOP_KIT)/lef/
	@cp $(KIT_DIR)/lib/*.lib $(TOP_KIT)/lib/
	@cp $(PARTITION_VIEWS)/join_partition.lef $(TOP_KIT)/lef/join_partition.lef
	@cp $(PARTITION_VIEWS)/join_partition_slow.lib $(TOP_KIT)/lib/join_partition.lib
	@{ cat $(KIT_DIR)/macros.txt; echo join_partition; } > $@

top-synth: $(TOP_RESULTS)/1_synth.odb
$(TOP_HASH)/synth.sum: $(TOP_RTL) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(TOP_SDC_FUNC) $(TOP_KIT)/macros.txt FORCE
	$(call top_record_hash,$(filter-out FORCE,$^),SYNTH_VT=$(SYNTH_VT))
$(TOP_SYNTH)/$(TOP_DESIGN).v: private override KIT_DIR = $(TOP_KIT)
$(TOP_SYNTH)/$(TOP_DESIGN).v: $(TOP_HASH)/synth.sum
	@mkdir -p $(TOP_SYNTH)
	@echo "synthesis: $(TOP_DESIGN)"
	@printf '%s\n' $(filter %/join_pkg.sv,$(TOP_RTL)) $(filter-out %/join_pkg.sv,$(TOP_RTL)) > $(TOP_SYNTH)/files.f
	@$(call synthesize,$(TOP_DESIGN),$(TOP_SYNTH)/files.f,$(TOP_SDC_FUNC),$(TOP_SYNTH))
	KIT_DIR=$(TOP_RELEASE_KIT) $(TOP_ROOT)/flow/check_no_withdrawn.sh $@

# Layout stages, each from the database of the one before
define top_stage
$(TOP_HASH)/$(1).sum: $(TOP_FLOW)/$(1).tcl $(TOP_COMMON) $(2) FORCE
	$$(call top_record_hash,$$(filter-out FORCE,$$^),$$(TOP_ENV))
$(TOP_RESULTS)/$(1).odb: $(TOP_HASH)/$(1).sum
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	@echo "stage top $(1)"
	@$(TOP_ENV) $$(call place_route,$(TOP_FLOW)/$(1).tcl,$(TOP_LOGS)/$(1).log)
endef
$(eval $(call top_stage,1_synth,$(TOP_NETLIST)))
$(eval $(call top_stage,2_floorplan,$(TOP_RESULTS)/1_synth.odb))
$(eval $(call top_stage,3_pdn,$(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/grid.tcl))
$(eval $(call top_stage,4_scan_swap,$(TOP_RESULTS)/3_pdn.odb))
$(eval $(call top_stage,5_place,$(TOP_RESULTS)/4_scan_swap.odb))
$(eval $(call top_stage,6_cts,$(TOP_RESULTS)/5_place.odb $(TOP_ROOT)/flow/sram_clocks.tcl))
$(eval $(call top_stage,7_route,$(TOP_RESULTS)/6_cts.odb))
$(eval $(call top_stage,8_eco,$(TOP_RESULTS)/7_route.odb $(TOP_ROOT)/flow/eco.tcl $(TOP_ROOT)/flow/sram_clocks.tcl))
$(eval $(call top_stage,9_finish,$(TOP_RESULTS)/8_eco.odb $(TOP_FLOW)/merge_gds.py $(PARTITION_VIEWS)/join_partition.gds))

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-pdn: $(TOP_RESULTS)/3_pdn.odb
top-scan: $(TOP_RESULTS)/4_scan_swap.odb
top-place: $(TOP_RESULTS)/5_place.odb
top-cts: $(TOP_RESULTS)/6_cts.odb
top-route: $(TOP_RESULTS)/7_route.odb
top-eco: $(TOP_RESULTS)/8_eco.odb
top-finish: $(TOP_BUILD)/final.def

# Hand-off copies under the names that sign-off reads
$(TOP_BUILD)/final.def: $(TOP_RESULTS)/9_finish.odb
	@cp $(TOP_RESULTS)/$(TOP_DESIGN).gds $(TOP_BUILD)/final.gds
	@cp $(TOP_RESULTS)/$(TOP_DESIGN).v $(TOP_BUILD)/final.v
	@cp $(TOP_RESULTS)/9_finish.def $@
	@echo "hand-off: $(TOP_BUILD)/final.def, final.gds, final.v"

# Floorplan and scan targets, each level on its latest layout from placement on, read by OpenROAD from its DEF
# A level with no placed layout fails, as the check does on any file it cannot read.
TOP_CHECK_DEF ?= $(lastword $(sort $(wildcard $(TOP_RESULTS)/[5-9]_*.def)))
PARTITION_CHECK_DEF ?= $(lastword $(sort $(wildcard $(PART_RESULTS)/[5-9]_*.def)))
check-floorplan: top-check partition-check spare-check-selftest
top-check:
	@mkdir -p $(TOP_LOGS)
	@$(TOP_ENV) CHECK_LEVEL=top CHECK_DEF=$(or $(TOP_CHECK_DEF),$(TOP_RESULTS)/5_place.def) SPARE_RECORD=$(TOP_RESULTS)/2_floorplan.spares \
	  openroad -no_splash -exit $(TOP_ROOT)/flow/check_floorplan.tcl > $(TOP_LOGS)/check_top.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check:|     )" $(TOP_LOGS)/check_top.log; exit $$status
partition-check:
	@mkdir -p $(TOP_LOGS)
	@$(TOP_ENV) CHECK_LEVEL=partition CHECK_DEF=$(or $(PARTITION_CHECK_DEF),$(PART_RESULTS)/5_place.def) SPARE_RECORD=$(PART_RESULTS)/2_floorplan.spares \
	  openroad -no_splash -exit $(TOP_ROOT)/flow/check_floorplan.tcl > $(TOP_LOGS)/check_partition.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check:|     )" $(TOP_LOGS)/check_partition.log; exit $$status

# Self-test of the spare checks: the partition's layout without its south-west cluster must fail both the cluster count and the reach
SPARE_DROP_CLUSTER ?= 00
spare-check-selftest:
	@mkdir -p $(TOP_LOGS)
	@$(TOP_ENV) CHECK_LEVEL=partition CHECK_DEF=$(or $(PARTITION_CHECK_DEF),$(PART_RESULTS)/5_place.def) \
	  DROP_CLUSTER=$(SPARE_DROP_CLUSTER) DROP_DEF=$(TOP_LOGS)/partition_without_spare_$(SPARE_DROP_CLUSTER).def \
	  openroad -no_splash -exit $(TOP_ROOT)/flow/checks/drop_spare_cluster.tcl > $(TOP_LOGS)/drop_spare.log 2>&1 \
	  || { tail -5 $(TOP_LOGS)/drop_spare.log; exit 1; }
	@grep "^drop:" $(TOP_LOGS)/drop_spare.log
	@$(TOP_ENV) CHECK_LEVEL=partition CHECK_DEF=$(TOP_LOGS)/partition_without_spare_$(SPARE_DROP_CLUSTER).def \
	  SPARE_RECORD=$(PART_RESULTS)/2_floorplan.spares \
	  openroad -no_splash -exit $(TOP_ROOT)/flow/check_floorplan.tcl > $(TOP_LOGS)/check_spare_selftest.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) +spare_" $(TOP_LOGS)/check_spare_selftest.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL spare_clusters" $(TOP_LOGS)/check_spare_selftest.log && grep -q "^FAIL spare_reach" $(TOP_LOGS)/check_spare_selftest.log; then \
	    echo "spare check self-test: PASS, the layout without cluster $(SPARE_DROP_CLUSTER) fails"; \
	  else echo "spare check self-test: FAIL, status $$status on the layout without cluster $(SPARE_DROP_CLUSTER)"; exit 1; fi

# List of the spare clusters for the integration notes, from both levels' floorplan records and final layouts
SPARE_LIST := $(TOP_ROOT)/doc/spare_clusters.rst
.PHONY: spare-list
spare-list: $(PART_RESULTS)/9_finish.def $(TOP_RESULTS)/9_finish.def
	python3 $(TOP_ROOT)/scripts/spare_list.py --partition $(PART_RESULTS)/2_floorplan.spares $(PART_RESULTS)/9_finish.def \
	  --top $(TOP_RESULTS)/2_floorplan.spares $(TOP_RESULTS)/9_finish.def --out $(SPARE_LIST) $(if $(SPARE_LIST_RUN),--run $(SPARE_LIST_RUN))

# Bump feed points of the supply mesh, as signoff power.sources in a file that the configuration includes
TOP_SOURCES_FILE ?= $(TOP_ROOT)/signoff/join_initializer.power.toml
top-sources: $(TOP_RESULTS)/3_pdn.def
	@$(TOP_ENV) GRID_DEF=$< SOURCES_FILE=$(TOP_SOURCES_FILE) \
	  openroad -no_splash -exit $(TOP_FLOW)/power_sources.tcl > $(TOP_LOGS)/power_sources.log 2>&1 \
	  || { tail -5 $(TOP_LOGS)/power_sources.log; exit 1; }
	@grep "^sources:" $(TOP_LOGS)/power_sources.log
	@echo "sources: $(TOP_SOURCES_FILE)"

# Picture of the latest stage
TOP_PICTURE_STAGE ?= $(lastword $(basename $(notdir $(wildcard $(TOP_RESULTS)/[1-9]_*.def))))
top-picture:
	$(TOP_ENV) PICTURE_DEF=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).def PICTURE_FILE=$(TOP_REPORTS)/$(TOP_PICTURE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
	@echo "picture: $(TOP_REPORTS)/$(TOP_PICTURE_STAGE).png"

top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS) $(TOP_HASH) $(TOP_SYNTH) $(TOP_KIT)
