# the stage's netlist and layout for the workload's run and the power report,
# with the wires estimated from the placement where the stage has no
# extraction
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(POWER_DB)
write_verilog $::env(POWER_OUT)/netlist.v
write_def $::env(POWER_OUT)/stage.def

if {$::env(POWER_SPEF) eq ""} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement -spef_file $::env(POWER_OUT)/estimate.spef
}
