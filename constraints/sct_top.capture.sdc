# clocks, all three from the tester
set capture_period 40.0

create_clock -name core_clk -period $capture_period [get_ports core_clk]
create_clock -name link_clk -period $capture_period [get_ports link_clk]
create_clock -name hclk -period $capture_period [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk link_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode stays high through capture as in shift, and takes every reset straight from its pin
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset high throughout a pattern, shift and capture alike. scan_en is left free: the tester
# lowers it for capture and raises it for the next shift, so it is timed from its pin to every scan flop and clock
# gate.
set_case_analysis 1 [get_ports {core_rst_n link_rst_n hresetn}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every pin has a quarter of the tester's period, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]
set fabric [at_mean_arrival hclk]
set budget [expr {0.25 * $capture_period}]

# sample link
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$link -max $budget $sample_inputs
set_input_delay {*}$link -min 0.0 $sample_inputs

# decisions and taps
set detector_inputs [get_ports {dec_valid dec_last dec_data[*] tap_ready}]
set detector_outputs [get_ports {dec_ready tap_valid tap_last tap_data[*]}]
set_input_delay {*}$core -max $budget $detector_inputs
set_input_delay {*}$core -min 0.0 $detector_inputs
set_output_delay {*}$core -max $budget $detector_outputs
set_output_delay {*}$core -min 0.0 $detector_outputs

# fabric
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# scan enable, against the edges of all three clocks
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max $budget $scan_enable
set_input_delay {*}$core -min 0.0 $scan_enable
set_input_delay {*}$link -max $budget -add_delay $scan_enable
set_input_delay {*}$link -min 0.0 -add_delay $scan_enable
set_input_delay {*}$fabric -max $budget -add_delay $scan_enable
set_input_delay {*}$fabric -min 0.0 -add_delay $scan_enable

# The tester runs all three clocks on one cycle, so each crossing is timed as a path within that cycle, which bounds
# its setup. Hold is not checked from one clock to another: every crossing passes a two-flop synchroniser, a Gray-coded
# pointer or a word held under a synchronised handshake, which take the launching edge at any time. scan_en keeps its
# hold check against the clock of each domain that it reaches.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {link_clk hclk}]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks {core_clk hclk}]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {core_clk link_clk}]

# scan chains, 0 to 13 on the core clock, 14 on the link clock, 15 on the fabric clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max $budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

set_input_delay {*}$link -max $budget [get_ports {scan_in[14]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$link -max $budget [get_ports {scan_out[14]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[14]}]

set_input_delay {*}$fabric -max $budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[15]}]
