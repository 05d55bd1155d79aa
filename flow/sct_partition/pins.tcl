# pins on the north edge above the logic region, bus by bus from west to east,
# with core_clk at the east end so that the four clock pins meet after mirroring
set block [ord::get_db_block]
set die [$block getDieArea]
set north [ord::dbu_to_microns [$die yMax]]
set east [ord::dbu_to_microns [$die xMax]]

set span_start 820.0
set span_end [expr {$east - 20.0}]

place_pin -pin_name core_clk -layer Metal4 -location [list [expr {$east - 10.0}] $north] \
  -pin_size {0.3 2.0} -force_to_die_boundary

set groups {
  smp_*
  est_*
  chip_addr*
  chip_valid
  chip_pass* chip_kind chip_first chip_last chip_acc
  chip_code*
  cfg_*
  sts_*
  core_rst_n
  scan_en test_mode scan_in* scan_out*
}

set counts {}
set total 0
foreach patterns $groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary $names]
  lappend counts $names
  incr total [llength $names]
}

set pitch [expr {($span_end - $span_start) / $total}]
set start $span_start
foreach names $counts {
  set end [expr {$start + $pitch * [llength $names]}]
  set_io_pin_constraint -pin_names $names -region top:[format %.2f $start]-[format %.2f $end]
  set_io_pin_constraint -pin_names $names -group -order
  set start $end
}

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
