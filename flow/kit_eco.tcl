source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(KIT_ECO_SOURCE)
set update_dir $::env(KIT_UPDATE_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
source $update_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the update's cells
proc read_words {file} {
  set channel [open $file]
  set words [regexp -all -inline {\S+} [read $channel]]
  close $channel
  return $words
}
set banned [read_words $update_dir/dont_use.txt]
if {[llength $banned] == 0} {
  error "kit_eco: empty don't-use list"
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
set replacements [read_words $update_dir/replace.txt]

source [file join [file dirname [info script]] via_resistance.tcl]

# parasitics from the scaled rules, one extraction a corner; sign-off reads
# the same three files
set rc_names {slow max typ nom fast min}
proc extract_corners {block results rc_names} {
  define_process_corner -ext_model_index 0 X
  dict for {corner rc} $rc_names {
    extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.$rc.rules
    write_spef $results/6_final_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final_$corner.spef
  }
}

proc slack_line {stage} {
  set line "kit_eco: $stage"
  foreach scene {slow fast} {
    append line [format ", %s setup %.3f tns %.3f hold %.3f tns %.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  append line [format ", %d slew, %d capacitance, %d fanout over a limit" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $line
}

proc banned_count {block banned} {
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
      incr count
    }
  }
  return $count
}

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

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  return $places
}

extract_corners $block $results $rc_names
set summary [open $reports/kit_eco_summary.txt w]
set line [slack_line "frozen layout on the scaled wires"]
puts $line
puts $summary $line
set line "kit_eco: banned instances before [banned_count $block $banned]"
puts $line
puts $summary $line

set cells_before [cell_places $block]
set nets_before [pin_places $block]
remove_fillers
global_route -start_incremental

# swaps in place, names kept; a held cell (port buffers, the SRAM clock
# branches) is swapped too and held again, since no banned master may stay
set db [ord::get_db]
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $replacements $name]} {
    continue
  }
  set master [$db findMaster [dict get $replacements $name]]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$master == "NULL" || ![$inst swapMaster $master]} {
    error "kit_eco: [$inst getName] could not take [dict get $replacements $name]"
  }
  $inst setDoNotTouch $held
  dict incr swapped "$name [dict get $replacements $name]"
}
dict for {pair count} $swapped {
  set line "kit_eco: swapped $count $pair"
  puts $line
  puts $summary $line
}

# Clock leaves whose registers see too slow an edge get a stronger driver.
# Where it is the strongest already, the far half of the sinks gets a copy of
# it, fed from the same net; that copy comes late, so it is the last resort.
proc split_leaf {block net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set inst [$driver getInst]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  lassign [$inst getLocation] x y
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lappend ranked [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $iterm]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {([llength $ranked] + 1) / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach item $far {
    lassign [[[lindex $item 1] getInst] getLocation] sink_x sink_y
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_far"]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "[$net getName]_far"]
  $leaf setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $leaf
  foreach item $far {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $leaf
  }
  $copy setDoNotTouch [$inst isDoNotTouch]
  return [llength $far]
}

set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  set vertex [lindex [$pin vertices] 0]
  if {max([$vertex slew rise max], [$vertex slew fall max]) > $::env(KIT_ECO_CLOCK_SLEW) * 1e-9} {
    if {[lsearch -exact $slow_leaves $net] < 0} {
      lappend slow_leaves $net
    }
  }
}
set stronger [read_words $update_dir/stronger.txt]
foreach net $slow_leaves {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set name [[$driver getMaster] getName]
  if {[dict exists $stronger $name]} {
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [$db findMaster [dict get $stronger $name]]
    $driver setDoNotTouch $held
    set line "kit_eco: clock leaf [$net getName] driven by [dict get $stronger $name] for $name"
  } else {
    set moved [split_leaf $block $net]
    set line "kit_eco: clock leaf [$net getName] split, $moved sinks to a copy of its driver"
  }
  puts $line
  puts $summary $line
}

# the swapped delay cells leave hold to the repair, which may only use the
# cells left after the update
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(KIT_ECO_HOLD_MARGIN) -verbose
set line [slack_line "after repair, estimated"]
puts $line
puts $summary $line

# only new and resized cells move: the rest is locked while they are placed
set locked {}
dict for {name place} $cells_before {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [$inst getPlacementStatus] != "PLACED"} {
    continue
  }
  if {"[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" == $place} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the detailed router keeps a net's old wires: take them off where pins changed
set nets_after [pin_places $block]
set rerouted 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] == $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set line "kit_eco: $rerouted nets to route again"
puts $line
puts $summary $line
global_route -end_incremental

set route_args [list -output_drc $reports/kit_eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/kit_eco_antennas.log
if {![design_is_routed]} {
  error "kit_eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# changed cells against the frozen layout
set cells_after [cell_places $block]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
    continue
  }
  set now [dict get $cells_after $name]
  if {[lindex $now 0] != [lindex $place 0]} {
    incr resized
  }
  if {[lrange $now 1 end] != [lrange $place 1 end]} {
    incr moved
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  }
}
set line "kit_eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts $line
puts $summary $line
set line "kit_eco: banned instances after [banned_count $block $banned]"
puts $line
puts $summary $line

extract_corners $block $results $rc_names
set line [slack_line "routed ECO on the scaled wires"]
puts $line
puts $summary $line
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/kit_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/kit_eco_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/kit_eco_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/kit_eco_drv.rpt
close $summary

orfs_write_db $results/6_final.odb
file copy -force $source_dir/6_final.sdc $results/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
