# sample link on the west edge and joint detector on the east edge, both
# facing the strip; AHB-Lite and the fabric clock on the south edge at the
# mouth of the center channel; core clock and reset at the southwest corner,
# with the scan pins beside them, since the center channel holds only about
# 110 tracks upright and the AHB-Lite bus takes 89
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# the strip lies between the lower and upper partitions
set strip_bottom 0.0
set strip_top [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sct_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] / 2} {
    set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set strip_top [expr {min($strip_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set side_start [expr {$strip_bottom + 20.0}]
set side_end [expr {$strip_top - 20.0}]
set center [expr {$die_width / 2}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# groups in order along an edge, each a share of the span by its pin count
proc spread {edge span_start span_end groups} {
  set lists [lmap patterns $groups {port_names $patterns}]
  set total 0
  foreach names $lists {
    incr total [llength $names]
  }
  set pitch [expr {($span_end - $span_start) / $total}]
  set start $span_start
  foreach names $lists {
    if {[llength $names] == 0} {
      continue
    }
    set end [expr {$start + $pitch * [llength $names]}]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $start]-[format %.2f $end]
    set_io_pin_constraint -pin_names $names -group -order
    set start $end
  }
}

place_pin -pin_name core_clk -layer Metal4 -location {50 0} -pin_size {0.3 2.0} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal4 -location {60 0} -pin_size {0.3 2.0} -force_to_die_boundary

spread left $side_start $side_end {{link_clk link_rst_n} smp_valid smp_data*}
spread right $side_start $side_end {{dec_valid dec_last dec_ready} dec_data* {tap_valid tap_last tap_ready} tap_data*}
spread bottom [expr {$center - 150.0}] [expr {$center + 150.0}] {
  {hclk hresetn}
  {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hreadyout ahb_hresp ahb_irq}
  ahb_haddr* ahb_hwdata* ahb_hrdata*
}
spread bottom 80 240 {{scan_en test_mode} scan_in* scan_out*}

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
