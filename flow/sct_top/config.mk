export DESIGN_NAME = sct_top
export DESIGN_NICKNAME = sct_top
export MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../platform.mk
LEVEL_DIR := $(FLOW_DIR)/sct_top

# the partition, placed four times, as the router's abstract and timing views
BLOCK_VIEW_DIR ?= $(FLOW_DIR)/../build/sct_partition/results
export ADDITIONAL_LEFS += $(BLOCK_VIEW_DIR)/sct_partition.lef
export ADDITIONAL_SLOW_LIBS += $(BLOCK_VIEW_DIR)/sct_partition_slow.lib
export ADDITIONAL_FAST_LIBS += $(BLOCK_VIEW_DIR)/sct_partition_fast.lib
export ADDITIONAL_TYP_LIBS += $(BLOCK_VIEW_DIR)/sct_partition_typ.lib

# floorplan: 1.2 to 1, partitions in the corners, the top's logic in the strip
# between them; the ring lies in the outer 30 um
export DIE_AREA = 0 0 3363.84 2803.2
export CORE_AREA = 30.24 30.24 3333.6 2770.74
export PARTITION_MARGIN = 40

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export SCAN_CHAIN_PLAN = 12 core_clk 13 core_clk 14 link_clk 15 hclk

include $(LEVEL_DIR)/place.mk
