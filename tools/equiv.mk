# Equivalence of each level's last netlist with its RTL

EQUIV_ROOT := $(abspath $(TOOLS_DIR)/..)
EQUIV_BUILD ?= $(EQUIV_ROOT)/build/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_JOB := $(TOOLS_DIR)/equiv_job.yaml
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Netlists compared, by default the last of each level's flow as the project checks find it
include $(EQUIV_ROOT)/flow/checks.mk
EQUIV_PART_NETLIST ?= $(LAST_PART_NETLIST)
EQUIV_TOP_NETLIST ?= $(LAST_TOP_NETLIST)

# Slow-corner cells of every flavour, then the SRAMs
equiv_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 \
  SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_MACRO_LIBS = $(KIT_DIR)/lib/fakeram7_128x64.lib $(KIT_DIR)/lib/fakeram_256x64.lib

# Job of one level: level, top, RTL, netlist, hints, clocks, control rule, black boxes, netlist edits
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so the job
# runs in the real folder under the build link and its inputs are copied one folder below.
define equiv_run
	@set -e; \
	run=$$(realpath -m $(EQUIV_BUILD)/$(1)); \
	rm -rf $$run; mkdir -p $$run/inputs; \
	echo "equiv $(1): $(4)"; \
	test -s $(4) || { echo "equiv $(1): FAIL, no netlist $(4)"; exit 1; }; \
	test -s $(5)/hints.lec || { echo "equiv $(1): FAIL, no hints in $(5)"; exit 1; }; \
	libs=""; for lib in $(equiv_cell_libs) $(EQUIV_MACRO_LIBS); do \
	  test -s $$lib || { echo "equiv $(1): FAIL, no library $$lib"; exit 1; }; \
	  libs="$$libs $$(realpath $$lib)"; done; \
	printf '%s\n' $(filter %/join_pkg.sv,$(3)) $(filter-out %/join_pkg.sv,$(filter %_pkg.sv,$(3))) \
	  $(filter-out %_pkg.sv,$(3)) > $$run/inputs/files.f; \
	echo "equiv $(1): reference from $$(wc -l < $$run/inputs/files.f) RTL files"; \
	gatesyn ref --top $(2) $$(for lib in $$libs; do printf -- '--lib %s ' $$lib; done) \
	  $(foreach box,$(8),--blackbox $(box)) --remove-port scan_out \
	  --findings $$run/inputs/reference.findings -o $$run/inputs/reference.v $$(cat $$run/inputs/files.f) \
	  > $$run/reference.log 2>&1 || { tail -20 $$run/reference.log; echo "equiv $(1): FAIL, no reference"; exit 1; }; \
	tclsh $(EQUIV_ROOT)/flow/checks/netlist_copy.tcl $(4) $$run/inputs/netlist.v scan_out $(9); \
	cp -r $$(realpath $(5)) $$run/inputs/hints; \
	sed -e 's|@TOP@|$(2)|' -e "s|@LIBERTY@|$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(6),'$(clock)',)|; s|,\]|]|" -e 's|@CONTROL_RULE@|$(7)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $$run/job.yaml; \
	echo "equiv $(1): eqcheck in $$run, budget $(EQUIV_BUDGET_S) s"; \
	cd $$run; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -5 run.log; \
	if [ $$status -eq 0 ]; then echo "equiv $(1): PASS"; \
	else echo "equiv $(1): FAIL, eqcheck exit $$status (1 different, 2 no answer, 3 to 5 refused or not run)"; exit 1; fi
endef

.PHONY: equiv-partition equiv-top

# The partition has one clock, so its control rule stays on
equiv-partition: $(EQUIV_PART_NETLIST)
	$(call equiv_run,partition,$(PART_DESIGN),$(PART_RTL),$(EQUIV_PART_NETLIST),$(PART_SYNTH)/hints,clk,on,)

# The top compares each partition at its pins and leaves glitches and crossings between its two clocks unchecked.
# Its stitched chains run through the top's own flops into partition 0, where the RTL joins the scan inputs
# straight to it, so the copy of the netlist is wired as the RTL there. The shift simulation checks the chains.
equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equiv_run,top,$(TOP_DESIGN),$(sort $(TOP_RTL) $(PART_RTL)),$(EQUIV_TOP_NETLIST),$(TOP_SYNTH)/hints,clk ring_clk,off,join_partition,u_partition0/scan_in=scan_in[7:0])

# Proofs of the surviving mutants
include $(TOOLS_DIR)/survivors.mk

# Release 1.4.1: the ECO's netlist against the patched RTL, with the patched synthesis's hints
# The metal-only ECO keeps the released chains, so the copy is wired as the RTL at partition 0 as for the top.
EQUIV_FLAG_TONE_NETLIST ?= $(FLAG_TONE_BUILD)/final.v
.PHONY: equiv-flag-tone
equiv-flag-tone:
	$(call equiv_run,flag_tone,$(TOP_DESIGN),$(sort $(FLAG_TONE_PATCHED_RTL) $(filter-out $(TOP_ROOT)/rtl/top/%,$(TOP_RTL)) $(PART_RTL)),$(EQUIV_FLAG_TONE_NETLIST),$(FLAG_TONE_SYNTH)/hints,clk ring_clk,off,join_partition,u_partition0/scan_in=scan_in[7:0])
