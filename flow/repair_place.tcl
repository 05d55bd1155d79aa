# ports under case analysis (test_mode) get no buffer from buffer_ports:
# every data port that still meets logic gets one of its own here, and all
# port buffers are held, since setup repair would otherwise replace them
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A held port buffer stands at its pin in the size of the added ones, so that
# the long wire lies behind it, where repair can buffer it. Global placement
# had left some output buffers of drive 1 up to 1.2 mm from their pins, over
# their capacitance limit.
proc hold_port_buffer {inst bterm port_buffer} {
  if {[[$inst getMaster] getName] != [$port_buffer getName]} {
    $inst swapMaster $port_buffer
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setDoNotTouch 1
}

set added 0
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [clock_net $net]} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 0} {
    continue
  }
  set direct {}
  foreach iterm $pins {
    if {[is_buffer [$iterm getInst]]} {
      hold_port_buffer [$iterm getInst] $bterm $port_buffer
      incr held
    } else {
      lappend direct $iterm
    }
  }
  if {[llength $direct] == 0} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$added]
  set inner [odb::dbNet_create $block port_buffer_net_$added]
  set box [[lindex $direct 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] == "OUTPUT"} {
    foreach iterm $direct {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  } else {
    foreach iterm $direct {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  $buffer setDoNotTouch 1
  puts "port $name: buffer port_buffer_$added in front of [llength $direct] pins"
  incr added
}
puts "port buffers: $added added, $held held"
detailed_placement

# setup repair on the placement: repair_design buffers wide control nets (the
# lane hold enables, the SRAM capture enables) as slew chains, which setup
# repair rebuilds as trees before the tree and hold stages see them
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
