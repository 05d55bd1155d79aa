# every signal pin of every macro: worst setup and hold at each corner, and
# the hold buffers that repair put in front of its inputs
proc macro_slack {pins delay scene} {
  if {[catch {sta::find_timing_paths -to $pins -path_delay $delay -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack} paths]} {
    return "unconstrained"
  }
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

proc hold_cells {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]]} {
      break
    }
    incr count
    set net [[lindex [lsearch -all -inline -not [$inst getITerms] $driver] 0] getNet]
  }
  return $count
}

set summary [open $macro_report w]
puts $summary [format "%-34s %9s %9s %9s %9s %6s" macro setup_slow hold_slow setup_fast hold_fast hold_cells]
set total_hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set inputs {}
  set buffers 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL" || [$iterm isOutputSignal]} {
      continue
    }
    lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    incr buffers [hold_cells $iterm]
  }
  incr total_hold $buffers
  set row [list $name]
  foreach scene {slow fast} {
    lappend row [macro_slack $inputs max $scene] [macro_slack $inputs min $scene]
  }
  puts $summary [format "%-34s %9s %9s %9s %9s %6d" {*}$row $buffers]
}
puts $summary "hold cells on macro inputs: $total_hold"
close $summary
