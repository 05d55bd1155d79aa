# registers and gates that meet an SRAM's pin within half a period are put
# under that pin, in the rows beyond the macro's pin edge and its halo, and
# held there for global placement; each goes to the nearest free sites of the
# first row that has room within reach. This runs once the rows are cut,
# since a row that holds a placed cell is not cut.
proc pin_cells {macro} {
  set cells {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net == "NULL" || [[$pin getMTerm] getSigType] != "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell == $macro || [string match sg13g2_tie* [[$cell getMaster] getName]]} {
        continue
      }
      lappend cells [list $x $cell]
      # the gates between a data output and its capture register bring the
      # register along, up to three levels of logic
      set front [list $cell]
      for {set level 0} {$level < 3 && [llength $front] > 0} {incr level} {
        set next {}
        foreach gate $front {
          if {[$gate findITerm D] != "NULL"} {
            continue
          }
          foreach out [$gate getITerms] {
            if {![$out isOutputSignal] || [$out getNet] == "NULL"
                || [llength [[$out getNet] getITerms]] > 4} {
              continue
            }
            foreach load [[$out getNet] getITerms] {
              set reader [$load getInst]
              if {$reader != $gate && ![$load isOutputSignal] && ![[$reader getMaster] isBlock]} {
                lappend cells [list $x $reader]
                lappend next $reader
              }
            }
          }
        }
        set front $next
      }
    }
  }
  return $cells
}

proc place_pin_registers {macro} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_x [[$block getCoreArea] xMin]
  set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
  set macro_box [$macro getBBox]
  set first_sites [expr {([$macro_box xMin] - $core_x) / $site_width}]
  set sites [expr {[$macro_box dx] / $site_width}]
  set core_y [[$block getCoreArea] yMin]
  # rows run away from the pin edge: down under an upright macro, up over a mirrored one
  if {[$macro getOrient] == "MX"} {
    set first_row [expr {([$macro_box yMax] + $halo - $core_y + $row_height - 1) / $row_height}]
    set direction 1
  } else {
    set first_row [expr {([$macro_box yMin] - $halo - $core_y) / $row_height - 1}]
    set direction -1
  }
  set reach 60

  set used [dict create]
  set placed [dict create]
  foreach item [lsort -integer -index 0 [pin_cells $macro]] {
    lassign $item x cell
    if {[dict exists $placed $cell]} {
      continue
    }
    set width [expr {([[$cell getMaster] getWidth] + $site_width - 1) / $site_width}]
    set target [expr {($x - $core_x) / $site_width - $first_sites - $width / 2}]
    set done 0
    for {set count 0} {$count < 30 && !$done} {incr count} {
      set row [expr {$first_row + $direction * $count}]
      for {set step 0} {$step <= 2 * $reach && !$done} {incr step} {
        set start [expr {$target + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        if {$start < 0 || $start + $width > $sites} {
          continue
        }
        set free 1
        for {set site $start} {$site < $start + $width} {incr site} {
          if {[dict exists $used $row,$site]} {
            set free 0
            break
          }
        }
        if {$free} {
          for {set site $start} {$site < $start + $width} {incr site} {
            dict set used $row,$site 1
          }
          set x_dbu [expr {$core_x + ($first_sites + $start) * $site_width}]
          set y_dbu [expr {$core_y + $row * $row_height}]
          $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
          $cell setLocation $x_dbu $y_dbu
          $cell setPlacementStatus FIRM
          dict set placed $cell 1
          set done 1
        }
      }
    }
  }
  puts "[$macro getName]: [dict size $placed] cells placed under its pins"
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    place_pin_registers $inst
  }
}
