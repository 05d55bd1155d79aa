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
