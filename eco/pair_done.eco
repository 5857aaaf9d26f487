# ============================================================================
# pair_done.eco : metal-only connection change of release 1.2
# ============================================================================
# Applied by flow/tomcod_csi/metal.tcl to the routed database of release 1.1.
# Each line moves one pin of one instance onto a net, or, as 'reroute -',
# names a net whose wires are drawn again although no pin of it moves. A
# net is given as
#   pin:INST/PIN   the net that this pin holds in the base layout
#   net:NAME       a net of the base layout, by name
#   new:NAME       a net that the change creates
# All pin: references are resolved on the base layout before any change.
# Spares are named spare_<cluster>_<role>, each taken from the cluster
# nearest to the logic that it joins: cluster 30 beside the report port and
# cluster 07 beside the register file.

# instance                 pin   net                                   function

# Fourth report accepted: the report handshake with combination 3
spare_30_nor_a             A     pin:u_select.report_entry_q[31]$_DFFE_PP_/QN   combination bit 0 of the presented report, low true
spare_30_nor_a             B     pin:u_select.report_entry_q[32]$_DFFE_PP_/QN   combination bit 1 of the presented report, low true
spare_30_nor_a             Y     new:eco_last_report                   presented report is a fourth report
spare_30_nand_a            A     pin:_101296_/Y                        report handshake (rpt_valid and rpt_ready)
spare_30_nand_a            B     new:eco_last_report                   -
spare_30_nand_a            Y     new:eco_pair_accept_n                 fourth report not accepted
rebuffer5913               A     new:eco_pair_accept_n                 head of the existing repeater chain to the pair toggle

# Pair toggle cleared by the register reset alone, and no core reset mask.
# The toggle's next state is built anew beside it, so that the core reset
# net, a long one, keeps its wires: its old gate is left without a load.
spare_07_xnor              A     pin:_100944_/Y                        pair toggle
spare_07_xnor              B     pin:rebuffer1336/Y                    fourth report accepted
spare_07_xnor              Y     new:eco_toggle_next_n                 next state of the pair toggle, low true
spare_07_nor_a             A     new:eco_toggle_next_n                 -
spare_07_nor_a             B     pin:rebuffer333/Y                     synchronized register reset, asserted high
spare_07_nor_a             Y     new:eco_toggle_next                   next state of the pair toggle
u_sequencer.pair_done_toggle_q$_DFF_P_ D  new:eco_toggle_next          -
_101125_                   C     net:spare_07_hi                       pair event no longer masked by core reset

# ID bits 11:8 read the metal revision 1: bit 8 is set for word 0
spare_07_sel               A1    pin:_101090_/Y                        read value bit 8, low true
spare_07_sel               A2    pin:_100983_/Y                        read address is not word 0
spare_07_sel               B1    net:spare_07_lo                       -
spare_07_sel               B2    net:spare_07_lo                       -
spare_07_sel               Y     new:eco_read_bit8_n                   read value bit 8 with the revision, low true
_101091_                   A1    new:eco_read_bit8_n                   read data bit 8 load

# Shift-mode hold of the register file's inputs: release 1.1 met it by 1.8
# ps at FF without aiming at it, and the rerouted wires beside the register
# file took another 0.6 ps off. Each endpoint under the stage's 3 ps
# reserve, or within 0.7 ps of it, gets a spare buffer or inverter pair in
# front of its D pin.

spare_01_buf_x2            A     pin:hold20878/Y                       hold delay of aw_word[6]
spare_01_buf_x2            Y     new:eco_hold_aw_word_6                -
u_regs.aw_word[6]$_DFFE_PP_ D     new:eco_hold_aw_word_6                -
spare_01_buf_x4            A     pin:_135011_/Y                        hold delay of aw_word[2]
spare_01_buf_x4            Y     new:eco_hold_aw_word_2                -
u_regs.aw_word[2]$_DFFE_PP_ D     new:eco_hold_aw_word_2                -
spare_01_inv_a             A     pin:hold20882/Y                       hold delay of aw_word[7], inverter pair
spare_01_inv_a             Y     new:eco_hold_aw_word_7_n              -
spare_01_inv_b             A     new:eco_hold_aw_word_7_n              -
spare_01_inv_b             Y     new:eco_hold_aw_word_7                -
u_regs.aw_word[7]$_DFFE_PP_ D     new:eco_hold_aw_word_7                -
spare_13_buf_x2            A     pin:hold20900/Y                       hold delay of aw_word[1]
spare_13_buf_x2            Y     new:eco_hold_aw_word_1                -
u_regs.aw_word[1]$_DFFE_PP_ D     new:eco_hold_aw_word_1                -
spare_13_buf_x4            A     pin:hold20879/Y                       hold delay of aw_word[9]
spare_13_buf_x4            Y     new:eco_hold_aw_word_9                -
u_regs.aw_word[9]$_DFFE_PP_ D     new:eco_hold_aw_word_9                -
spare_13_inv_a             A     pin:hold20899/Y                       hold delay of r_pending, inverter pair
spare_13_inv_a             Y     new:eco_hold_r_pending_n              -
spare_13_inv_b             A     new:eco_hold_r_pending_n              -
spare_13_inv_b             Y     new:eco_hold_r_pending                -
u_regs.r_pending$_DFFE_PP_ D     new:eco_hold_r_pending                -
spare_07_buf_x2            A     pin:hold20880/Y                       hold delay of w_strb[1]
spare_07_buf_x2            Y     new:eco_hold_w_strb_1                 -
u_regs.w_strb[1]$_DFFE_PP_ D     new:eco_hold_w_strb_1                 -
spare_07_buf_x4            A     pin:hold20898/Y                       hold delay of w_data[1]
spare_07_buf_x4            Y     new:eco_hold_w_data_1                 -
u_regs.w_data[1]$_DFFE_PP_ D     new:eco_hold_w_data_1                 -
spare_07_inv_a             A     pin:hold21148/Y                       hold delay of w_data[11], inverter pair
spare_07_inv_a             Y     new:eco_hold_w_data_11_n              -
spare_07_inv_b             A     new:eco_hold_w_data_11_n              -
spare_07_inv_b             Y     new:eco_hold_w_data_11                -
u_regs.w_data[11]$_DFFE_PP_ D     new:eco_hold_w_data_11                -
