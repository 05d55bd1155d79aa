set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# scan flops come from the swap after the floorplan, never from mapping
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the source, for the rtl check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort medium -stages $out_dir/stages

report_cell_usage
report_design_area
report_checks -path_count 5 -digits 3
report_wns -digits 3
report_tns -digits 3

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers
