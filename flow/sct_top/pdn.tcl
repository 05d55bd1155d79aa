add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps over the whole die are the top's supply pins. Straps stay
# at 4 um so that only the 8 um ring, 5 um from its neighbours, falls
# under the wide-line spacing rule of TopMetal2.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid top_grid -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 \
  -core_offsets 2.0
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# the partitions' TopMetal1 straps meet the TopMetal2 straps by vias alone
define_pdn_grid -name partition_grid -macro -cells {sct_partition} -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
