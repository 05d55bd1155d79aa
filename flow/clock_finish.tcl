estimate_parasitics -placement

# register latency at the slow corner, mean over the rising-edge registers
# (macros with a clock tree inside count with it)
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival == "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# every buffer output of the tree that carries the clock unchanged, from its root
proc tree_nets {root} {
  set found {}
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          set flip $inverted
        } elseif {[string match sg13g2_inv_* $master]} {
          set flip [expr {!$inverted}]
        } else {
          continue
        }
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        set out_net [$output getNet]
        if {$out_net == "NULL"} {
          continue
        }
        if {!$flip} {
          lappend found [list $out_net $output]
        }
        lappend next [list $out_net $flip]
      }
    }
    set front $next
  }
  return $found
}

# tree nets whose drivers stand within reach of a pin, nearest in arrival to
# the aim first
proc nearby_nets {pin root target reach} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set ranked {}
  foreach candidate [tree_nets $root] {
    lassign $candidate net output
    if {$net == [$pin getNet] || [$net isDoNotTouch] || [string match sram_clock_* [$net getName]]} {
      continue
    }
    # the kit's fanout limit of 8 holds on the tree too
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    lassign [$output getAvgXY] found out_x out_y
    set distance [ord::dbu_to_microns [expr {abs($out_x - $pin_x) + abs($out_y - $pin_y)}]]
    if {$distance <= $reach} {
      set arrival [get_property [sta::db_to_sta_pin $output] arrival_max_rise]
      lappend ranked [list [expr {abs($arrival - $target)}] $net $output]
    }
  }
  return [lsort -real -index 0 $ranked]
}

# a pin joins the net; through a buffer beside its driver, if given, so
# that the long wire to the pin loads no branch of the tree
proc join_net {pin net output buffer} {
  if {[$pin getNet] != "NULL"} {
    $pin disconnect
  }
  if {$buffer == ""} {
    $pin connect $net
    return
  }
  if {[[$buffer findITerm A] getNet] != "NULL"} {
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $net
  lassign [[$output getInst] getLocation] x y
  $buffer setLocation $x $y
  $pin connect [[$buffer findITerm X] getNet]
}

# the nearest few in arrival are tried, and the one that comes closest at
# the pin stays
proc settle {pin sta_pin root target reach buffer} {
  set best ""
  set best_error 1e9
  foreach candidate [lrange [nearby_nets $pin $root [expr {$target - 0.15}] $reach] 0 39] {
    lassign $candidate error net output
    join_net $pin $net $output $buffer
    estimate_parasitics -placement
    set error [expr {abs([get_property $sta_pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best [list $net $output]
      set best_error $error
    }
  }
  if {$best == ""} {
    error "no tree net within $reach um of [[$pin getInst] getName]"
  }
  join_net $pin {*}$best $buffer
  estimate_parasitics -placement
  return [lindex $best 0]
}

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set sram_count 0
foreach item $::sram_clocks {
  lassign $item name old_net
  set root [$block findNet $old_net]
  set ports [$root getBTerms]
  if {$root == "NULL" || [llength $ports] != 1} {
    error "clock net $old_net of $name comes from no port"
  }
  set clock [get_clocks [[lindex $ports 0] getName]]
  set half_period [expr {[get_property $clock period] / 2}]

  # The builder leaves the falling-edge registers behind their inverters
  # later than the rest, up to 0.4 ns: each such inverter moves up the tree.
  if {![info exists settled($old_net)]} {
    set settled($old_net) 1
    set mean [mean_register_latency $clock]
    set moved 0
    foreach candidate [tree_nets $root] {
      set driver [lindex $candidate 1]
      foreach iterm [[lindex $candidate 0] getITerms] {
        set inverter [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
          continue
        }
        set latest 0.0
        foreach load [[[$inverter findITerm Y] getNet] getITerms] {
          if {[[$load getMTerm] getName] == "CLK"} {
            set arrival [get_property [sta::db_to_sta_pin $load] arrival_max_rise]
            set latest [expr {max($latest, $arrival - $half_period)}]
          }
        }
        # extraction puts these branches about 0.05 ns later than the estimate
        set excess [expr {$latest - $mean + 0.05}]
        if {$excess > 0.07} {
          set input [sta::db_to_sta_pin $iterm]
          set target [expr {[get_property $input arrival_max_rise] - $excess}]
          set nearest [lindex [nearby_nets $iterm $root $target 150] 0]
          if {$nearest != ""} {
            join_net $iterm [lindex $nearest 1] [lindex $nearest 2] ""
            incr moved
          }
        }
      }
    }
    estimate_parasitics -placement
    puts "$moved clock inverters of [$root getName] moved up the tree"
  }

  # SRAM clock pins join the tree about their lead ahead of the registers
  set target [expr {[mean_register_latency $clock] - $lead}]
  set pin [[$block findInst $name] findITerm A_CLK]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buffer_[incr sram_count]]
  set buffer_net [odb::dbNet_create $block sram_clock_$sram_count]
  [$buffer findITerm X] connect $buffer_net
  $buffer setPlacementStatus PLACED
  set net [settle $pin [get_pins $name/A_CLK] $root $target 1500 $buffer]
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  puts "$name clock on [$net getName] at [format %.3f $arrival] ns, [format %.3f [expr {$target + $lead - $arrival}]] ns ahead of the registers"
}

# A partition's registers see the clock at its pin plus the latency inside,
# whose mean its own run gives. The builder balances the pin against the
# latest register inside, which left the top's registers 0.18 ns behind
# the partitions' on average, so each pin gets the chain of buffers, from a
# few tried, that brings the means together.
proc delay_pin {pin cells} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set added {}
  foreach cell $cells {
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] partition_clock_$index]
    set out [odb::dbNet_create $block partition_clock_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    set net $out
  }
  $pin disconnect
  $pin connect $net
  return $added
}
proc undo_delay {pin added} {
  if {[llength $added] == 0} {
    return
  }
  set source [[[lindex $added 0] findITerm A] getNet]
  $pin disconnect
  foreach buffer [lreverse $added] {
    set out [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
  $pin connect $source
}
if {[info exists ::env(PARTITION_CLOCK_REPORT)] && [file exists $::env(PARTITION_CLOCK_REPORT)]} {
  set source [open $::env(PARTITION_CLOCK_REPORT)]
  set inside [dict create]
  foreach line [split [read $source] \n] {
    if {[llength $line] == 6 && [lindex $line 1] == "registers"} {
      dict set inside [lindex $line 0] [lindex $line 4]
    }
  }
  close $source
  set chains {{} sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 {sg13g2_buf_16 sg13g2_buf_16}
    {sg13g2_buf_8 sg13g2_buf_16} {sg13g2_buf_4 sg13g2_buf_16}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    dict for {clock_name inner_mean} $inside {
      set pin [$inst findITerm $clock_name]
      if {$pin == "NULL" || [$pin getNet] == "NULL"} {
        continue
      }
      set target [expr {[mean_register_latency [get_clocks $clock_name]] - $inner_mean}]
      set sta_pin [get_pins [$inst getName]/$clock_name]
      set before [get_property $sta_pin arrival_max_rise]
      set best {}
      set best_error [expr {abs($before - $target)}]
      foreach chain [lrange $chains 1 end] {
        set added [delay_pin $pin $chain]
        estimate_parasitics -placement
        set error [expr {abs([get_property $sta_pin arrival_max_rise] - $target)}]
        undo_delay $pin $added
        if {$error < $best_error} {
          set best $chain
          set best_error $error
        }
      }
      delay_pin $pin $best
      estimate_parasitics -placement
      puts "[$inst getName] $clock_name behind {$best} at [format %.3f [get_property $sta_pin arrival_max_rise]] ns, was [format %.3f $before], aimed at [format %.3f $target]"
    }
  }
}

# buffers of the tree left without loads go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
        && [string match clk* [$net getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
global_connect

# Repair would size the tree's cells for area and undo its balance (the
# tap store's falling-edge registers ended 0.4 ns late): the tree is held.
proc tree_cells {root} {
  set cells {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
          continue
        }
        if {![string match sg13g2_slgcp_* $master]} {
          lappend cells [$inst getName]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $cells
}
set held {}
foreach root [lsort -unique [lmap item $::sram_clocks {lindex $item 1}]] {
  lappend held {*}[tree_cells [$block findNet $root]]
}
set_dont_touch [get_cells $held]
puts "[llength $held] clock tree cells held for repair"

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
