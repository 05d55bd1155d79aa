# the tree stage written as the routed results are, netlist and wires
# estimated from the placement at one corner, so that flat timing across the
# levels reads it in place of a routed top
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set corner $::env(CORNERS)
set out $::env(TREE_EXPORT_DIR)
file mkdir $out

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement -spef_file $out/6_final_$corner.spef
if {![file exists $out/6_final_$corner.spef]} {
  error "no estimated parasitics written for $corner"
}
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
