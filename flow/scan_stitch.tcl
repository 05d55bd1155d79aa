# scan chains stitched by location after global placement; each chain keeps
# to one clock domain, starts with its falling-edge flops next to scan_in and
# never ends on a synchronizer's first stage
set block [ord::get_db_block]

# clock root and edge of a pin: walk back through buffers, inverters and gates
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return [list none $inverted]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return [list none $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list $master $inverted]
    }
  }
  return [list none $inverted]
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  # lsort is stable, so rows keep their order along x
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

proc split_even {items parts part} {
  set count [llength $items]
  set first [expr {$count * $part / $parts}]
  set last [expr {$count * ($part + 1) / $parts - 1}]
  return [lrange $items $first $last]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan port $name missing"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a point inside the core next to a port's first pin
proc port_location {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 10.0])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 10.0])}]
    return [list $x $y]
  }
  error "scan port $name has no pin"
}

# scan outputs are tied low until now: take each off its tie cell
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old != "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set rising [dict create]
set falling [dict create]
foreach inst $flops {
  lassign [clock_source [$inst findITerm CLK]] root inverted
  if {$inverted} {
    dict lappend falling $root $inst
  } else {
    dict lappend rising $root $inst
  }
}
foreach root [lsort -unique [concat [dict keys $rising] [dict keys $falling]]] {
  set rise_count [expr {[dict exists $rising $root] ? [llength [dict get $rising $root]] : 0}]
  set fall_count [expr {[dict exists $falling $root] ? [llength [dict get $falling $root]] : 0}]
  puts "scan domain $root: $rise_count rising, $fall_count falling"
}

set band [ord::microns_to_dbu 40.0]
set plan $::env(SCAN_CHAIN_PLAN)
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain length falling first last"

foreach domain [lsort -unique [dict values $plan]] {
  set chains [lsort -integer [dict keys [dict filter $plan value $domain]]]
  set parts [llength $chains]
  set domain_fall [expr {[dict exists $falling $domain] ? [dict get $falling $domain] : {}}]
  set domain_rise [expr {[dict exists $rising $domain] ? [dict get $rising $domain] : {}}]
  set domain_fall [serpentine $domain_fall $band]
  set domain_rise [serpentine $domain_rise $band]

  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $chains $part]
    set fall [split_even $domain_fall $parts $part]
    set order [concat $fall [split_even $domain_rise $parts $part]]
    if {[llength $order] == 0} {
      error "scan chain $chain of $domain has no flops"
    }

    # a synchronizer's first stage may not drive scan_out
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      if {![string match *stage1* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index != $last} {
      set keeper [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $keeper
    }

    # the input port gets a buffer of its own beside its pin, inside the core
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_in_buffer_$chain]
    set previous [odb::dbNet_create $block scan_in_net_$chain]
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    [$buffer findITerm X] connect $previous
    $buffer setLocation {*}[port_location "scan_in\[$chain\]"]
    $buffer setPlacementStatus PLACED
    # timing repair would take an unconstrained port buffer out again
    $buffer setDoNotTouch 1
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    # the port gets a buffer of its own beside the last flop
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    drive_port "scan_out\[$chain\]" $port_net
    puts $report "$chain $domain [llength $order] [llength $fall] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
}

# flops of a clock that has no chain would be left out of test
foreach root [lsort -unique [concat [dict keys $rising] [dict keys $falling]]] {
  if {[lsearch -exact [dict values $plan] $root] < 0} {
    error "scan flops on $root have no chain"
  }
}
global_connect
close $report
