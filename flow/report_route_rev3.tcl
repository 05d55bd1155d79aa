# timing of the routed level from its own extraction, one corner at a time
# with the updated kit's rules, as sign-off reads them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max typ nom fast min} {
  extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.$rules.rules
  write_spef $results/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final_$corner.spef
}

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/route_setup_slow.rpt
report_checks -path_delay min -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/route_hold_slow.rpt
report_checks -path_delay max -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/route_setup_fast.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/route_hold_fast.rpt
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 3 > $reports/route_latency_$scene.rpt
  report_clock_skew -scenes $scene -include_internal_latency -digits 3 > $reports/route_skew_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
set macro_report $reports/route_macros.txt
source $::env(FLOW_DIR)/report_macros.tcl

set summary [open $reports/route_summary.txt w]
foreach scene {slow fast} {
  puts $summary "setup_wns_$scene [format %.3f [sta::worst_slack -max -scene $scene]]"
  puts $summary "setup_tns_$scene [format %.3f [sta::total_negative_slack -max -scene $scene]]"
  puts $summary "hold_wns_$scene [format %.3f [sta::worst_slack -min -scene $scene]]"
  puts $summary "hold_tns_$scene [format %.3f [sta::total_negative_slack -min -scene $scene]]"
}

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "cells $cells"
puts $summary "utilization [format %.3f [expr {($cell_area + $block_area) / $core_area}]]"
puts $summary "cell_utilization [format %.3f [expr {$cell_area / ($core_area - $block_area)}]]"
puts $summary "antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]"
# a cell and a net of one name stop netlist readers
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set clashes {}
foreach inst [$block getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    lappend clashes [$inst getName]
  }
}
puts $summary "name_clashes [llength $clashes] [lrange $clashes 0 4]"
close $summary
