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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/release.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export DONT_BUFFER_PORTS = 0
