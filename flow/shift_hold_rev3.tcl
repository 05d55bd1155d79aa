# hold on the scan chains under the shift constraints: the functional ones
# hold scan_en at 0, so the repair behind the tree never saw the shift paths
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_cts.odb
