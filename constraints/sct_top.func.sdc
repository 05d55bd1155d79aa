# clocks
set core_period 7.8125
set link_period 32.552
set fabric_period 10.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk link_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode only selects the raw resets past their synchronisers, so it is held low outside scan
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional use. Shift mode times the chains, whose heads are falling-edge SRAM
# input registers that a port cannot reach in half a period at functional speed.
set_case_analysis 0 [get_ports scan_en]

# With scan_en held at 0 every scan flop takes its functional input, so scan data is never captured in this
# mode; the timer still checks the scan data pins. Equivalence with scan_en at 0 proves that scan_in reaches
# no register, and shift mode times these paths at the tester's period.
set_false_path -from [get_ports {scan_in[*]}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]
set fabric [at_mean_arrival hclk]

# sample link
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$link -max 15.0 $sample_inputs
set_input_delay {*}$link -min 0.0 $sample_inputs

# decisions and taps
set detector_inputs [get_ports {dec_valid dec_last dec_data[*] tap_ready}]
set detector_outputs [get_ports {dec_ready tap_valid tap_last tap_data[*]}]
set_input_delay {*}$core -max 3.1 $detector_inputs
set_input_delay {*}$core -min 0.0 $detector_inputs
set_output_delay {*}$core -max 3.5 $detector_outputs
set_output_delay {*}$core -min 0.0 $detector_outputs

# fabric
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 4.5 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 5.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# scan, chains 0 to 13 on the core clock, 14 on the link clock, 15 on the fabric clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

set_input_delay {*}$link -max [expr {0.25 * $link_period}] [get_ports {scan_in[14]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$link -max [expr {0.25 * $link_period}] [get_ports {scan_out[14]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[14]}]

set_input_delay {*}$fabric -max [expr {0.25 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max [expr {0.25 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[15]}]

# resets and clock-domain crossings, alike in every mode
source [file join [file dirname [info script]] sct_top.crossings.sdc]
