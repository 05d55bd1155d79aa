# two spare inverters in series ahead of the scan input of a covariance tap
# register, and a spare flop clocked through the cluster's spare clock
# buffer: every leaf near the cluster drives 8 sinks, so the buffer's input
# joins their parent net, which drives four
net trial_inv_mid
net trial_inv_out
net trial_clock_leaf
connect spare_c18_inv_2_0 A @u_cov_update.g_tap\[5\].stored\[41\]$_DFF_P_/SCD
connect spare_c18_inv_2_0 Y trial_inv_mid
connect spare_c18_inv_2_1 A trial_inv_mid
connect spare_c18_inv_2_1 Y trial_inv_out
connect u_cov_update.g_tap\[5\].stored\[41\]$_DFF_P_ SCD trial_inv_out
connect spare_c18_buf_4_0 A @clkbuf_leaf_12__000523_/A
connect spare_c18_buf_4_0 X trial_clock_leaf
connect spare_c18_sdfrbpq_1_0 CLK trial_clock_leaf
