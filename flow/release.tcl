# cells held under the macro pins for global placement may move again
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] == "FIRM" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "released $released held cells"
