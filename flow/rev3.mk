# revision 3 on the updated kit, for both levels

# the kit update's banned cells stay out of every stage that adds or sizes
# cells, and its scaled rules give the flow's own extraction
KIT_UPDATE_DIR ?= $(abspath $(FLOW_DIR)/../build/kit_update)
REV3_BANNED := $(shell cat $(KIT_UPDATE_DIR)/dont_use.txt 2>/dev/null)
ifeq ($(strip $(REV3_BANNED)),)
$(error no banned cells read from $(KIT_UPDATE_DIR)/dont_use.txt; make kit-update first)
endif
export DONT_USE_CELLS += $(REV3_BANNED)
export RCX_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.nom.rules
export KIT_UPDATE_DIR

# scan_en is repaired under the capture constraints behind the tree, with
# room kept for its routed wires across the level
export CAPTURE_SETUP_MARGIN = 1.0

# the tree's finishing step walks through the clock gates, and the slack that
# repair leaves goes to smaller cells
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish_gated.tcl
export POWER_RECOVER_MARGIN = 0.1

# Leaf clusters no wider than 150 um: the first gated partition's tree came
# 0.6 ns later from the evening after it, which added delay to meet the SRAM
# read-capture registers along the SRAM column (0.2 ns late as built).
export CTS_CLUSTER_DIAMETER = 150
export CTS_ARGS += -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)

# spare clusters anchor on no register in or beside a channel between
# partitions, where the top's placement can leave registers
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_rev3.tcl
