# two spare inverters in series ahead of lane_delay[2]'s D pin, and a spare
# flop on the clock leaf of lane_delay[20], which has seven sinks
net trial_inv_mid
net trial_inv_out
connect spare_c14_inv_2_0 A @u_ctrl.lane_delay\[2\]$_DFFE_PN0P_/D
connect spare_c14_inv_2_0 Y trial_inv_mid
connect spare_c14_inv_2_1 A trial_inv_mid
connect spare_c14_inv_2_1 Y trial_inv_out
connect u_ctrl.lane_delay\[2\]$_DFFE_PN0P_ D trial_inv_out
connect spare_c14_sdfrbpq_1_0 CLK @u_ctrl.lane_delay\[20\]$_DFFE_PN0P_/CLK
