# the spliced layout read afresh: extraction on the update's rules, slack,
# the clock leaves that spare flops joined, and the database and netlist
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set source_dir $::env(METAL_ECO_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/6_final.def
read_sdc $source_dir/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(KIT_UPDATE_DIR)/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max typ nom fast min} {
  extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.$rc.rules
  write_spef $results/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final_$corner.spef
}

set summary [open $reports/metal_eco_summary.txt w]
set line "metal_eco: routed change"
foreach scene {slow fast} {
  append line [format ", %s setup %.3f hold %.3f" $scene [sta::worst_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}
set over_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
append line [format ", %d slew, %d capacitance, %d fanout over a limit" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $line
puts $summary $line

# spare flops on a clock: the leaf's driver, sinks and the slowest edge on it
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL" || [string match $::env(SPARE_PREFIX)* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks 0
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      continue
    }
    incr sinks
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach vertex [$pin vertices] {
      set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
    }
  }
  set line [format "metal_eco: %s on leaf %s, driver %s, %d sinks, slowest edge %.3f ns (slow)" \
    [$inst getName] [$net getName] $driver $sinks [expr {$worst * 1e9}]]
  puts $line
  puts $summary $line
  if {$worst > $::env(METAL_ECO_CLOCK_SLEW) * 1e-9} {
    incr over_limits
    puts $summary "metal_eco: [$net getName] is slower than $::env(METAL_ECO_CLOCK_SLEW) ns at a register"
  }
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/metal_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/metal_eco_hold_fast.rpt

orfs_write_db $results/6_final.odb
file copy -force $source_dir/6_final.sdc $results/6_final.sdc
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]

# a metal-only change has no cell to mend a limit with, so it stops here
if {$over_limits > 0} {
  error "metal_eco: the change leaves $over_limits pins over a limit (reports/metal_eco_summary.txt)"
}
