# both levels' routed netlists, linked as one design with each partition as
# a module, and timed flat at one corner in one mode
set started [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set part $::env(FLAT_PART)

# the flow may rewrite its results while this runs, so their dates are kept
# and compared at the end
set inputs [dict create]
foreach level [list $::env(FLAT_TOP_RESULTS) $::env(FLAT_PART_RESULTS)] {
  foreach file [list 6_final.v 6_final_$corner.spef] {
    dict set inputs [file normalize $level/$file] [file mtime $level/$file]
  }
}

foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_TOP_RESULTS)/6_final.v
read_verilog $::env(FLAT_PART_RESULTS)/6_final.v
link_design $top

set copies [lmap cell [get_cells -filter "ref_name == $part" *] { get_full_name $cell }]
if {[llength $copies] == 0} {
  error "no instance of $part in $top"
}

# parasitics
proc read_parasitics {} {
  upvar corner corner copies copies
  read_spef $::env(FLAT_TOP_RESULTS)/6_final_$corner.spef
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PART_RESULTS)/6_final_$corner.spef
  }
}
read_parasitics

# the constraints place port budgets at the mean clock arrival, which needs
# the parasitics, and their port loads need the parasitics read once more
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set report [open $::env(FLAT_REPORT).part w]
puts $report "flat $top corner $corner mode $mode"
puts $report "sdc [file normalize $::env(FLAT_SDC)]"
puts $report "copies $copies"
dict for {path time} $inputs {
  puts $report "input $path [clock format $time -format %Y-%m-%dT%H:%M:%S]"
}

# slack
puts $report [format "setup_wns %.3f" [sta::worst_slack -max]]
puts $report [format "setup_tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns %.3f" [sta::worst_slack -min]]
puts $report [format "hold_tns %.3f" [sta::total_negative_slack -min]]

# scan_en: every check that it reaches by any arc, against those that a path
# from the pin times; where the mode holds it by case analysis none is timed.
# Path ends last only until the next search, so the worst are kept as pins.
set scan_enable [get_ports scan_en]
set reached [get_fanout -from $scan_enable -flat -endpoints_only -trace_arcs all]
set kinds [dict create]
foreach pin $reached {
  dict incr kinds [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]
}
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -from $scan_enable -path_delay $delay -group_path_count [expr {[llength $reached] + 1}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set timed [dict create]
  foreach end $ends {
    dict set timed [get_full_name [get_property $end endpoint]] 1
  }
  set worst [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
  puts $report [format "scan_en_%s reached %d timed %d worst %s" $kind [llength $reached] [dict size $timed] $worst]
  foreach end [lrange $ends 0 2] {
    puts $report [format "scan_en_path_%s %.3f %s" $kind [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
  set scan_enable_worst($kind) [lmap end [lrange $ends 0 0] { get_property $end endpoint }]
}
dict for {kind count} $kinds {
  puts $report "scan_en_kind $kind $count"
}

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set count 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count
puts $report "unconstrained_endpoints $count"

with_output_to_variable annotation { report_parasitic_annotation }
set missing 0
set partial 0
regexp {Found (\d+) unannotated drivers} $annotation -> missing
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts $report "unannotated_drivers $missing partial $partial"

# clock arrival at every register and macro clock pin, from the source edge
# that triggers it; report_arrival keeps the arrivals of the two source edges
# apart, which the pin properties do not
proc sink_arrivals {clock edge offset} {
  set found {}
  set mark [expr {$edge == "rise" ? "^" : "v"}]
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set early {}
    set late {}
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> source source_mark \
        rise_early rise_late fall_early fall_late]} {
        continue
      }
      if {$source != [get_name $clock] || $source_mark != $mark} {
        continue
      }
      foreach {value_early value_late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {$value_late != "---"} {
          lappend early [expr {$value_early - $offset}]
          lappend late [expr {$value_late - $offset}]
        }
      }
    }
    if {[llength $late] == 0} {
      lappend found [list $pin {} {}]
      continue
    }
    lappend found [list $pin [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  return $found
}

proc sink_group {pin} {
  upvar copies copies
  set name [get_full_name $pin]
  set block top
  foreach copy $copies {
    if {[string first $copy/ $name] == 0} {
      set block $copy
    }
  }
  set master [get_property [get_property $pin instance] ref_name]
  set kind [expr {[string match RM_* $master] ? "macros" : "registers"}]
  return "$block $kind"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set sinks [concat [sink_arrivals $clock rise 0.0] [sink_arrivals $clock fall $fall]]

  set timed {}
  set unclocked 0
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink pin early late
    if {$late == ""} {
      incr unclocked
      continue
    }
    lappend timed [list [get_full_name $pin] $early $late]
    dict lappend groups [sink_group $pin] $late
  }
  if {[llength $timed] == 0} {
    puts $report "clock $name sinks 0 unclocked $unclocked"
    continue
  }

  # the figures are the late arrivals, derated as the constraints say
  set by_late [lsort -real -index 2 $timed]
  set least [lindex $by_late 0 2]
  set most [lindex $by_late end 2]
  puts $report [format "clock %s sinks %d unclocked %d insertion_min %.3f insertion_max %.3f skew %.3f" \
    $name [llength $timed] $unclocked $least $most [expr {$most - $least}]]

  # midway between early and late, as if without the derates
  set middle {}
  foreach sink $timed {
    lappend middle [expr {([lindex $sink 1] + [lindex $sink 2]) / 2}]
  }
  set middle [lsort -real $middle]
  puts $report [format "clock_nominal %s insertion_min %.3f insertion_max %.3f skew %.3f" \
    $name [lindex $middle 0] [lindex $middle end] [expr {[lindex $middle end] - [lindex $middle 0]}]]

  foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "clock_group %s %s %d %.3f %.3f %.3f" $name $group [llength $values] \
      [lindex $values 0] $mean [lindex $values end]]
  }

  foreach sink [lrange [lreverse $by_late] 0 4] {
    puts $report [format "clock_late %s %.3f %s" $name [lindex $sink 2] [lindex $sink 0]]
  }
  foreach sink [lrange $by_late 0 4] {
    puts $report [format "clock_early %s %.3f %s" $name [lindex $sink 2] [lindex $sink 0]]
  }
}

# slew on every pin of the clock networks: the outputs that carry a clock,
# the inputs of the buffers and inverters that drive them, and the clock pins
# of gates, registers and macros
set network {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  lappend network $pin
  set cell [get_property $pin instance]
  if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
    lappend network {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
lappend network {*}[get_pins -hierarchical -filter "is_clock" *]

set slowest [dict create]
foreach pin $network {
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $slowest $name] || $slew > [lindex [dict get $slowest $name] 0]} {
      dict set slowest $name [list $slew [get_full_name $pin]]
    }
  }
}
dict for {name worst} $slowest {
  puts $report [format "clock_slew %s %.3f %s" $name {*}$worst]
}
puts $report "clock_network_pins [llength $network]"

# the worst paths, five of each kind over every path group
foreach {kind delay} {setup max hold min} {
  puts $report "\n# five worst $kind paths"
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    puts $report [format "path_%s %.3f %s %s" $kind [get_property $end slack] \
      [get_full_name $from] [get_full_name $to]]
  }
  foreach end [lrange $ends 0 4] {
    with_output_to_variable text {
      report_checks -path_delay $delay -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
    }
    puts $report $text
  }
}

foreach {kind delay} {setup max hold min} {
  foreach endpoint $scan_enable_worst($kind) {
    puts $report "\n# worst $kind path from scan_en"
    with_output_to_variable text {
      report_checks -path_delay $delay -from $scan_enable -to $endpoint \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
    }
    puts $report $text
  }
}

puts $report "\n# unconstrained endpoints\n$unconstrained"
puts $report "# session took [expr {[clock seconds] - $started}] s"
close $report

dict for {path time} $inputs {
  if {[file mtime $path] != $time} {
    error "$path was rewritten during the session"
  }
}
file rename -force $::env(FLAT_REPORT).part $::env(FLAT_REPORT)
