# kit settings shared by both levels

export PLATFORM = ihp-sg13g2
export FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
KIT := $(FLOW_HOME)/platforms/$(PLATFORM)

# corners; the SRAM views come from the run-time copies that the Makefile
# writes, whose output capacitance limit is read in the right unit
MACRO_LIB_DIR ?= $(KIT)/lib
export CORNERS = slow fast
export ADDITIONAL_LEFS += $(foreach m,$(MACROS),$(KIT)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(MACROS),$(MACRO_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(MACROS),$(MACRO_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(MACROS),$(MACRO_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS += $(foreach m,$(MACROS),$(KIT)/gds/$(m).gds)

# synthesis comes from outside the flow
export SYNTH_NETLIST_FILES ?= $(RESULTS_DIR)/1_2_yosys.v

# floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/pin_registers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(FLOW_DIR)/scan_swap.tcl

# timing repair before placement strings inverters along nets it cannot see
export REMOVE_ABC_BUFFERS = 1

# placement; timing-driven placement leaves its trial buffering behind as
# chains of small inverters along wide nets, such as the enables of the SRAM
# capture registers, so the timing is repaired once the cells are placed
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/release.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export DONT_BUFFER_PORTS = 0

# spare clusters, placed behind the scan stitch; the mix is chosen in the
# specification, and nothing in it is on the kit update's banned list
export SPARE_PREFIX = spare_
export SPARE_MIX = sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_and2_2 1 sg13g2_or2_2 1 \
	sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_2 1 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 \
	sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_sdfrbpq_1 2 sg13g2_buf_4 1 sg13g2_antennanp 2
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_DENSE = 1.5
export SPARE_WIDTH = 36

# clock tree: the kit's fanout limit of 8 binds the leaves, and buffers 600 um
# apart keep the tree to about eight levels across a partition
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 600
export CTS_NDR ?= half
# Leaves on drive-1 buffers came out of routing up to 0.2 ns later than their
# estimate, the latest registers of both levels, so the tree has none.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
	sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-apply_ndr $(CTS_NDR) -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
export SRAM_CLOCK_LEAD = 0.35

# timing repair runs behind the tree, once the port budgets follow it; the
# SRAMs need the hold margin
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# the ECO after routing repairs to this margin on the extracted wires, whose
# slow corner carries 12% more capacitance than the estimates before it
export ECO_SETUP_MARGIN = 0.05

# routing: signals on Metal2 to Metal5, the upper clock levels on Metal4 and
# Metal5; Metal2 is kept light for pin access where the level has room
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export ROUTING_ADJUSTMENTS ?= Metal2 0.5 Metal3 0.4 Metal4-Metal5 0.15
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# fill cells only: the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 0
