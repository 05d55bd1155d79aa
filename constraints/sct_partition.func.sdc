# clock
set core_period 7.8125

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is low in functional use. Shift mode times the chains, whose heads are falling-edge SRAM
# input registers that a port cannot reach in half a period at functional speed.
set_case_analysis 0 [get_ports scan_en]

# With scan_en held at 0 every scan flop takes its functional input, so scan data is never captured in this
# mode; the timer still checks the scan data pins. Equivalence with scan_en at 0 proves that scan_in reaches
# no register, and shift mode times these paths at the tester's period.
set_false_path -from [get_ports {scan_in[*]}]

# port drive and load
# The views for the top are written without drivers, which would count into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Every port is registered next to its pin on both sides of the boundary. The top's register (about 0.35 ns from
# clock to output at the slow corner), its wire and pin buffer (about 0.4 ns) and the skew allowed between the levels
# (0.7 ns) take about 1.5 ns, so each side gets 40% of the period (3.125 ns), about twice that.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set budget [expr {0.4 * $core_period}]

# reset, chip stream, chip broadcast, configuration and estimates
set block_inputs [get_ports {core_rst_n smp_* chip_* cfg_* est_ready}]
set block_outputs [get_ports {est_valid est_last est_data[*] sts_*}]
set_input_delay {*}$core -max $budget $block_inputs
set_input_delay {*}$core -min 0.0 $block_inputs
set_output_delay {*}$core -max $budget $block_outputs
set_output_delay {*}$core -min 0.0 $block_outputs

# scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
