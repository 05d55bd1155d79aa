# setup of scan_en under the capture constraints: the functional ones hold it
# at 0 and the shift ones at 1, so no repair before this one saw its paths,
# and the load buffering left it chains of small buffers across the level
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_checks -from [get_ports scan_en] -path_delay max -digits 3
repair_timing -setup -setup_margin $::env(CAPTURE_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_checks -from [get_ports scan_en] -path_delay max -digits 3
report_checks -from [get_ports scan_en] -path_delay min -digits 3
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_cts.odb
