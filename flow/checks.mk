# Project checks beside sign-off

ifndef CHECKS_ROOT
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS := $(CHECKS_ROOT)/flow/checks
CHECK_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECK_SEED ?= 1
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS = $(sort $(wildcard $(CHECKS_ROOT)/rtl/models/*.sv))

# Last netlist of each level: the finished one, or else one written from the routed database
# A netlist of any other stage can be named as $(CHECK_BUILD)/partition/STAGE.v or $(CHECK_BUILD)/top/STAGE.v,
# which the rules below write.
LAST_PART_NETLIST = $(or $(wildcard $(PART_RESULTS)/$(PART_DESIGN).v),$(CHECK_BUILD)/partition/7_route.v)
LAST_TOP_NETLIST = $(or $(wildcard $(TOP_RESULTS)/$(TOP_DESIGN).v),$(CHECK_BUILD)/top/7_route.v)
CHECK_PART_NETLIST ?= $(LAST_PART_NETLIST)
CHECK_TOP_NETLIST ?= $(LAST_TOP_NETLIST)
CHECK_PART_STITCH_LOG ?= $(PART_LOGS)/5_place.log
CHECK_TOP_STITCH_LOG ?= $(TOP_LOGS)/5_place.log

# Flat timing inputs
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/$(TOP_DESIGN).spef
FLAT_PART_NETLIST ?= $(CHECK_PART_NETLIST)
FLAT_PART_SPEF ?= $(PART_RESULTS)/$(PART_DESIGN).spef
FLAT_TOP_DEF ?= $(TOP_RESULTS)/9_finish.def
FLAT_PART_LEF ?= $(PART_RESULTS)/$(PART_DESIGN).lef
FLAT_MODES := func shift
FLAT_VT ?= LVT RVT SLVT

CHECK_DIR_partition = $(CHECK_BUILD)/partition
CHECK_DIR_top = $(CHECK_BUILD)/top

.PHONY: path-classes scan-shift-partition scan-shift-top reset-check-partition reset-check-partition-rtl \
  reset-check-top reset-check-top-rtl flat-timing rebank-paths ir-estimate checks-partition checks-top

# Cell models of every threshold flavour
$(CHECK_BUILD)/cells.v: $(CHECKS)/cell_models.sh
	@mkdir -p $(dir $@)
	@$(CHECKS)/cell_models.sh $(CELL_MODEL_DIR) $@

# Netlist of any stage's database, for checks ahead of the final one
$(CHECK_BUILD)/partition/%.v: $(PART_RESULTS)/%.odb $(CHECKS)/write_netlist.tcl
	@mkdir -p $(dir $@)
	@NETLIST_DB=$< NETLIST_FILE=$@ $(call place_route,$(CHECKS)/write_netlist.tcl,$(basename $@).netlist.log)
	@echo "netlist: $@"
$(CHECK_BUILD)/top/%.v: $(TOP_RESULTS)/%.odb $(CHECKS)/write_netlist.tcl
	@mkdir -p $(dir $@)
	@NETLIST_DB=$< NETLIST_FILE=$@ $(call place_route,$(CHECKS)/write_netlist.tcl,$(basename $@).netlist.log)
	@echo "netlist: $@"

# Trace a level's chains, and compare its own flops with the stitching report where the flow wrote one
# Arguments: level, netlist, stitching log, block cells with their chain reports
define trace_chains
	@mkdir -p $(CHECK_DIR_$(1))
	@tclsh $(CHECKS)/scan_chains.tcl $(2) $(CHECK_DIR_$(1))/chains.txt $(4)
	@if [ -f $(3) ]; then \
	  stitched=$$(sed -n 's/^scan: .* in chains of //p' $(3) | tail -1 | tr -d ','); \
	  traced=$$(cut -d' ' -f4 $(CHECK_DIR_$(1))/chains.txt | tr '\n' ' ' | sed 's/ $$//'); \
	  if [ "$$traced" != "$$stitched" ]; then \
	    echo "scan shift $(1): FAIL, flops of this level traced $$traced, stitching report '$$stitched'"; exit 1; fi; \
	  echo "scan shift $(1): traced chains match the stitching report ($$stitched)"; \
	else echo "scan shift $(1): no stitching report $(3), lengths from the netlist alone"; fi
endef

# Run one bench: level, file list, top, defines, plusargs
define run_bench
	@{ $(call simulate_cells,$(2),$(3),$(CHECK_SEED),$(4)) $(5) || echo $$? > $(2).status; } 2>&1 \
	  | tee $(basename $(2)).log | grep -v 'warning'; \
	test ! -f $(2).status || { rm -f $(2).status; exit 1; }
endef

# Scan shift through every chain of the partition
scan-shift-partition: $(CHECK_BUILD)/cells.v $(CHECK_PART_NETLIST)
	@echo "scan shift partition: $(CHECK_PART_NETLIST)"
	@test -s $(CHECK_PART_NETLIST) || { echo "scan shift partition: FAIL, no netlist $(CHECK_PART_NETLIST)"; exit 1; }
	$(call trace_chains,partition,$(CHECK_PART_NETLIST),$(CHECK_PART_STITCH_LOG),)
	@printf '%s\n' $< $(SRAM_MODELS) $(CHECK_PART_NETLIST) $(CHECKS)/scan_shift_tb.sv > $(CHECK_DIR_partition)/scan_shift.f
	$(call run_bench,partition,$(CHECK_DIR_partition)/scan_shift.f,scan_shift_tb,,+chains=$(CHECK_DIR_partition)/chains.txt)

# Scan shift through the top, with each partition copy's chains in its own netlist
scan-shift-top: $(CHECK_BUILD)/cells.v $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)
	@echo "scan shift top: $(CHECK_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@test -s $(CHECK_TOP_NETLIST) || { echo "scan shift top: FAIL, no netlist $(CHECK_TOP_NETLIST)"; exit 1; }
	@test -s $(CHECK_PART_NETLIST) || { echo "scan shift top: FAIL, no netlist $(CHECK_PART_NETLIST)"; exit 1; }
	$(call trace_chains,partition,$(CHECK_PART_NETLIST),$(CHECK_PART_STITCH_LOG),)
	$(call trace_chains,top,$(CHECK_TOP_NETLIST),$(CHECK_TOP_STITCH_LOG),$(PART_DESIGN) $(CHECK_DIR_partition)/chains.txt)
	@printf '%s\n' $< $(SRAM_MODELS) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(CHECKS)/scan_shift_tb.sv \
	  > $(CHECK_DIR_top)/scan_shift.f
	$(call run_bench,top,$(CHECK_DIR_top)/scan_shift.f,scan_shift_tb,LEVEL_TOP,+chains=$(CHECK_DIR_top)/chains.txt)

# Reset from unknown clocks, resets and inputs, on the netlist and on the RTL
check_rtl = $(filter %/join_pkg.sv,$(1)) $(filter-out %/join_pkg.sv,$(filter %_pkg.sv,$(1))) $(filter-out %_pkg.sv,$(1))

reset-check-partition: $(CHECK_BUILD)/cells.v $(CHECK_PART_NETLIST)
	@echo "reset check partition: $(CHECK_PART_NETLIST)"
	@test -s $(CHECK_PART_NETLIST) || { echo "reset check partition: FAIL, no netlist $(CHECK_PART_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR_partition)
	@printf '%s\n' $< $(SRAM_MODELS) $(CHECK_PART_NETLIST) $(CHECKS)/reset_check_tb.sv > $(CHECK_DIR_partition)/reset_netlist.f
	$(call run_bench,partition,$(CHECK_DIR_partition)/reset_netlist.f,reset_check_tb,,)

reset-check-partition-rtl: $(CHECK_BUILD)/cells.v
	@echo "reset check partition: RTL"
	@mkdir -p $(CHECK_DIR_partition)
	@printf '%s\n' $(call check_rtl,$(PART_RTL)) $(SRAM_MODELS) $< $(CHECKS)/reset_check_tb.sv > $(CHECK_DIR_partition)/reset_rtl.f
	$(call run_bench,partition,$(CHECK_DIR_partition)/reset_rtl.f,reset_check_tb,,)

reset-check-top: $(CHECK_BUILD)/cells.v $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)
	@echo "reset check top: $(CHECK_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@test -s $(CHECK_TOP_NETLIST) || { echo "reset check top: FAIL, no netlist $(CHECK_TOP_NETLIST)"; exit 1; }
	@test -s $(CHECK_PART_NETLIST) || { echo "reset check top: FAIL, no netlist $(CHECK_PART_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR_top)
	@printf '%s\n' $< $(SRAM_MODELS) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(CHECKS)/reset_check_tb.sv \
	  > $(CHECK_DIR_top)/reset_netlist.f
	$(call run_bench,top,$(CHECK_DIR_top)/reset_netlist.f,reset_check_tb,LEVEL_TOP,)

reset-check-top-rtl: $(CHECK_BUILD)/cells.v
	@echo "reset check top: RTL"
	@mkdir -p $(CHECK_DIR_top)
	@printf '%s\n' $(call check_rtl,$(sort $(TOP_RTL) $(PART_RTL))) $(SRAM_MODELS) $< $(CHECKS)/reset_check_tb.sv \
	  > $(CHECK_DIR_top)/reset_rtl.f
	$(call run_bench,top,$(CHECK_DIR_top)/reset_rtl.f,reset_check_tb,LEVEL_TOP,)

# Flat timing of the routed top with the partition's parasitics on each copy, one session a mode
flat-timing: $(CHECK_TOP_NETLIST) $(FLAT_PART_NETLIST) $(CHECKS)/flat_timing.tcl $(CHECKS)/clock_tree.tcl
	@mkdir -p $(CHECK_BUILD)/flat
	@failed=0; for mode in $(FLAT_MODES); do \
	  echo "flat timing $$mode: $(CHECK_TOP_NETLIST) with $(FLAT_PART_NETLIST)"; \
	  ( FLAT_MODE=$$mode FLAT_SDC=$(CHECKS_ROOT)/constraints/$(TOP_DESIGN).$$mode.sdc FLAT_TOP=$(TOP_DESIGN) \
	    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_PARTITION_NETLIST=$(FLAT_PART_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PART_SPEF) \
	    FLAT_PARTITIONS="u_partition0 u_partition1 u_partition2 u_partition3" FLAT_REPORTS=$(CHECK_BUILD)/flat FLAT_CLOCK_TREE=$(CHECKS)/clock_tree.tcl \
	    FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_PARTITION_LEF=$(FLAT_PART_LEF) \
	    FLAT_VT="$(FLAT_VT)" PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) \
	    $(call place_route,$(CHECKS)/flat_timing.tcl,$(CHECK_BUILD)/flat/$$mode.log) ); \
	  status=$$?; grep -E "^(flat timing|clock tree)" $(CHECK_BUILD)/flat/$$mode.log; \
	  if [ $$status -ne 0 ]; then grep -q "^flat timing $$mode: FAIL" $(CHECK_BUILD)/flat/$$mode.log \
	    || echo "flat timing $$mode: FAIL, the session stopped, see $(CHECK_BUILD)/flat/$$mode.log"; failed=1; fi; \
	done; exit $$failed

# Read paths of the rebanked buffers on the partition's final layout
rebank-paths: $(PART_RESULTS)/9_finish.odb $(CHECKS)/rebank_paths.tcl
	@mkdir -p $(CHECK_DIR_partition)
	@$(PART_ENV) REBANK_DB=$< REBANK_SPEF=$(PART_RESULTS)/$(PART_DESIGN).spef REBANK_REPORTS=$(CHECK_DIR_partition) \
	  $(call place_route,$(CHECKS)/rebank_paths.tcl,$(CHECK_DIR_partition)/rebank.log); \
	  status=$$?; grep "^rebank" $(CHECK_DIR_partition)/rebank.log; exit $$status

# Setup at SS and hold at FF of each level's final layout by path class, for the run records
path-classes: $(PART_RESULTS)/9_finish.odb $(TOP_RESULTS)/9_finish.odb $(CHECKS)/path_classes.tcl
	@mkdir -p $(CHECK_DIR_partition) $(CHECK_DIR_top)
	@for corner in slow fast; do \
	  $(PART_ENV) CLASS_LEVEL=partition CLASS_CORNER=$$corner CLASS_WINDOW=100 CLASS_DB=$(PART_RESULTS)/9_finish.odb \
	    CLASS_SPEF=$(PART_RESULTS)/$(PART_DESIGN).spef CLASS_REPORTS=$(CHECK_DIR_partition) \
	    $(call place_route,$(CHECKS)/path_classes.tcl,$(CHECK_DIR_partition)/path_classes_$$corner.log) || exit 1; \
	  grep "^path classes" $(CHECK_DIR_partition)/path_classes_$$corner.log; \
	  $(TOP_ENV) CLASS_LEVEL=top CLASS_CORNER=$$corner CLASS_WINDOW=100 CLASS_DB=$(TOP_RESULTS)/9_finish.odb \
	    CLASS_SPEF=$(TOP_RESULTS)/$(TOP_DESIGN).spef CLASS_REPORTS=$(CHECK_DIR_top) \
	    $(call place_route,$(CHECKS)/path_classes.tcl,$(CHECK_DIR_top)/path_classes_$$corner.log) || exit 1; \
	  grep "^path classes" $(CHECK_DIR_top)/path_classes_$$corner.log; \
	done

# Static drop estimate of the partition's grid, with the workload's instance power of the last sign-off run if there is one
IR_POWER ?= $(wildcard $(CHECKS_ROOT)/build/signoff/join_partition/power/instances.tsv)
ir-estimate: $(PART_RESULTS)/9_finish.odb $(CHECKS)/ir_estimate.tcl
	@mkdir -p $(CHECK_DIR_partition)
	@$(PART_ENV) IR_DB=$< IR_OUT=$(CHECK_DIR_partition) IR_POWER=$(IR_POWER) \
	  $(call place_route,$(CHECKS)/ir_estimate.tcl,$(CHECK_DIR_partition)/ir_estimate.log); \
	  status=$$?; grep -E "^ir estimate|Percentage drop" $(CHECK_DIR_partition)/ir_estimate.log; exit $$status

# SRAM clock gates of each level's final layout, and the self-test with one SRAM hung ungated, which must fail
.PHONY: sram-clocks-partition sram-clocks-top sram-clocks-selftest
sram-clocks-partition: $(PART_RESULTS)/9_finish.odb $(CHECKS)/sram_clocks.tcl
	@mkdir -p $(CHECK_DIR_partition)
	@failed=0; for corner in slow fast; do \
	  ( $(PART_ENV) SRAM_CHECK_DB=$< SRAM_CHECK_MASTERS="fakeram7_128x64 fakeram_256x64" SRAM_CHECK_CORNER=$$corner \
	    SRAM_CHECK_SPEF=$(PART_RESULTS)/$(PART_DESIGN).spef \
	    $(call place_route,$(CHECKS)/sram_clocks.tcl,$(CHECK_DIR_partition)/sram_clocks_$$corner.log) ) || failed=1; \
	  grep "^sram clocks" $(CHECK_DIR_partition)/sram_clocks_$$corner.log; \
	done; exit $$failed

SRAM_TOP_RESULTS ?= $(TOP_RESULTS)
sram-clocks-top: $(SRAM_TOP_RESULTS)/9_finish.odb $(CHECKS)/sram_clocks.tcl
	@mkdir -p $(CHECK_DIR_top)
	@failed=0; for corner in slow fast; do \
	  ( $(TOP_ENV) SRAM_CHECK_DB=$< SRAM_CHECK_MASTERS=fakeram_256x64 SRAM_CHECK_CORNER=$$corner \
	    SRAM_CHECK_SPEF=$(SRAM_TOP_RESULTS)/$(TOP_DESIGN).spef \
	    $(call place_route,$(CHECKS)/sram_clocks.tcl,$(CHECK_DIR_top)/sram_clocks_$$corner.log) ) || failed=1; \
	  grep "^sram clocks" $(CHECK_DIR_top)/sram_clocks_$$corner.log; \
	done; exit $$failed

# Setup slack into the partition's SRAM gate enables, at placement and on the final layout
.PHONY: sram-enables
sram-enables: $(PART_RESULTS)/5_place.odb $(PART_RESULTS)/9_finish.odb $(CHECKS)/sram_enables.tcl
	@mkdir -p $(CHECK_DIR_partition)
	@failed=0; for stage in 5_place 9_finish; do \
	  spef=$$([ $$stage = 9_finish ] && echo $(PART_RESULTS)/$(PART_DESIGN).spef); \
	  ( $(PART_ENV) SRAM_ENABLE_STAGE=$$stage SRAM_ENABLE_SPEF=$$spef \
	    SRAM_ENABLE_REPORT=$(CHECK_DIR_partition)/sram_enables_$$stage.rpt \
	    $(call place_route,$(CHECKS)/sram_enables.tcl,$(CHECK_DIR_partition)/sram_enables_$$stage.log) ) || failed=1; \
	  grep "^sram enables" $(CHECK_DIR_partition)/sram_enables_$$stage.log; \
	done; exit $$failed

sram-clocks-selftest: $(PART_RESULTS)/9_finish.odb $(CHECKS)/sram_clocks.tcl
	@mkdir -p $(CHECK_DIR_partition)
	@if ( $(PART_ENV) SRAM_CHECK_DB=$< SRAM_CHECK_MASTERS="fakeram7_128x64 fakeram_256x64" SRAM_CHECK_BREAK=1 \
	  $(call place_route,$(CHECKS)/sram_clocks.tcl,$(CHECK_DIR_partition)/sram_clocks_selftest.log) ) > /dev/null; then \
	  echo "sram clocks self-test: FAIL, the check passed a layout with one SRAM ungated"; exit 1; \
	fi; \
	grep "^sram clocks" $(CHECK_DIR_partition)/sram_clocks_selftest.log; \
	grep -q "^sram clocks: FAIL" $(CHECK_DIR_partition)/sram_clocks_selftest.log \
	  || { echo "sram clocks self-test: FAIL, the check stopped without its verdict"; exit 1; }; \
	echo "sram clocks self-test: PASS, the ungated SRAM was found"

checks-partition: scan-shift-partition reset-check-partition reset-check-partition-rtl rebank-paths ir-estimate \
  sram-clocks-partition sram-clocks-selftest sram-enables
checks-top: scan-shift-top reset-check-top reset-check-top-rtl flat-timing sram-clocks-top

endif
