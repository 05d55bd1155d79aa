source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# setup at the slow corner, hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_hold.rpt

# between registers and macros alone, apart from what the port budgets set
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup_internal.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area [expr {[rsz::design_area] * 1e12}]
set summary [open $reports/place_summary.txt w]
puts $summary "wns [format %.3f [expr {min(0.0, [sta::worst_slack -max])}]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns [format %.3f [expr {min(0.0, [sta::worst_slack -min])}]]"
puts $summary "worst_setup_slack [format %.3f [sta::worst_slack -max]]"

# resets and scan signals reach the falling-edge SRAM input registers, which
# head the chains, in half a period from their port budgets; the functional
# data paths are judged apart from them
set data_slack ""
foreach path [sta::find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -sort_by_slack] {
  set end [get_full_name [$path pin]]
  set start [get_full_name [$path startpoint]]
  if {[string match */RESET_B $end] || [string match */SCE $end] || [string match */SCD $end]
      || [string match */core_rst_n $end] || [string match */scan_en $end]
      || [string match */scan_in* $end] || [string match scan_in* $start]
      || $start in {scan_en core_rst_n}} {
    continue
  }
  set data_slack [$path slack]
  puts $summary "data_setup_slack [format %.3f [expr {$data_slack * 1e9}]] $start $end"
  report_checks -path_delay max -scenes slow -from [$path startpoint] -to [$path pin] \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $reports/place_setup_data.rpt
  break
}
puts $summary "worst_hold_slack [format %.3f [sta::worst_slack -min]]"
puts $summary "cells [llength [$block getInsts]]"
puts $summary "area_um2 [format %.0f $area]"
puts $summary "utilization [format %.3f [expr {$area / $core_area}]]"

# the cells alone, over the core that the macros and partitions leave free
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $master_area}]
  } else {
    set cell_area [expr {$cell_area + $master_area}]
  }
}
puts $summary "cell_utilization [format %.3f [expr {$cell_area / ($core_area - $block_area)}]]"
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

write_def $::env(RESULTS_DIR)/3_place.def

# congestion estimate from a global route that is not kept
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt \
  -congestion_iterations 20
