# one column on the west edge: ring banks 0 to 2 from the south, tap store at
# the north, each with an equal band of logic under its pin edge (the south one)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

set rings {}
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_512x64* $master]} {
    lappend rings [$inst getName]
  } elseif {[string match RM_IHPSG13_1P_256x64* $master]} {
    lappend stores [$inst getName]
  }
}
if {[llength $rings] != 3 || [llength $stores] != 1} {
  error "expected three ring banks and one tap store, found: $rings $stores"
}
set column [concat [lsort -dictionary $rings] $stores]

set macro_height 0.0
foreach name $column {
  set master [[$block findInst $name] getMaster]
  set macro_height [expr {$macro_height + [ord::dbu_to_microns [$master getHeight]]}]
}
set band [expr {($core_top - $core_y - $macro_height) / [llength $column]}]
set band [expr {floor($band / $row_height) * $row_height}]

set y $core_y
foreach name $column {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set y [expr {$y + $band}]
  place_macro -macro_name $name -location [list $core_x $y] -orientation R0
  puts "macro $name at ($core_x, [format %.2f $y]) R0, band $band um"

  set y [expr {$y + [ord::dbu_to_microns [$master getHeight]]}]
}
