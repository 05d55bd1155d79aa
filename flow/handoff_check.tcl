# slack of a routed netlist under one set of constraints, overall and at every
# port, for comparing the hand-off constraints with the block's own
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# the block's own constraints place the budgets once the parasitics are in;
# the hand-off ones are read as chip integration would, before them
if {$::env(CHECK_OWN)} {
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
}
puts "constraints begin"
read_sdc $::env(CHECK_SDC)
puts "constraints end"
if {$::env(CHECK_OWN)} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(CHECK_SPEF)

set out [open $::env(CHECK_REPORT) w]
puts $out [format "setup %.4f" [sta::worst_slack -max]]
puts $out [format "hold %.4f" [sta::worst_slack -min]]
foreach port [get_ports *] {
  lappend rows [format "port %s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
puts $out [join [lsort $rows] \n]
close $out
