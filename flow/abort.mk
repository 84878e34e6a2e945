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
