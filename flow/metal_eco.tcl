# Metal-only change on a routed layout. The patch connects spares and moves
# pins between nets; no cell is added, removed, resized or moved, and fill is
# left alone. The router reroutes neighbours and clock trunks whatever their
# wire type, so every net that the patch does not touch is held as special
# wiring in this scratch session, and only the touched nets' new wiring is
# spliced into the layout afterwards (scripts/metal_splice.py).
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_SOURCE)/6_final.def
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $places]
}

proc pin_sets {block} {
  set sets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN/[$bterm getName]"
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}

proc find_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  return $iterm
}

set cells_before [cell_places $block]
set pins_before [pin_sets $block]

# the patch: 'net NAME' makes a net, 'connect INST PIN NET' moves a pin onto
# a net (@INST/PIN names the net on that pin as the line is read), and
# 'open INST PIN' leaves a pin unconnected
set patch [open $::env(METAL_ECO_PATCH)]
set edits 0
while {[gets $patch line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2 || [$block findNet [lindex $words 1]] != "NULL"} {
        error "metal_eco: bad patch line '$line'"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      if {[llength $words] != 4} {
        error "metal_eco: bad patch line '$line'"
      }
      set iterm [find_iterm $block [lindex $words 1] [lindex $words 2]]
      set target [lindex $words 3]
      if {[string index $target 0] == "@"} {
        set slash [string last / $target]
        set net [[find_iterm $block [string range $target 1 [expr {$slash - 1}]] \
          [string range $target [expr {$slash + 1}] end]] getNet]
      } else {
        set net [$block findNet $target]
      }
      if {$net == "NULL"} {
        error "metal_eco: no net $target"
      }
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    open {
      if {[llength $words] != 3} {
        error "metal_eco: bad patch line '$line'"
      }
      set iterm [find_iterm $block [lindex $words 1] [lindex $words 2]]
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $held
    }
    default {
      error "metal_eco: bad patch line '$line'"
    }
  }
  incr edits
}
close $patch

# the base layers are held before anything is routed
if {[cell_places $block] != $cells_before} {
  error "metal_eco: the patch changed the cells or their places"
}

# touched nets lose their wiring
set pins_after [pin_sets $block]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "metal_eco: the patch touches special net $name"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: $edits edits, [llength $touched] nets touched: [lsort $touched]"
write_def $results/metal_patched.def

# every other net is held as special wiring
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      # a special box needs one even side, so a patch odd in both grows by
      # one grid step
      set x_max [$shape xMax]
      if {([$shape getDX] % 2) && ([$shape getDY] % 2)} {
        incr x_max [[ord::get_db_tech] getManufacturingGrid]
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max [$shape yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via == "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL" || [lsearch -exact $touched [$net getName]] >= 0} {
    continue
  }
  hold_net $net
  incr held
}
puts "metal_eco: $held nets held as special wiring"

# route the touched nets; antennas are mended by wiring and spare diodes only
source $::env(FASTROUTE_TCL)
set route_args [list -output_drc $reports/metal_eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

proc free_diode {block x y prefix} {
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]] || ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm A] getNet] != "NULL"} {
      continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

for {set round 0} {1} {incr round} {
  global_route -verbose
  detailed_route {*}$route_args
  check_antennas -report_file $reports/metal_eco_antennas_$round.log
  set violated {}
  set report [open $reports/metal_eco_antennas_$round.log]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name] && [lsearch -exact $violated $name] < 0} {
      lappend violated $name
    }
  }
  close $report
  if {[llength $violated] == 0} {
    break
  }
  if {$round == 2} {
    error "metal_eco: antenna violations left on $violated"
  }
  foreach name $violated {
    set net [$block findNet $name]
    set sink [lindex [$net getITerms] 0]
    lassign [[$sink getInst] getLocation] x y
    set diode [free_diode $block $x $y $prefix]
    if {$diode == "NULL"} {
      error "metal_eco: no free spare diode for $name"
    }
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    $diode setDoNotTouch 1
    odb::dbWire_destroy [$net getWire]
    puts "metal_eco: [$diode getName] joins $name against its antenna ratio"
  }
}
if {[cell_places $block] != $cells_before} {
  error "metal_eco: routing changed the cells or their places"
}

# markers on held nets come from their special copies, which the layout
# never gets; a marker on a touched net stops the stage
set report [open $reports/metal_eco_route_drc.rpt]
set on_touched 0
set on_held 0
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  set touching 0
  foreach source [regexp -all -inline {net:(\S+)} $sources] {
    if {[string match net:* $source] && [lsearch -exact $touched [string range $source 4 end]] >= 0} {
      set touching 1
    }
  }
  if {$touching} {
    incr on_touched
  } else {
    incr on_held
  }
}
close $report
puts "metal_eco: router markers on touched nets $on_touched, on held nets' special copies $on_held"
if {$on_touched > 0} {
  error "metal_eco: $on_touched router markers on the touched nets"
}

set channel [open $results/metal_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
write_def $results/metal_routed.def
