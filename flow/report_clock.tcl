# the tree and the macro pins behind it, with wires estimated from the placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 > $reports/cts_latency_$scene.rpt
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 > $reports/cts_skew_$scene.rpt
}

set macro_report $reports/cts_macros.txt
source $::env(FLOW_DIR)/report_macros.tcl
