# core_clk trunk: from the port at the southwest corner up the west margin,
# which has no rows, to a buffer at the west end of the strip, then along the
# strip's south band and up the center column to the tap at the die center.
# The trunk is kept out of the tree build, which then starts at the tap.
set block [ord::get_db_block]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# the strip's south band: four rows above its lowest full-width row
set core [$block getCoreArea]
set strip_south [$die yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [$core xMin] && [$box yMin] < $strip_south} {
    set strip_south [$box yMin]
  }
}
set band_y [expr {$strip_south + 4 * $row_height}]
set tap_y [expr {[$core yMin] + (($center_y - [$core yMin]) / $row_height) * $row_height}]
set west_x [$core xMin]

# buffer places, each on a row and a site, at most the trunk pitch apart
set pitch [ord::microns_to_dbu $::env(CLOCK_TRUNK_PITCH)]
set places [list [list $west_x $band_y]]
set steps [expr {int(ceil(double($center_x - $west_x) / $pitch))}]
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$west_x + $step * ($center_x - $west_x) / $steps}]
  lappend places [list $x $band_y]
}
lappend places [list $center_x $band_y]
lappend places [list $center_x $tap_y]

create_ndr -name clock_trunk -width *2 -spacing *2
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
set net $port_net
set trunk_nets {}
set count 0
foreach place $places {
  lassign $place x y
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set buffer [odb::dbInst_create $block $master clock_trunk_$count]
  $buffer setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $net
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk_nets [$net getName]
  set net [odb::dbNet_create $block clock_trunk_net_$count]
  [$buffer findITerm X] connect $net
  incr count
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $net
}
global_connect
set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets $trunk_nets]
puts "core_clk trunk: $count buffers, tap net [$net getName] with [llength $sinks] sinks"
