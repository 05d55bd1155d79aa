include $(dir $(lastword $(MAKEFILE_LIST)))../sct_partition/config.mk
include $(FLOW_DIR)/rev3.mk
