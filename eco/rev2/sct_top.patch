# revision 2 on the top after the kit update, made from spares alone

# CTRL[1] FREEZE in the register file, cluster c17 by the fabric slave:
# written with RUN, on an ungated hclk leaf of four sinks, on the fabric
# reset, and on the hclk scan chain ahead of MIDAMBLE0 bit 7
net rev2_ctrl_freeze
net rev2_ctrl_freeze_d
connect spare_c17_mux2_2_0 A0 rev2_ctrl_freeze
connect spare_c17_mux2_2_0 A1 net15346
connect spare_c17_mux2_2_0 S _001782_
connect spare_c17_mux2_2_0 X rev2_ctrl_freeze_d
connect spare_c17_sdfrbpq_1_0 D rev2_ctrl_freeze_d
connect spare_c17_sdfrbpq_1_0 Q rev2_ctrl_freeze
connect spare_c17_sdfrbpq_1_0 CLK clknet_leaf_19_hclk
connect spare_c17_sdfrbpq_1_0 RESET_B net18474
connect spare_c17_sdfrbpq_1_0 SCE net13871
connect spare_c17_sdfrbpq_1_0 SCD @u_ahb_slave.g_midamble\[0\].word\[7\]$_DFF_PP0_/SCD
connect u_ahb_slave.g_midamble\[0\].word\[7\]$_DFF_PP0_ SCD rev2_ctrl_freeze

# read data bit 1: ID bit 1 set, and FREEZE at CTRL; the old term is 0 at
# both words, so the exclusive-or adds them
net rev2_index0
net rev2_index1
net rev2_word1_n
net rev2_config1
connect spare_c17_inv_2_0 A net21314
connect spare_c17_inv_2_0 Y rev2_index0
connect spare_c17_nor2_2_0 A _001066_
connect spare_c17_nor2_2_0 B _001093_
connect spare_c17_nor2_2_0 Y rev2_index1
connect spare_c17_a21oi_2_0 A1 rev2_index1
connect spare_c17_a21oi_2_0 A2 rev2_ctrl_freeze
connect spare_c17_a21oi_2_0 B1 rev2_index0
connect spare_c17_a21oi_2_0 Y rev2_word1_n
connect spare_c17_xnor2_1_0 A _001107_
connect spare_c17_xnor2_1_0 B rev2_word1_n
connect spare_c17_xnor2_1_0 Y rev2_config1
connect _045362_ A1 rev2_config1

# read data bit 0: ID bit 0 cleared on a configuration read of word 0,
# where the old term is 1
net rev2_read_id
net rev2_config0
connect spare_c17_nor2_2_1 A net21314
connect spare_c17_nor2_2_1 B net20293
connect spare_c17_nor2_2_1 Y rev2_read_id
connect spare_c17_xor2_1_0 A _001075_
connect spare_c17_xor2_1_0 B rev2_read_id
connect spare_c17_xor2_1_0 X rev2_config0
connect _045326_ B rev2_config0

# the launch word: bit 1 carries FREEZE when CTRL is copied, and word 0,
# which is never copied since its dirty bit stays clear, gives the new
# identifier, so that the word equals the revision's at every state; the old
# bit 1 is 0 wherever the new term is 1
net rev2_copy_freeze_n
net rev2_launch1_term
net rev2_launch1
net rev2_launch0
connect spare_c17_nand2_2_0 A _000566_
connect spare_c17_nand2_2_0 B rev2_ctrl_freeze
connect spare_c17_nand2_2_0 Y rev2_copy_freeze_n
connect spare_c17_nand2_2_1 A _000622_
connect spare_c17_nand2_2_1 B rev2_copy_freeze_n
connect spare_c17_nand2_2_1 Y rev2_launch1_term
connect spare_c17_or2_2_0 A _001611_
connect spare_c17_or2_2_0 B rev2_launch1_term
connect spare_c17_or2_2_0 X rev2_launch1
connect u_ahb_slave.bridge_word\[1\]$_DFF_P_ D rev2_launch1
connect spare_c17_and2_2_0 A _001600_
connect spare_c17_and2_2_0 B _000622_
connect spare_c17_and2_2_0 X rev2_launch0
connect u_ahb_slave.bridge_word\[0\]$_DFF_P_ D rev2_launch0

# core copy of FREEZE, cluster c20: taken with RUN from the bridge word, on
# the cluster's clock buffer from the parent of the nearby leaves, on a core
# reset branch, and on a core scan chain ahead of
# u_sample_dist.chip_code_mid[23] through a spare buffer, since the
# flip-flop before it is clocked 0.22 ns earlier and left 0.032 ns of hold
# at the fast corner
net rev2_cfg_freeze
net rev2_cfg_freeze_d
net rev2_c20_clock
net rev2_cfg_freeze_scan
connect spare_c20_buf_4_0 A clknet_11_1__f_clock_trunk_net_5
connect spare_c20_buf_4_0 X rev2_c20_clock
connect spare_c20_mux2_2_0 A0 rev2_cfg_freeze
connect spare_c20_mux2_2_0 A1 net15870
connect spare_c20_mux2_2_0 S _031079_
connect spare_c20_mux2_2_0 X rev2_cfg_freeze_d
connect spare_c20_sdfrbpq_1_0 D rev2_cfg_freeze_d
connect spare_c20_sdfrbpq_1_0 Q rev2_cfg_freeze
connect spare_c20_sdfrbpq_1_0 CLK rev2_c20_clock
connect spare_c20_sdfrbpq_1_0 RESET_B net18891
connect spare_c20_sdfrbpq_1_0 SCE net24883
connect spare_c20_buf_2_1 A @u_sample_dist.chip_code_mid\[23\]$_DFF_P_/SCD
connect spare_c20_buf_2_1 X rev2_cfg_freeze_scan
connect spare_c20_sdfrbpq_1_0 SCD rev2_cfg_freeze_scan
connect u_sample_dist.chip_code_mid\[23\]$_DFF_P_ SCD rev2_cfg_freeze

# repeaters over the 850 um to the direction tracker, in c20 and c23
net rev2_cfg_freeze_east
net rev2_cfg_freeze_far
connect spare_c20_buf_2_0 A rev2_cfg_freeze
connect spare_c20_buf_2_0 X rev2_cfg_freeze_east
connect spare_c23_buf_2_0 A rev2_cfg_freeze_east
connect spare_c23_buf_2_0 X rev2_cfg_freeze_far

# the tracker's FREEZE, cluster c27: taken with DIR_FLOOR at the start of an
# update, on the cluster's clock buffer, on a core reset branch,
# and on a core scan chain ahead of u_chan_out.tap_data[62]; the cluster's
# multiplexer output is shut in by the wiring over it, so the hold path is
# made of gates
net rev2_freeze_value
net rev2_freeze_value_d
net rev2_c27_clock
net rev2_thaw
net rev2_freeze_hold
net rev2_freeze_value_n
connect spare_c27_buf_4_0 A clknet_10_48__f_clock_trunk_net_5
connect spare_c27_buf_4_0 X rev2_c27_clock
connect spare_c27_nor2_2_0 A _011118_
connect spare_c27_nor2_2_0 B rev2_thaw
connect spare_c27_nor2_2_0 Y rev2_freeze_hold
connect spare_c27_a21oi_2_0 A1 _011118_
connect spare_c27_a21oi_2_0 A2 rev2_cfg_freeze_far
connect spare_c27_a21oi_2_0 B1 rev2_freeze_hold
connect spare_c27_a21oi_2_0 Y rev2_freeze_value_n
connect spare_c27_inv_2_1 A rev2_freeze_value_n
connect spare_c27_inv_2_1 Y rev2_freeze_value_d
connect spare_c27_sdfrbpq_1_1 D rev2_freeze_value_d
connect spare_c27_sdfrbpq_1_1 Q rev2_freeze_value
connect spare_c27_sdfrbpq_1_1 CLK rev2_c27_clock
connect spare_c27_sdfrbpq_1_1 RESET_B net18810
connect spare_c27_sdfrbpq_1_1 SCE net12862
connect spare_c27_sdfrbpq_1_1 SCD @u_chan_out.tap_data\[62\]$_DFFE_PP0P_/SCD
connect u_chan_out.tap_data\[62\]$_DFFE_PP0P_ SCD rev2_freeze_value

# a frozen update passes neither the norm test nor the diagonal test; the
# cluster's OR gate output is shut in, so the norm term is inverted by the
# exclusive-nor with its tied input
net rev2_norm_pass
net rev2_norm_fail
net rev2_diag_pass
connect spare_c27_xnor2_1_0 A _026784_
connect spare_c27_xnor2_1_0 Y rev2_norm_pass
connect spare_c27_nand2_2_0 A rev2_norm_pass
connect spare_c27_nand2_2_0 B rev2_thaw
connect spare_c27_nand2_2_0 Y rev2_norm_fail
connect _077518_ A rev2_norm_fail
connect spare_c27_inv_2_0 A rev2_freeze_value
connect spare_c27_inv_2_0 Y rev2_thaw
connect spare_c27_and2_2_0 A _021244_
connect spare_c27_and2_2_0 B rev2_thaw
connect spare_c27_and2_2_0 X rev2_diag_pass
connect _077519_ B_N rev2_diag_pass
connect _083251_ A rev2_diag_pass
