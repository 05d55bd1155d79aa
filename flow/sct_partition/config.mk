export DESIGN_NAME = sct_partition
export DESIGN_NICKNAME = sct_partition
export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../platform.mk
LEVEL_DIR := $(FLOW_DIR)/sct_partition

# floorplan: SRAM column on the west edge, 63% utilization with the scan flops
export DIE_AREA = 0 0 1621.92 986.58
export CORE_AREA = 4.8 3.78 1617.12 982.8

export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export SCAN_CHAIN_PLAN = 0 core_clk 1 core_clk 2 core_clk

include $(LEVEL_DIR)/place.mk

# spare clusters: tile pitch, and the largest distance from a register to a
# complete cluster that the spare check holds
export SPARE_PITCH = 250
export SPARE_DISTANCE = 225

# clock: the SRAM read-capture registers spread along the SRAM column's pin
# band came 0.3 ns apart in the built tree, so the router evens the tree out
# after the SRAM joins
export CLOCK_EVEN = 1
