set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sct_partition"} {
    lappend partitions $inst
  }
}

# The partition's abstract states no antenna areas, so a long top wire into
# one of its inputs, or out of one of its outputs into a gate here, is
# checked against no gate at all. A diode beside each such pin protects it.
set ::diode_count 0
proc add_diode {net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master partition_diode_$::diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell != $partition && [$load isInputSignal] && ![[$cell getMaster] isBlock]} {
          lassign [$cell getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "$::diode_count diodes at the partitions' pins"
