# CTRL bit 1, weight hold, on the release 1.2 top in metal alone
# Spares: groups spare_g01, spare_g02 and spare_g03 beside the bus registers, spare_g09 halfway
# east and spare_g12 beside the weight engine's commit register.

# CTRL.weight_hold, hclk with hresetn, reset 0: spare_g02_flop0
connect spare_g02_flop0/CLK clknet_leaf_10_hclk gate none
connect spare_g02_flop0/RESET_B net17138
connect spare_g02_flop0/D eco_weight_hold_next
connect spare_g02_flop0/Q eco_weight_hold

# next state: write_ctrl ? hwdata[1] : weight_hold
connect spare_g02_mux/A0 eco_weight_hold
connect spare_g02_mux/A1 net18718
connect spare_g02_mux/S u_ahb/_0373_
connect spare_g02_mux/X eco_weight_hold_next

# read-back: CTRL select and the bit ored into bit 1 of the read value, ahead of the
# read-phase gate
connect spare_g02_aoi/A1 u_ahb/_0088_
connect spare_g02_aoi/A2 eco_weight_hold
connect spare_g02_aoi/B1 u_ahb/_0140_
connect spare_g02_aoi/Y eco_read_ctrl1_n
connect spare_g02_inv/A eco_read_ctrl1_n
connect spare_g02_inv/Y eco_read_ctrl1
connect u_ahb/_0576_/A eco_read_ctrl1

# hold copy, cfg_hold[68] behind u_gate_cfg_hold, no reset: spare_g02_flop1, so that
# spare_g03_flop0 stays free for the status registers beside it
connect spare_g02_flop1/CLK clknet_leaf_4_u_ahb__0033_ gate u_ahb/u_gate_cfg_hold
connect spare_g01_inv/Y eco_hold_copy_reset_n
connect spare_g02_flop1/RESET_B eco_hold_copy_reset_n
connect spare_g02_flop1/D eco_weight_hold_late
connect spare_g02_flop1/Q eco_weight_hold_copy

# The copy's leaf lies four gated levels below hclk and its register 19 um from it, so a delay
# cell keeps the hold of that path clear of the 0.1 ns target at the fast corner.
connect spare_g02_delay/A eco_weight_hold
connect spare_g02_delay/X eco_weight_hold_late

# sample side, cfg_smp[68] behind u_gate_cfg_take with rst_smp_n, reset 0: spare_g03_flop1
connect spare_g03_flop1/CLK clknet_leaf_4_u_ahb__0032_ gate u_ahb/u_gate_cfg_take
connect spare_g03_flop1/RESET_B net16848
connect spare_g03_flop1/D eco_weight_hold_copy
connect spare_g03_flop1/Q eco_cfg_weight_hold

# commit term: commit <= commit_start && !cfg_weight_hold, the mux's A1 staying on its tie
connect spare_g09_buf/A eco_cfg_weight_hold
connect spare_g09_buf/X eco_cfg_weight_hold_east
connect spare_g12_mux/S eco_cfg_weight_hold_east
connect spare_g12_mux/A0 u_weight/_1616_
connect spare_g12_mux/X eco_commit_next
connect u_weight/commit$_DFF_PN0_/D eco_commit_next

# scan: each flop joins a chain between two registers of its own leaf
connect spare_g02_flop0/SCE net16563
connect spare_g02_flop0/SCD u_ahb/phase_addr[6]
connect u_ahb/phase_addr[3]$_DFFE_PN0P_/SCD eco_weight_hold
connect spare_g02_flop1/SCE net16566
connect spare_g02_flop1/SCD u_ahb/cfg_hold[38]
connect u_ahb/cfg_hold[28]$_DFF_P_/SCD eco_weight_hold_copy
connect spare_g03_flop1/SCE net16492
connect spare_g03_flop1/SCD u_ahb/_0018_
connect u_ahb/cfg_smp[38]$_DFF_PN0_/SCD eco_cfg_weight_hold
