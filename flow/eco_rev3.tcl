# timing ECO on the routed layout: slew, capacitance, setup and hold are read
# from the extracted wires at both corners, repaired, and only the nets whose
# pins changed or moved are routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set results $::env(RESULTS_DIR)
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final_$corner.spef
}
set block [ord::get_db_block]

# each signal net's pins with their cells' places
proc pin_places {block} {
  set places [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
puts [format "eco: before, worst setup %.3f ns, worst hold %.3f ns, %d pins over a limit" \
  $setup_before $hold_before $limits_before]
if {$setup_before >= $::env(ECO_SETUP_MARGIN) && $hold_before >= 0 && $limits_before == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $results/6_1_fill.odb
  exit
}

set before [pin_places $block]
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
check_placement -verbose

# the detailed router keeps a net's old wires: take them off where pins changed
set after [pin_places $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] == $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $results/6_1_fill.odb
