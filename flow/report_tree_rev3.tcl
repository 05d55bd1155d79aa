# clock arrival at the tree stage, one corner a session, on the wires
# estimated from the placement by that corner's rules; a partition is counted
# from its pin by the figures of its own routed run
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set corner $::env(CORNERS)

set ::writing_views [expr {$::env(DESIGN_NAME) != "sct_top"}]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

proc stats {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# the partition's own lines, if this level holds partitions
set inside [dict create]
set part_file [file dirname $::env(BLOCK_VIEW_DIR)]/reports/route_clock_$corner.txt
if {[file exists $part_file]} {
  set source [open $part_file]
  foreach line [split [read $source] \n] {
    if {[llength $line] == 6 && [lindex $line 1] in {registers macros}} {
      dict set inside [lindex $line 0],[lindex $line 1] [lrange $line 2 end]
    }
  }
  close $source
}

# a register clocked through an odd number of inverters takes the falling edge
proc inverted {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set flips 0
  while {$iterm != "NULL"} {
    set net [$iterm getNet]
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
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
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr flips
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return [expr {$flips % 2}]
}

set out [open $::env(REPORTS_DIR)/cts_tree_$corner.txt w]
puts $out "# clock kind count min mean max (ns, $corner corner, tree stage)"
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set kinds [dict create registers {} macros {} partitions {}]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set rise [get_property $pin arrival_max_rise]
    if {$rise == "" || $rise == "INF"} {
      continue
    }
    set latency $rise
    if {[inverted $pin]} {
      set latency [expr {$rise - [get_property $clock period] / 2}]
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master == "sct_partition"} {
      dict lappend kinds partitions $latency
    } elseif {[string match RM_IHPSG13_* $master]} {
      dict lappend kinds macros $latency
    } else {
      dict lappend kinds registers $latency
    }
  }
  set low 1e9
  set high -1e9
  foreach kind {registers macros partitions} {
    set values [dict get $kinds $kind]
    if {[llength $values] == 0} {
      continue
    }
    lassign [stats $values] count least mean most
    puts $out [format "%s %s %d %.3f %.3f %.3f" $name $kind $count $least $mean $most]
    if {$kind != "partitions"} {
      set low [expr {min($low, $least)}]
      set high [expr {max($high, $most)}]
      continue
    }
    # partition pins plus the latency inside, by the partition's own run
    foreach inner {registers macros} {
      if {![dict exists $inside $name,$inner]} {
        error "no figures of the partition's $inner for $name at $corner"
      }
      lassign [dict get $inside $name,$inner] count inner_least inner_mean inner_most
      puts $out [format "%s partition_%s %d %.3f %.3f %.3f" $name $inner [expr {$count * [llength $values]}] \
        [expr {$least + $inner_least}] [expr {$mean + $inner_mean}] [expr {$most + $inner_most}]]
      set low [expr {min($low, $least + $inner_least)}]
      set high [expr {max($high, $most + $inner_most)}]
    }
  }
  puts $out [format "%s insertion %.3f skew %.3f" $name $high [expr {$high - $low}]]
}

# the worst setup and hold path at this corner, with the wires estimated
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path == ""} {
    puts $out "worst_$kind none"
    continue
  }
  puts $out [format "worst_%s %.3f %s %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out [format "tns_setup %.3f" [sta::total_negative_slack -max]]

# the slowest edge at a register or macro clock pin
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew != "" && $slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts $out [format "clock_pin_slew %.3f %s" $slowest $slowest_pin]

# the clock network by the number of gates above it: tree cells, gates
# below, and the capacitance that switches on every edge there
set block [ord::get_db_block]
foreach clock [get_clocks *] {
  set port [$block findBTerm [get_full_name $clock]]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    continue
  }
  set depths [dict create]
  set seen [dict create]
  set front [list [list [$port getNet] 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net depth
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {![dict exists $depths $depth]} {
        dict set depths $depth {0 0 0.0}
      }
      lassign [dict get $depths $depth] cells gates capacitance
      set capacitance [expr {$capacitance + [get_property [get_nets [$net getName]] capacitance]}]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          incr cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [list [$output getNet] $depth]
            }
          }
        } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] == "CLK"} {
          incr gates
          lappend next [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
        }
      }
      dict set depths $depth [list $cells $gates $capacitance]
    }
    set front $next
  }
  foreach depth [lsort -integer [dict keys $depths]] {
    lassign [dict get $depths $depth] cells gates capacitance
    puts $out [format "tree_depth %s gates_above %d cells %d gates_below %d capacitance_pf %.3f" \
      [get_full_name $clock] $depth $cells $gates $capacitance]
  }
}

# the tree's own cells by kind and size
set census [dict create]
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
    dict incr census $master
  }
}
set total 0
dict for {master count} $census {
  puts $out [format "tree_cells %s %d" $master $count]
  incr total $count
}
puts $out "tree_cells_total $total"
close $out
