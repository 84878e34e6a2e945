# Cone difference for a functional ECO

CONES_BUILD = $(ROOT)/build/cones
CONES_LIBERTY = $(foreach vt,$(TOP_PNR_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
CONES_VIEWS = $(addprefix --liberty ,$(CONES_LIBERTY)) --lef $(KIT_DIR)/lef/fakeram_256x64.lef \
  --lef $(PARTITION_VIEWS)/join_partition.lef

.PHONY: cones-check

# Compare the top's own synthesis with its finished layout, which must show no difference
# This is the self-test that an ECO's cone difference runs first.
cones-check: $(TOP_BUILD)/final.def $(TOP_SYNTH)/$(TOP_DESIGN).v
	@mkdir -p $(CONES_BUILD)
	@echo "cones: $(TOP_DESIGN) synthesis against its finished layout"
	@python3 scripts/eco_cones.py --layout $(TOP_BUILD)/final.v --patched $(TOP_SYNTH)/$(TOP_DESIGN).v \
	  $(CONES_VIEWS) --expect-empty --edits $(CONES_BUILD)/edits.tcl --report $(CONES_BUILD)/cones.rpt \
	  --frozen $(CONES_BUILD)/frozen.toml --counts $(CONES_BUILD)/counts.txt > $(CONES_BUILD)/cones.log 2>&1 \
	  || { tail -20 $(CONES_BUILD)/cones.log; echo "cones: FAIL"; exit 1; }
	@tail -1 $(CONES_BUILD)/cones.log
