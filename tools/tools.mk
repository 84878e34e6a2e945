# Tool commands

ifndef TOOLS_DIR
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Thread counts, pinned so that runs share the machine predictably
THREADS := 4
SIM_THREADS := 2

# Synthesis
# The script reads its settings from the environment that this line sets.
SYNTH_VT ?= LVT RVT SLVT
synthesize = SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT_DIR=$(4) \
  PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) SYNTH_VT="$(SYNTH_VT)" THREADS=$(THREADS) \
  gatesyn $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# Place and route, one stage script a run
place_route = laypnr -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(2) | tail -20; exit 1; }

# Tree builder options of the router's own
# A bound on skew keeps the builder from spending skew on data paths, which the port budgets cannot follow.
CTS_ARGS ?= -max_skew 30

# Extraction for timing reports and views
# With the list of couplings the router's timer read the partition's clock tree about 50 ps shorter
# at the fast corner than sign-off's timer does, and hold 15 ps worse. Without the list the two agree.
EXTRACT_TIMING_ARGS ?= -for_timing

# Hooks that carry the router's own commands
SET_RC_TCL := $(TOOLS_DIR)/hooks/set_rc.tcl
POST_DETAIL_ROUTE_TCL := $(TOOLS_DIR)/hooks/post_detail_route.tcl

# Simulation
simulate = poppy sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# Equivalence of a netlist with its RTL, by a job file
check_equivalence = eqcheck --config $(1) --threads $(THREADS)

# Project checks: scan shift and reset simulations
# Netlists and the RTL's clock gate cell run on the kit's cell models, whose delays and timing checks stay off.
# The fourth argument lists macros to define.
simulate_cells = poppy sim --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) --seed $(3) $(addprefix -D,$(4))

endif
