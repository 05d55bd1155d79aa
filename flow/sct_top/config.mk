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

# spare clusters: tile pitch, and the largest distance from a register to a
# complete cluster that the spare check holds
export SPARE_PITCH = 300
export SPARE_DISTANCE = 250

# clock: core_clk's own trunk from the southwest corner to the die center
export CLOCK_TRUNK_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_PITCH = 550
# the trunk has its own rule; the tree's would take a rule on every level here,
# which the strip's center column cannot carry
export CTS_NDR = none

# the routed partition's layout goes into the top's GDS
export ADDITIONAL_GDS += $(BLOCK_VIEW_DIR)/6_final.gds

# routing: diodes at the partitions' pins. The strip's center column and the
# channel below it carry the bus and the crossings between the strip's bands
# upright, and overflowed at the partition's adjustments (4,000 gcell edges).
export LEVEL_ROUTE_TCL = $(LEVEL_DIR)/route_partitions.tcl
export ROUTING_ADJUSTMENTS = Metal2 0.15 Metal3 0.2 Metal4-Metal5 0.05

# the partitions' latency inside, from their own routed run
export PARTITION_CLOCK_REPORT = $(BLOCK_VIEW_DIR)/../reports/route_clock_slow.txt
export PARTITION_CLOCK_MARGIN = 0.05
