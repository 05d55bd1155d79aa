# shift mode on the routed level, with the extraction of the functional report
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final_$corner.spef
}

set summary [open $reports/route_shift_summary.txt w]
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    -digits 3 > $reports/route_shift_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
    -digits 3 > $reports/route_shift_hold_$scene.rpt
  puts $summary "shift_setup_wns_$scene [format %.3f [sta::worst_slack -max -scene $scene]]"
  puts $summary "shift_setup_tns_$scene [format %.3f [sta::total_negative_slack -max -scene $scene]]"
  puts $summary "shift_hold_wns_$scene [format %.3f [sta::worst_slack -min -scene $scene]]"
  puts $summary "shift_hold_tns_$scene [format %.3f [sta::total_negative_slack -min -scene $scene]]"
}
close $summary
