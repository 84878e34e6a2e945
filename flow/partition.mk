# Partition flow

PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PART_ROOT)/tools/tools.mk

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_DIR ?= $(PART_ROOT)/build/kit
PART_BUILD ?= $(PART_ROOT)/build/part
PART_FLOW := $(PART_ROOT)/flow/partition
PART_RESULTS = $(PART_BUILD)/results
PART_REPORTS = $(PART_BUILD)/reports
PART_LOGS = $(PART_BUILD)/logs
PART_HASH = $(PART_BUILD)/hash
PART_SYNTH = $(PART_BUILD)/synth
PART_DESIGN := join_partition
PART_SDC_FUNC := $(PART_ROOT)/constraints/join_partition.func.sdc
PART_SDC_SHIFT := $(PART_ROOT)/constraints/join_partition.shift.sdc

# Top outline, from which the floorplan derives the process-monitor keep-out for its own die size
PART_OUTLINE := $(PART_ROOT)/flow/top/outline.tcl

# Layout settings
PNR_VT ?= LVT RVT SLVT
HOLD_SLACK_MARGIN ?= 10
ROUTE_WNS_LIMIT ?= -50
PLANNED_CELL_AREA ?=

# Netlist of the first stage; a planned netlist may stand in while the RTL is incomplete
PART_NETLIST ?= $(PART_SYNTH)/$(PART_DESIGN).v

PART_RTL = $(sort $(wildcard $(PART_ROOT)/rtl/common/*.sv) $(wildcard $(PART_ROOT)/rtl/partition/*.sv))
PART_COMMON = $(PART_FLOW)/common.tcl $(PART_ROOT)/flow/remove_unloaded.tcl $(PART_ROOT)/flow/spares.tcl $(PART_OUTLINE) $(KIT_DIR)/macros.txt $(PART_SDC_FUNC) $(PART_SDC_SHIFT) \
  $(SET_RC_TCL) $(POST_DETAIL_ROUTE_TCL)

PART_ENV = DESIGN=$(PART_DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) \
  RESULTS_DIR=$(PART_RESULTS) REPORTS_DIR=$(PART_REPORTS) FLOW_DIR=$(PART_FLOW) \
  SDC_FUNC=$(PART_SDC_FUNC) SDC_SHIFT=$(PART_SDC_SHIFT) SYNTH_NETLIST=$(PART_NETLIST) \
  PNR_VT="$(PNR_VT)" OUTLINE_TCL=$(PART_OUTLINE) PLANNED_CELL_AREA=$(PLANNED_CELL_AREA) \
  CTS_ARGS="$(CTS_ARGS)" HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) ROUTE_WNS_LIMIT=$(ROUTE_WNS_LIMIT) \
  SET_RC_TCL=$(SET_RC_TCL) POST_DETAIL_ROUTE_TCL=$(POST_DETAIL_ROUTE_TCL) EXTRACT_TIMING_ARGS="$(EXTRACT_TIMING_ARGS)"

# Settings that each stage's hash holds
PART_COMMON_SETTINGS = $(PART_DESIGN) $(PLATFORM_DIR) $(KIT_DIR) PNR_VT=$(PNR_VT)
PART_SETTINGS_synth = $(PART_DESIGN) $(PLATFORM_DIR) $(KIT_DIR) SYNTH_VT=$(SYNTH_VT)
PART_SETTINGS_1_synth = $(PART_COMMON_SETTINGS)
PART_SETTINGS_2_floorplan = $(PART_COMMON_SETTINGS) PLANNED_CELL_AREA=$(PLANNED_CELL_AREA)
PART_SETTINGS_3_pdn = $(PART_SETTINGS_2_floorplan)
PART_SETTINGS_4_scan_swap = $(PART_COMMON_SETTINGS)
PART_SETTINGS_5_place = $(PART_SETTINGS_2_floorplan)
PART_SETTINGS_6_cts = $(PART_COMMON_SETTINGS) CTS_ARGS=$(CTS_ARGS) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN)
PART_SETTINGS_7_route = $(PART_COMMON_SETTINGS) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) ROUTE_WNS_LIMIT=$(ROUTE_WNS_LIMIT)
PART_SETTINGS_8_eco = $(PART_COMMON_SETTINGS) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) EXTRACT_TIMING_ARGS=$(EXTRACT_TIMING_ARGS)
PART_SETTINGS_9_finish = $(PART_COMMON_SETTINGS) EXTRACT_TIMING_ARGS=$(EXTRACT_TIMING_ARGS)

.PHONY: part-kit part-synth part-floorplan part-pdn part-scan part-place part-cts part-route part-eco part-finish part-views part-picture part-picture-gates part-clean FORCE
FORCE:

# Record a content hash of a stage's inputs and settings, rewritten only when it changes
define record_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit
part-kit: $(KIT_DIR)/macros.txt
$(PART_HASH)/kit.sum: $(PART_ROOT)/flow/kit_setup.sh $(PART_ROOT)/flow/withdrawn_macros.txt FORCE
	$(call record_hash,$(filter-out FORCE,$^),PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR))
$(KIT_DIR)/macros.txt: $(PART_HASH)/kit.sum
	@PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) $(PART_ROOT)/flow/kit_setup.sh

# Synthesis
part-synth: $(PART_RESULTS)/1_synth.odb
$(PART_HASH)/synth.sum: $(PART_RTL) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(PART_SDC_FUNC) $(KIT_DIR)/macros.txt FORCE
	$(call record_hash,$(filter-out FORCE,$^),$(PART_SETTINGS_synth))
$(PART_SYNTH)/$(PART_DESIGN).v: $(PART_HASH)/synth.sum
	@mkdir -p $(PART_SYNTH)
	@echo "synthesis: $(PART_DESIGN)"
	@printf '%s\n' $(filter %/join_pkg.sv,$(PART_RTL)) $(filter-out %/join_pkg.sv,$(filter %_pkg.sv,$(PART_RTL))) \
	  $(filter-out %_pkg.sv,$(PART_RTL)) > $(PART_SYNTH)/files.f
	@$(call synthesize,$(PART_DESIGN),$(PART_SYNTH)/files.f,$(PART_SDC_FUNC),$(PART_SYNTH))
	$(PART_ROOT)/flow/check_no_withdrawn.sh $@

# Layout stages, each from the database of the one before
define part_stage
$(PART_HASH)/$(1).sum: $(PART_FLOW)/$(1).tcl $(PART_COMMON) $(2) FORCE
	$$(call record_hash,$$(filter-out FORCE,$$^),$$(PART_SETTINGS_$(1)))
$(PART_RESULTS)/$(1).odb: $(PART_HASH)/$(1).sum
	@mkdir -p $(PART_RESULTS) $(PART_REPORTS) $(PART_LOGS)
	@echo "stage $(1)"
	@$(PART_ENV) $$(call place_route,$(PART_FLOW)/$(1).tcl,$(PART_LOGS)/$(1).log)
endef
$(eval $(call part_stage,1_synth,$(PART_NETLIST)))
$(eval $(call part_stage,2_floorplan,$(PART_RESULTS)/1_synth.odb))
$(eval $(call part_stage,3_pdn,$(PART_RESULTS)/2_floorplan.odb $(PART_FLOW)/grid.tcl))
$(eval $(call part_stage,4_scan_swap,$(PART_RESULTS)/3_pdn.odb))
$(eval $(call part_stage,5_place,$(PART_RESULTS)/4_scan_swap.odb))
$(eval $(call part_stage,6_cts,$(PART_RESULTS)/5_place.odb $(PART_ROOT)/flow/sram_clocks.tcl))
$(eval $(call part_stage,7_route,$(PART_RESULTS)/6_cts.odb))
$(eval $(call part_stage,8_eco,$(PART_RESULTS)/7_route.odb $(PART_ROOT)/flow/eco.tcl))
$(eval $(call part_stage,9_finish,$(PART_RESULTS)/8_eco.odb))

part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-pdn: $(PART_RESULTS)/3_pdn.odb
part-scan: $(PART_RESULTS)/4_scan_swap.odb
part-place: $(PART_RESULTS)/5_place.odb
part-cts: $(PART_RESULTS)/6_cts.odb
part-route: $(PART_RESULTS)/7_route.odb
part-eco: $(PART_RESULTS)/8_eco.odb
part-finish: $(PART_BUILD)/final.def

# Hand-off copies under the names that sign-off reads
$(PART_BUILD)/final.def: $(PART_RESULTS)/9_finish.odb
	@cp $(PART_SYNTH)/$(PART_DESIGN).v $(PART_BUILD)/synth.v
	@cp $(PART_RESULTS)/$(PART_DESIGN).gds $(PART_BUILD)/final.gds
	@cp $(PART_RESULTS)/9_finish.def $@
	@echo "hand-off: $(PART_BUILD)/synth.v, final.def, final.gds"

# Abstract, written by the finish stage
$(PART_RESULTS)/$(PART_DESIGN).lef: $(PART_RESULTS)/9_finish.odb
	@test -f $@

# Timing views, one session a corner
PART_VIEW_CORNERS := slow typical fast
part-views: $(foreach corner,$(PART_VIEW_CORNERS),$(PART_RESULTS)/$(PART_DESIGN)_$(corner).lib)
$(PART_RESULTS)/$(PART_DESIGN)_%.lib: $(PART_RESULTS)/9_finish.odb $(PART_FLOW)/write_views.tcl $(PART_HASH)/9_finish.sum
	@echo "views: $*"
	@$(PART_ENV) VIEW_CORNER=$* $(call place_route,$(PART_FLOW)/write_views.tcl,$(PART_LOGS)/views_$*.log)

# Picture of the latest stage, drawn by OpenROAD from its DEF
PART_PICTURE_STAGE ?= $(lastword $(basename $(notdir $(wildcard $(PART_RESULTS)/[1-9]_*.def))))
part-picture:
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(PART_RESULTS)/$(PART_PICTURE_STAGE).def \
	  PICTURE_FILE=$(PART_REPORTS)/$(PART_PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(PART_FLOW)/picture.tcl > $(PART_LOGS)/picture.log 2>&1
	@echo "picture: $(PART_REPORTS)/$(PART_PICTURE_STAGE).png"

# Picture of the SRAM gates beside one column of inverse banks, every other cell and signal wire left out
part-picture-gates:
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(PART_RESULTS)/9_finish.def \
	  PICTURE_FILE=$(PART_REPORTS)/sram_gates.png PICTURE_CELLS="*u_sram.u_gate* clkbuf_sram_*" \
	  PICTURE_WIRES="clknet_sram_* *u_sram*" PICTURE_AREA="95 100 140 145" PICTURE_RESOLUTION=0.05 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PART_FLOW)/picture.tcl > $(PART_LOGS)/picture_gates.log 2>&1
	@echo "picture: $(PART_REPORTS)/sram_gates.png"

part-clean:
	rm -rf $(PART_BUILD)/results $(PART_BUILD)/reports $(PART_BUILD)/logs $(PART_BUILD)/hash $(PART_BUILD)/synth
