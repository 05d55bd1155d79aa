# timing view and abstract of one routed level at one corner; with several
# corners loaded the fast view would take the slow corner's delays
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)

define_corners $corner
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty -corner $corner $liberty
}
read_db $::env(HANDOFF_DB)

# the view counts from the pins, without the port drivers of the block's own runs
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $::env(HANDOFF_LIB)
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# the netlist keeps the antenna diodes, since the parasitics name their pins
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(HANDOFF_NETLIST)
}
