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
  set key [list [expr {($y - [$core yMin]) / $pitch}] [expr {($x - [$core xMin]) / $pitch}]]
  dict lappend tiles $key [list $x $y]
  incr registers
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
