# spares stay where detailed placement left them
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "$fixed spare cells fixed"

# the SRAM clock pins leave the clock for the tree build and join it again
# about 0.4 ns up the tree afterwards (clock_finish.tcl), since the builder
# would balance them with the registers
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net == "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "[llength $::sram_clocks] SRAM clock pins held apart for the tree"

# a level's own trunk goes in before the tree
if {[info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) != ""} {
  source $::env(CLOCK_TRUNK_TCL)
}
