# wide-line spacing on one supply layer (TM2.bR on TopMetal2): a line wider
# than the limit keeps the spacing from every neighbour that runs beside it
# for longer than the run, rings and straps alike; exits 1 on a miss
read_db $::env(CHECK_DB)
set layer_name $::env(CHECK_LAYER)
set wide [ord::microns_to_dbu $::env(CHECK_WIDE)]
set spacing [ord::microns_to_dbu $::env(CHECK_SPACING)]
set run [ord::microns_to_dbu $::env(CHECK_RUN)]

set boxes {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $layer_name} {
        lappend boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set misses 0
set report [open $::env(CHECK_REPORT) w]
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $boxes $i] net_a ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $boxes $j] net_b bx1 by1 bx2 by2
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    # side by side across x, or across y; shapes that touch belong to one line
    if {$gap_x > 0 && $gap_y < 0} {
      set gap $gap_x
      set beside [expr {min($ay2, $by2) - max($ay1, $by1)}]
      set width [expr {max($ax2 - $ax1, $bx2 - $bx1)}]
    } elseif {$gap_y > 0 && $gap_x < 0} {
      set gap $gap_y
      set beside [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set width [expr {max($ay2 - $ay1, $by2 - $by1)}]
    } else {
      if {$gap_x <= 0 && $gap_y <= 0 && $net_a != $net_b} {
        puts $report "short $net_a $net_b at [ord::dbu_to_microns $ax1] [ord::dbu_to_microns $ay1]"
        incr misses
      }
      continue
    }
    if {$width > $wide && $beside > $run && $gap < $spacing} {
      puts $report [format "spacing %.2f um over %.1f um between %s and %s, line %.2f um wide, at (%.2f, %.2f)" \
        [ord::dbu_to_microns $gap] [ord::dbu_to_microns $beside] $net_a $net_b [ord::dbu_to_microns $width] \
        [ord::dbu_to_microns [expr {min($ax1, $bx1)}]] [ord::dbu_to_microns [expr {min($ay1, $by1)}]]]
      incr misses
    }
  }
}
puts $report "$layer_name: $count shapes, $misses misses of [ord::dbu_to_microns $spacing] um beside lines over [ord::dbu_to_microns $wide] um for more than [ord::dbu_to_microns $run] um"
close $report
puts "$layer_name: $count shapes, $misses misses"
if {$misses > 0} {
  exit 1
}
