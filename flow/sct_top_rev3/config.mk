include $(dir $(lastword $(MAKEFILE_LIST)))../sct_top/config.mk
include $(FLOW_DIR)/rev3.mk
