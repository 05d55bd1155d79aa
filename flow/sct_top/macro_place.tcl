# partitions in the four corners, 40 um from the die edge, each with its pin
# edge on the strip and its clock pin at the die center
set block [ord::get_db_block]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sct_partition"} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] != 4} {
  error "expected four partitions, found: $partitions"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set width [ord::dbu_to_microns [$partition_master getWidth]]
set height [ord::dbu_to_microns [$partition_master getHeight]]
set margin $::env(PARTITION_MARGIN)

# on the signal track grid, so that the partitions' pins meet the top's tracks
# and at least the margin from the die edge, so that no channel grows past it
proc on_grid {value pitch direction} {
  return [expr {($direction > 0 ? ceil($value / $pitch - 1e-6) : floor($value / $pitch + 1e-6)) * $pitch}]
}
set west [on_grid $margin 0.48 1]
set east [on_grid [expr {[ord::dbu_to_microns [$die xMax]] - $margin - $width}] 0.48 -1]
set south [on_grid $margin 0.42 1]
set north [on_grid [expr {[ord::dbu_to_microns [$die yMax]] - $margin - $height}] 0.42 -1]
set corners [list [list $west $south R0] [list $west $north MX] [list $east $north R180] \
  [list $east $south MY]]
foreach name [lsort -dictionary $partitions] place $corners {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "partition $name at ($x, $y) $orient"
}
set strip_bottom [expr {$south + $height}]
set strip_top $north

# SRAMs back to back in pairs across the middle of the strip: the lower one
# faces the south band, the upper one is mirrored to face the north band
set middle [expr {($strip_bottom + $strip_top) / 2}]
set row_height 3.78
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set middle [expr {$core_y + round(($middle - $core_y) / $row_height) * $row_height}]

proc macros_of {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set covariance [macros_of RM_IHPSG13_1P_256x48*]
set vectors [macros_of RM_IHPSG13_1P_64x64*]
if {[llength $covariance] != 3 || [llength $vectors] != 1} {
  error "expected three covariance banks and one vector memory, found: $covariance $vectors"
}
set pairs [list [lrange $covariance 0 1] [list [lindex $covariance 2] [lindex $vectors 0]]]

# one pair on each side of the center column, which the channels, the AHB-Lite
# wires and the clock's tap point keep free, so that the sample link's logic
# has the west of the strip and the code generator and channel output the east
set center [expr {([ord::dbu_to_microns [$die xMax]] + 0.0) / 2}]
# Every wire between the strip's two logic bands that does not go round the
# pairs' outer ends crosses this gap, since the SRAMs close Metal2 and Metal4:
# 120 um left the gap over capacity at the global route.
set gap 240.0
set pair_width {}
foreach pair $pairs {
  set widest 0
  foreach name $pair {
    set widest [expr {max($widest, [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]])}]
  }
  lappend pair_width $widest
}
set places [list [on_grid [expr {$center - $gap / 2 - [lindex $pair_width 0]}] 0.48 -1] \
  [on_grid [expr {$center + $gap / 2}] 0.48 1]]
# the two macros of a pair stand 2 um apart: abutted, the Metal4 supply pins
# of unlike macros meet VDD on VSS at their common edge
set split 1.0
foreach pair $pairs x $places {
  lassign $pair lower upper
  set lower_height [ord::dbu_to_microns [[[$block findInst $lower] getMaster] getHeight]]
  place_macro -macro_name $lower -location [list $x [expr {$middle - $lower_height - $split}]] -orientation R0
  place_macro -macro_name $upper -location [list $x [expr {$middle + $split}]] -orientation MX
  puts "pair $lower (R0) and $upper (MX) at x $x, back to back about y $middle"
}

# the channels beside the partitions and the margins carry wires, the clock
# trunk and repeaters only: soft blockages keep placement out, not repair
set core [$block getCoreArea]
set south [$core yMin]
set north [$core yMax]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  if {[$box yMin] < [$core yMin] + [$core dy] / 2} {
    set south [expr {max($south, [$box yMax])}]
  } else {
    set north [expr {min($north, [$box yMin])}]
  }
}
foreach {y_low y_high} [list [$core yMin] $south $north [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [$core xMin] $y_low [$core xMax] $y_high]
  $blockage setSoft
}
puts "strip between y [ord::dbu_to_microns $south] and [ord::dbu_to_microns $north] um"
