# clock from the tester
set capture_period 40.0

create_clock -name core_clk -period $capture_period [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tester holds the top's resets high throughout a pattern, shift and capture alike, so the partition's reset pin
# is constant in this mode as in shift. scan_en is left free: the tester lowers it for capture and raises it for
# the next shift, so it is timed from its pin to every scan flop and clock gate.
set_case_analysis 1 [get_ports core_rst_n]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# the same share of the tester's period on each side of the boundary as in shift
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set budget [expr {0.4 * $capture_period}]

# chip stream, chip broadcast, configuration and estimates
set block_inputs [get_ports {smp_* chip_* cfg_* est_ready}]
set block_outputs [get_ports {est_valid est_last est_data[*] sts_*}]
set_input_delay {*}$core -max $budget $block_inputs
set_input_delay {*}$core -min 0.0 $block_inputs
set_output_delay {*}$core -max $budget $block_outputs
set_output_delay {*}$core -min 0.0 $block_outputs

# scan enable and chains
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
