estimate_parasitics -placement

# register latency at the slow corner, mean over the rising-edge registers
# (macros with a clock tree inside count with it, clock gates do not)
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[is_gate [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival == "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# the clock gate cells, whose clock passes from CLK to GCLK
proc is_gate {master} {
  return [string match sg13g2_*lgcp_* $master]
}

# the cell's output that carries the clock on, for buffers, inverters and gates
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [$inst findITerm X]
  } elseif {[string match sg13g2_inv_* $master]} {
    return [$inst findITerm Y]
  } elseif {[is_gate $master]} {
    return [$inst findITerm GCLK]
  }
  return NULL
}

# Every output of the tree that carries the clock unchanged, from its root,
# through buffers, inverters and clock gates alike. Each comes with its
# domain, the gate nearest above it ("" where no gate is), and the number of
# gates above it: a cell may only move to a net of its own domain, or the
# registers behind it would gain or lose a gate.
proc tree_nets {root} {
  set found {}
  set front [list [list $root 0 "" 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net inverted domain depth
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [clock_output $inst]
        if {$output == "NULL" || ([is_gate $master] && [[$iterm getMTerm] getName] != "CLK")} {
          continue
        }
        set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        set out_domain $domain
        set out_depth $depth
        if {[is_gate $master]} {
          set out_domain [$inst getName]
          incr out_depth
        }
        set out_net [$output getNet]
        if {$out_net == "NULL"} {
          continue
        }
        if {!$flip} {
          lappend found [list $out_net $output $out_domain $out_depth]
        }
        lappend next [list $out_net $flip $out_domain $out_depth]
      }
    }
    set front $next
  }
  return $found
}

# the domain of a tree net, "" for the ungated tree and for nets off the tree
proc net_domain {nets net} {
  foreach item $nets {
    if {[lindex $item 0] == $net} {
      return [lindex $item 2]
    }
  }
  return ""
}

# every net behind a cell's output, so that no cell joins its own subtree
proc subtree_nets {output} {
  set found [dict create]
  set front [list [$output getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net == "NULL" || [dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set out [clock_output [$load getInst]]
        if {$out != "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# tree nets of one domain whose drivers stand within reach of a pin, nearest
# in arrival to the aim first; a gate's own output is no place to join, since
# its single drive would slow every load on it
proc nearby_nets {pin root target reach domain {nets ""} {below ""}} {
  lassign [$pin getAvgXY] found pin_x pin_y
  if {$nets == ""} {
    set nets [tree_nets $root]
  }
  set ranked {}
  foreach candidate $nets {
    lassign $candidate net output net_domain
    if {$net_domain != $domain || $net == [$pin getNet] || [$net isDoNotTouch]
        || [string match sram_clock_* [$net getName]]} {
      continue
    }
    if {$below != "" && [dict exists $below [$net getName]]} {
      continue
    }
    # the kit's fanout limit of 8 holds on the tree too, and a weak driver
    # slows its other loads
    set driver [[$output getInst] getMaster]
    if {[llength [$net getITerms]] > 8
        || [regexp {^sg13g2_(buf|inv)_[12]$} [$driver getName]] || [is_gate [$driver getName]]} {
      continue
    }
    lassign [$output getAvgXY] found out_x out_y
    set distance [ord::dbu_to_microns [expr {abs($out_x - $pin_x) + abs($out_y - $pin_y)}]]
    if {$distance <= $reach} {
      set arrival [get_property [sta::db_to_sta_pin $output] arrival_max_rise]
      lappend ranked [list [expr {abs($arrival - $target)}] $net $output $distance]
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
  set driver [$output getInst]
  lassign [$driver getLocation] x y
  $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $pin connect [[$buffer findITerm X] getNet]
}

# mean clock arrival of the registers behind a cell's output, through any
# gates below it, counted from the edge that triggers them; extraction puts
# the falling-edge registers behind their inverters about 0.1 ns later than
# the estimate
proc behind_mean {output inverted half_period} {
  set total 0.0
  set count 0
  set front [list [list [$output getNet] $inverted]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net flip
      if {$net == "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend next [list [[$inst findITerm X] getNet] $flip]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$flip}]]
        } elseif {[is_gate $master]} {
          if {[[$load getMTerm] getName] == "CLK"} {
            lappend next [list [[$inst findITerm GCLK] getNet] $flip]
          }
        } elseif {[[$load getMTerm] getName] == "CLK"} {
          set arrival [get_property [sta::db_to_sta_pin $load] arrival_max_rise]
          if {$arrival != "" && $arrival != "INF"} {
            set total [expr {$total + ($flip ? $arrival - $half_period + 0.1 : $arrival)}]
            incr count
          }
        }
      }
    }
    set front $next
  }
  return [expr {$count ? $total / $count : ""}]
}

# a leaf buffer drives no other buffer
proc leaf_buffer {inst} {
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {![$load isOutputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# the nearest few in arrival are tried with three sizes of buffer, and the
# one that comes closest at the pin stays
proc settle {pin sta_pin root target reach buffer} {
  set best ""
  set best_error 1e9
  set ranked {}
  foreach candidate [nearby_nets $pin $root [expr {$target - 0.15}] $reach ""] {
    lassign $candidate error net output distance
    lappend ranked [list [expr {$error + 0.0001 * $distance}] $net $output]
  }
  # The estimate leads a wire along an SRAM's edge round the macro, where the
  # router finds a way past it, and such joins came out up to 0.17 ns early.
  # The buffer's estimated stage delay past its least therefore counts as
  # error, which favours short joins that the estimate gets right.
  set buffer_input [sta::db_to_sta_pin [$buffer findITerm A]]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 39] {
    lassign $candidate error net output
    join_net $pin $net $output $buffer
    estimate_parasitics -placement
    foreach size {4 8 16} {
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
      set arrival [get_property $sta_pin arrival_max_rise]
      set stage [expr {$arrival - [get_property $buffer_input arrival_max_rise]}]
      set error [expr {abs($arrival - $target) + max(0.0, $stage - 0.15)}]
      if {$error < $best_error} {
        set best [list $net $output sg13g2_buf_$size]
        set best_error $error
      }
    }
  }
  if {$best == ""} {
    return [list "" 1e9]
  }
  join_net $pin {*}[lrange $best 0 1] $buffer
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  estimate_parasitics -placement
  return [list [lindex $best 0] $best_error]
}

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set sram_count 0
set sram_buffers {}
foreach item $::sram_clocks {
  lassign $item name old_net
  set root [$block findNet $old_net]
  set ports [$root getBTerms]
  if {$root == "NULL" || [llength $ports] != 1} {
    error "clock net $old_net of $name comes from no port"
  }
  set clock [get_clocks [[lindex $ports 0] getName]]
  set half_period [expr {[get_property $clock period] / 2}]

  # The builder balances an inverter or a clock gate at its input, so the
  # registers behind it come late: the falling-edge registers up to 0.3 ns,
  # the top's gated groups up to 0.15, and the registers under two gates by
  # both gates' delays. Each such cell, or the leaf buffer in front of such
  # cells, moves up the tree by the excess of its registers over the mean,
  # where a nearby net of its own domain comes closer to the aim. The tree is
  # taken one gate level at a time from the root: a coarse gate moves first,
  # early by its own delay and the late tree below it, and the cells under it
  # are judged afterwards on the moved gate.
  if {![info exists settled($old_net)]} {
    set settled($old_net) 1
    set moved 0
    set resized 0
    set missed 0.0
    set nets [tree_nets $root]
    set deepest [tcl::mathfunc::max 0 {*}[lmap item $nets {lindex $item 3}]]
    for {set level 0} {$level <= $deepest} {incr level} {
      estimate_parasitics -placement
      set mean [mean_register_latency $clock]
      set nets [tree_nets $root]
      foreach candidate $nets {
        lassign $candidate net net_output domain depth
        if {$depth != $level} {
          continue
        }
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          set master [[$cell getMaster] getName]
          if {[$iterm isOutputSignal]} {
            continue
          }
          set gate_delay ""
          if {[string match sg13g2_inv_* $master]} {
            set behind [behind_mean [$cell findITerm Y] 1 $half_period]
            set allowance 0.0
          } elseif {[string match sg13g2_buf_* $master]} {
            set behind [behind_mean [$cell findITerm X] 0 $half_period]
            set allowance 0.0
          } elseif {[is_gate $master] && [[$iterm getMTerm] getName] == "CLK"} {
            # the gated groups come out 0.05 ns later again once routed
            set behind [behind_mean [$cell findITerm GCLK] 0 $half_period]
            set allowance 0.05
            set gate_delay [expr {[get_property [sta::db_to_sta_pin [$cell findITerm GCLK]] arrival_max_rise]
              - [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
          } else {
            continue
          }
          if {$behind == ""} {
            continue
          }
          set excess [expr {$behind - $mean + $allowance}]
          if {$excess <= 0.05} {
            continue
          }
          set input [sta::db_to_sta_pin $iterm]
          set target [expr {[get_property $input arrival_max_rise] - $excess}]
          set output [clock_output $cell]
          # A gate's registers spread over its unit, and a net early enough
          # for them lies further up the tree than a leaf's reach of 200 um.
          set reach [expr {$gate_delay != "" ? 400 : 200}]
          set nearest ""
          if {![string match sg13g2_buf_* $master] || [leaf_buffer $cell]} {
            set nearest [lindex [nearby_nets $iterm $root $target $reach $domain $nets [subtree_nets $output]] 0]
          }
          set joined [expr {$nearest != "" && [lindex $nearest 0] < min(0.05, $excess - 0.02)}]
          if {$gate_delay != ""} {
            puts [format "gate %s level %d delay %.3f registers %.3f late, %s" [$cell getName] $level $gate_delay \
              $excess [expr {$joined ? "moved to [[lindex $nearest 1] getName]" : "kept"}]]
          }
          if {$joined} {
            join_net $iterm [lindex $nearest 1] [lindex $nearest 2] ""
            set missed [expr {$missed + [lindex $nearest 0]}]
            incr moved
            continue
          }

          # Where the nets above are full, mostly under the SRAMs' falling-edge
          # registers, or the branch is late above its leaves, a stronger
          # buffer or inverter takes the excess.
          if {![regexp {^(sg13g2_(buf|inv))_[0-9]+$} $master found family]} {
            continue
          }
          set inverted [string match sg13g2_inv_* $master]
          set best $master
          set best_error $excess
          foreach size {2 4 8 16} {
            set other [[ord::get_db] findMaster ${family}_$size]
            if {$other == "NULL"} {
              continue
            }
            $cell swapMaster $other
            set error [expr {abs([behind_mean $output $inverted $half_period] - $mean + $allowance)}]
            if {$error < $best_error} {
              set best ${family}_$size
              set best_error $error
            }
          }
          $cell swapMaster [[ord::get_db] findMaster $best]
          if {$best != $master} {
            incr resized
          }
        }
      }
    }
    estimate_parasitics -placement
    puts "$moved clock inverters, gates and leaf buffers of [$root getName] moved up the tree within their\
      gates' domains, [format %.3f [expr {$moved ? $missed / $moved : 0.0}]] ns from their aim on average,\
      $resized resized, [expr {$deepest}] gate levels"
  }

  # SRAM clock pins join the tree about their lead ahead of the registers
  set target [expr {[mean_register_latency $clock] - $lead}]
  set pin [[$block findInst $name] findITerm A_CLK]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buffer_[incr sram_count]]
  set buffer_net [odb::dbNet_create $block sram_clock_$sram_count]
  [$buffer findITerm X] connect $buffer_net
  $buffer setPlacementStatus PLACED
  set net [lindex [settle $pin [get_pins $name/A_CLK] $root $target 1500 $buffer] 0]
  if {$net == ""} {
    error "no tree net within 1500 um of $name"
  }
  lappend sram_buffers [list $name $buffer $clock $root]
}

# A partition's registers see the clock at its pin plus the latency inside,
# whose mean its own run gives. The builder balances the pin against the
# latest register inside, which left the top's registers 0.18 ns behind
# the partitions' on average, so each pin gets the chain of buffers, from a
# few tried, that brings the means together. The routed tree of the top came
# out 0.03 to 0.1 ns later than its estimate, against the trunk and the chains
# on short or wide wires, so the chains aim past the estimate by a margin.
proc delay_pin {pin cells} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set added {}
  foreach cell $cells {
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] partition_clock_$index]
    set out [odb::dbNet_create $block partition_clock_net_$index]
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
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set chains {}
  foreach first $sizes {
    lappend chains [list $first]
    foreach second $sizes {
      lappend chains [list $first $second]
      foreach third $sizes {
        lappend chains [list $first $second $third]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    dict for {clock_name inner_mean} $inside {
      set pin [$inst findITerm $clock_name]
      if {$pin == "NULL" || [$pin getNet] == "NULL"} {
        continue
      }
      set target [expr {[mean_register_latency [get_clocks $clock_name]] - $inner_mean + $::env(PARTITION_CLOCK_MARGIN)}]
      set sta_pin [get_pins [$inst getName]/$clock_name]
      set before [get_property $sta_pin arrival_max_rise]
      set best {}
      set best_error [expr {abs($before - $target)}]
      foreach chain $chains {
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

# Legalizing moved the tree's drivers beside the joins' buffers, and moved
# the estimate at an SRAM by up to 0.17 ns, which the routed tree followed.
# On legal places each buffer's size is settled again, and a join that no
# size brings within 0.05 ns of its aim is tried afresh.
foreach round {1 2} {
  detailed_placement
  estimate_parasitics -placement
  foreach item $sram_buffers {
    lassign $item name buffer clock root
    set target [expr {[mean_register_latency $clock] - $lead}]
    set pin [[$block findInst $name] findITerm A_CLK]
    set sta_pin [get_pins $name/A_CLK]
    set best ""
    set best_error 1e9
    foreach size {4 8 16} {
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
      set error [expr {abs([get_property $sta_pin arrival_max_rise] - $target)}]
      if {$error < $best_error} {
        set best sg13g2_buf_$size
        set best_error $error
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    if {$best_error > 0.05 && $round == 1} {
      settle $pin $sta_pin $root $target 1500 $buffer
    }
    set arrival [get_property $sta_pin arrival_max_rise]
    set net [[$buffer findITerm A] getNet]
    puts "$name clock on [$net getName] at [format %.3f $arrival] ns, [format %.3f [expr {$target + $lead - $arrival}]] ns ahead of the registers"
  }
}

# the router's own evening of the tree, where the level asks for it
if {[info exists ::env(CLOCK_EVEN)] && $::env(CLOCK_EVEN)} {
  source $::env(CLOCK_EVEN_TCL)
}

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

# The slack left over is given to power: cells on paths with room are sized
# down to the margin, so that routing and the ECO still have some in hand.
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVER_MARGIN) -verbose
detailed_placement
check_placement -verbose
