# Spare clusters go in after the scan stitch, so no spare flop joins a chain.
# The register area is cut into square tiles, and every tile with registers
# gets one cluster at the register nearest its register centroid, so that a
# cluster always lands in the standard-cell area and never in a halo or a
# channel. A tile with more than SPARE_DENSE times the mean register count
# is halved along x and gets two.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $units)}]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc anchor {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set mean_x [expr {double($sum_x) / [llength $points]}]
  set mean_y [expr {double($sum_y) / [llength $points]}]
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# The channels narrower than 100 um between partitions take no spare. After
# global placement a top's register can stand over a partition, and the
# cluster anchored on it was legalized into the channel beside it, so no
# register over a block or within a cluster's reach of a channel anchors one.
set partitions {}
set covered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set zones {}
set gap [expr {100 * $units}]
foreach first $partitions {
  foreach second $partitions {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {$ax1 <= $bx0 && $bx0 - $ax1 < $gap && min($ay1, $by1) > max($ay0, $by0)} {
      lappend zones [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    if {$ay1 <= $by0 && $by0 - $ay1 < $gap && min($ax1, $bx1) > max($ax0, $bx0)} {
      lappend zones [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}
set reach_x [expr {round(($::env(SPARE_WIDTH) / 2.0 + 10) * $units)}]
set reach_low [expr {round(15 * $units)}]
set reach_high [expr {round(40 * $units)}]
proc over_block {x y} {
  upvar covered covered
  foreach box $covered {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}
# a register over a block counts at the nearest of the block's edges where a
# cluster's reach stays clear of the blocks and channels
proc off_block {x y} {
  upvar covered covered zones zones reach_x reach_x reach_low reach_low reach_high reach_high core core
  set box [over_block $x $y]
  if {$box == ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set moves [list [list [expr {$x - $x0}] [expr {$x0 - $reach_x}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $reach_x}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - $reach_high}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $reach_low}]]]
  foreach move [lsort -integer -index 0 $moves] {
    lassign $move distance edge_x edge_y
    if {[clear_of_zones $edge_x $edge_y] && [in_core $edge_x $edge_y]} {
      return [list $edge_x $edge_y]
    }
  }
  return [list $x $y]
}

# a place moved to must also keep a cluster's reach inside the core
proc in_core {x y} {
  upvar core core reach_x reach_x reach_low reach_low reach_high reach_high
  return [expr {$x - $reach_x >= [$core xMin] && $x + $reach_x <= [$core xMax]
    && $y - $reach_low >= [$core yMin] && $y + $reach_high <= [$core yMax]}]
}

proc clear_of_zones {x y} {
  upvar zones zones covered covered reach_x reach_x reach_low reach_low reach_high reach_high
  if {[over_block $x $y] != ""} {
    return 0
  }
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {$x + $reach_x > $x0 && $x - $reach_x < $x1 && $y + $reach_high > $y0 && $y - $reach_low < $y1} {
      return 0
    }
  }
  return 1
}

# A register in a channel lies beyond any cluster's reach, since none may
# stand there: the top's bus registers, which global placement had left over
# a partition, were legalized into the channel between the southern
# partitions, 437 um from the nearest cluster. Each register over a block or
# in a channel moves out to the nearest place clear of both, and
# legalizing places it there.
proc in_channel {x y} {
  upvar zones zones
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $zone
    }
  }
  return ""
}
set moved_out 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} {
    continue
  }
  lassign [center $inst] x y
  set box [over_block $x $y]
  if {$box == ""} {
    set box [in_channel $x $y]
  }
  if {$box == ""} {
    continue
  }
  lassign $box x0 y0 x1 y1
  set moves [list [list [expr {$x - $x0}] [expr {$x0 - $reach_x}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $reach_x}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - $reach_high}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $reach_low}]]]
  foreach move [lsort -integer -index 0 $moves] {
    lassign $move distance new_x new_y
    if {[clear_of_zones $new_x $new_y] && [in_channel $new_x $new_y] == "" && [in_core $new_x $new_y]} {
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$left + $new_x - $x}] [expr {$bottom + $new_y - $y}]
      incr moved_out
      break
    }
  }
}
puts "spares: $moved_out registers moved off the blocks and out of the channels between partitions"

# registers by tile
set tiles [dict create]
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} {
    continue
  }
  if {[string match $prefix* [$inst getName]]} {
    error "spares: $prefix cells are in the database before the spare stage"
  }
  lassign [center $inst] x y
  incr registers
  set key [list [expr {($y - [$core yMin]) / $pitch}] [expr {($x - [$core xMin]) / $pitch}]]
  lassign [off_block $x $y] x y
  if {![clear_of_zones $x $y]} {
    continue
  }
  dict lappend tiles $key [list $x $y]
}
set mean [expr {double($registers) / [dict size $tiles]}]

set anchors {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $tiles]]] {
  set points [dict get $tiles $key]
  if {[llength $points] > $::env(SPARE_DENSE) * $mean} {
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    lappend anchors [anchor [lrange $points 0 [expr {$half - 1}]]] [anchor [lrange $points $half end]]
  } else {
    lappend anchors [anchor $points]
  }
}

# cells of a cluster in rows of SPARE_WIDTH around its anchor; detailed
# placement legalizes them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {round($::env(SPARE_WIDTH) * $units)}]
proc place_spare {inst anchor_x anchor_y slot} {
  upvar width width row_height row_height
  set cell_width [[$inst getMaster] getWidth]
  set x [lindex $slot 0]
  set row [lindex $slot 1]
  if {$x + $cell_width > $width} {
    set x 0
    incr row
  }
  $inst setOrient R0
  $inst setLocation [expr {$anchor_x - $width / 2 + $x}] [expr {$anchor_y + ($row - 1) * $row_height}]
  $inst setPlacementStatus PLACED
  return [list [expr {$x + $cell_width}] $row]
}

set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin [[lindex [lmap term [$tie_master getMTerms] {expr {[$term getSigType] == "SIGNAL" ? $term : [continue]}}] 0] getName]
set plan [open $::env(RESULTS_DIR)/spares.txt w]
puts $plan "mix $::env(SPARE_MIX)"
set cluster 0
set created 0
foreach point $anchors {
  lassign $point anchor_x anchor_y
  set name [format "%sc%02d" $prefix $cluster]
  puts $plan [format "cluster c%02d %.3f %.3f" $cluster [expr {double($anchor_x) / $units}] [expr {double($anchor_y) / $units}]]
  set slot {0 0}
  set inputs {}
  set held {}
  foreach {master_name count} $::env(SPARE_MIX) {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${name}_[string range $master_name 7 end]_$index"]
      set slot [place_spare $inst $anchor_x $anchor_y $slot]
      incr created
      if {![string match sg13g2_sdf* $master_name]} {
        lappend held $inst
      }
      if {[string match sg13g2_antenna* $master_name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # inputs tied low, SPARE_TIE_FANOUT to a tie cell
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::env(SPARE_TIE_FANOUT)} {
    set tie [odb::dbInst_create $block $tie_master "${name}_tie_$tie_index"]
    set slot [place_spare $tie $anchor_x $anchor_y $slot]
    lappend held $tie
    set net [odb::dbNet_create $block "${name}_lo_$tie_index"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
    incr created
  }

  # flops stay free of dont_touch, which stops the tree builder
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr cluster
}
close $plan
puts "spares: $cluster clusters, $created cells, over $registers registers in [dict size $tiles] tiles of $::env(SPARE_PITCH) um"
