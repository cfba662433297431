# CQI cap and ID revision 2, in metal only on the base of release 1.2.
# Written by hand from the base's final netlist and the netlist of the patched
# RTL. Nets named u_*, net* and clknet_* are the base's; eco_* nets are new.
# Every gate takes the named spare, and every register a spare flop that takes
# the register's name from the patched RTL's netlist.

# APB: CONFIG[19:16]
# The next state of reg_config[15:0] is q while u_apb._1101_ is high and else
# pwdata & net580 (the AO32 of each bit), so the new bits build the same mux
# with an OAI22 from the inverted terms.
net eco_reg_config_n16
net eco_reg_config_d16
net eco_reg_config_w16
gate eco_reg_config_w16 nand2 at=spare_g13_nand2_0 A=u_apb._0229_ B=net580 Y=eco_reg_config_w16
gate eco_reg_config_m16 oai22 at=spare_g13_oai22_0 A1=u_apb._1100_ A2=eco_reg_config_n16 B1=u_apb._1101_ B2=eco_reg_config_w16 Y=eco_reg_config_d16
register u_apb.reg_config\[16\]$_DFFE_PP_ at=spare_g13_flop_0 CLK=clknet_leaf_14_pclk_tree3134 D=eco_reg_config_d16 QN=eco_reg_config_n16
scan u_apb.reg_config\[16\]$_DFFE_PP_ after u_apb.reg_table_data\[27\]$_DFFE_PP_

net eco_reg_config_n17
net eco_reg_config_d17
net eco_reg_config_w17
gate eco_reg_config_w17 nand2 at=spare_g07_nand2_0 A=u_apb._0230_ B=net580 Y=eco_reg_config_w17
gate eco_reg_config_m17 oai22 at=spare_g07_oai22_0 A1=u_apb._1100_ A2=eco_reg_config_n17 B1=u_apb._1101_ B2=eco_reg_config_w17 Y=eco_reg_config_d17
register u_apb.reg_config\[17\]$_DFFE_PP_ at=spare_g07_flop_0 CLK=clknet_leaf_3_pclk_tree3134 D=eco_reg_config_d17 QN=eco_reg_config_n17
scan u_apb.reg_config\[17\]$_DFFE_PP_ after u_apb.reg_thr\[209\]$_DFFE_PP_

net eco_reg_config_n18
net eco_reg_config_d18
net eco_reg_config_w18
gate eco_reg_config_w18 nand2 at=spare_g14_nand2_0 A=u_apb._0231_ B=net580 Y=eco_reg_config_w18
gate eco_reg_config_m18 oai22 at=spare_g14_oai22_0 A1=u_apb._1100_ A2=eco_reg_config_n18 B1=u_apb._1101_ B2=eco_reg_config_w18 Y=eco_reg_config_d18
register u_apb.reg_config\[18\]$_DFFE_PP_ at=spare_g14_flop_0 CLK=clknet_leaf_28_pclk_tree3134 D=eco_reg_config_d18 QN=eco_reg_config_n18
scan u_apb.reg_config\[18\]$_DFFE_PP_ after u_apb.perf_draws\[4\]$_DFFE_PP_

net eco_reg_config_n19
net eco_reg_config_d19
net eco_reg_config_w19
gate eco_reg_config_w19 nand2 at=spare_g02_nand2_0 A=u_apb._0232_ B=net580 Y=eco_reg_config_w19
gate eco_reg_config_m19 oai22 at=spare_g02_oai22_0 A1=u_apb._1100_ A2=eco_reg_config_n19 B1=u_apb._1101_ B2=eco_reg_config_w19 Y=eco_reg_config_d19
register u_apb.reg_config\[19\]$_DFFE_PP_ at=spare_g02_flop_0 CLK=clknet_leaf_18_pclk_tree3134 D=eco_reg_config_d19 QN=eco_reg_config_n19
scan u_apb.reg_config\[19\]$_DFFE_PP_ after u_apb.paddr_q\[3\]$_DFF_P_

# APB: CONFIG READ-BACK
# Bit 16 adds (address 0x00C & CQI_CAP[0]) to its read value u_apb._0980_.
# Bits 17 to 19 fold their read value into the flop's OAI21, so the term goes
# on the next state itself, qualified by the read-load enable net1637.
net eco_read_value16_n
net eco_read_value16
gate eco_read_value16_n inv_x1 at=spare_g13_inv_x1_0 A=u_apb._0980_ Y=eco_read_value16_n
gate eco_read_value16 oai21 at=spare_g13_oai21_0 A1=eco_reg_config_n16 A2=u_apb._0193_ B=eco_read_value16_n Y=eco_read_value16
connect eco_read_value16 u_apb._2762_/B2

net eco_read_config_n
gate eco_read_config_n nand2 at=spare_g14_nand2_1 A=net1637 B=u_apb._0192_ Y=eco_read_config_n

net eco_prdata_next17_n
net eco_prdata_next17
gate eco_prdata_next17_n inv_x1 at=spare_g07_inv_x1_0 A=u_apb._1458_ Y=eco_prdata_next17_n
gate eco_prdata_next17 oai21 at=spare_g07_oai21_0 A1=eco_read_config_n A2=eco_reg_config_n17 B=eco_prdata_next17_n Y=eco_prdata_next17
connect eco_prdata_next17 u_apb.prdata_q\[17\]$_DFFE_PP_/D

net eco_prdata_next18_n
net eco_prdata_next18
gate eco_prdata_next18_n inv_x1 at=spare_g14_inv_x1_0 A=u_apb._1459_ Y=eco_prdata_next18_n
gate eco_prdata_next18 oai21 at=spare_g14_oai21_0 A1=eco_read_config_n A2=eco_reg_config_n18 B=eco_prdata_next18_n Y=eco_prdata_next18
connect eco_prdata_next18 u_apb.prdata_q\[18\]$_DFFE_PP_/D

net eco_prdata_next19_n
net eco_prdata_next19
gate eco_prdata_next19_n inv_x1 at=spare_g02_inv_x1_0 A=u_apb._1460_ Y=eco_prdata_next19_n
gate eco_prdata_next19 oai21 at=spare_g02_oai21_0 A1=eco_read_config_n A2=eco_reg_config_n19 B=eco_prdata_next19_n Y=eco_prdata_next19
connect eco_prdata_next19 u_apb.prdata_q\[19\]$_DFFE_PP_/D

# APB: ID 0x43510002
# u_apb._0589_ is high exactly at address 0x000, where only ID drives bits 0
# and 1 of the read value: bit 0 loses it and bit 1 gains it.
net eco_id_value0_n
net eco_id_value0
gate eco_id_value0_n inv_x1 at=spare_g14_inv_x1_1 A=u_apb._1023_ Y=eco_id_value0_n
gate eco_id_value0 nor2 at=spare_g14_nor2_0 A=eco_id_value0_n B=u_apb._0589_ Y=eco_id_value0
connect eco_id_value0 u_apb._2749_/B2

net eco_id_value1_n
net eco_id_value1
gate eco_id_value1_n nor2 at=spare_g14_nor2_1 A=u_apb._0848_ B=u_apb._0589_ Y=eco_id_value1_n
gate eco_id_value1 inv_x4 at=spare_g14_inv_x4_0 A=eco_id_value1_n Y=eco_id_value1
connect eco_id_value1 u_apb._2750_/B2

# CONTROL: cfg_cap_gap[3:0]
# Taken at START as cfg_mod is, with u_ctrl._1103_ for the load and
# u_ctrl._0558_ (inverted _0559_) for the hold: the gap is ~CQI_CAP, or 0 when
# CQI_CAP is 0, so the load is qualified by a cap that is not 0. Each bit has
# its own load gate, beside its flop, because the load net arrives late.
net eco_cap_low_zero_n
net eco_cap_high_zero_n
net eco_cap_zero
net eco_cap_set
gate eco_cap_low_zero_n nand2 at=spare_g22_nand2_1 A=eco_reg_config_n16 B=eco_reg_config_n17 Y=eco_cap_low_zero_n
gate eco_cap_high_zero_n nand2 at=spare_g23_nand2_1 A=eco_reg_config_n18 B=eco_reg_config_n19 Y=eco_cap_high_zero_n
gate eco_cap_zero nor2 at=spare_g22_nor2_0 A=eco_cap_low_zero_n B=eco_cap_high_zero_n Y=eco_cap_zero
gate eco_cap_set inv_x1 at=spare_g22_inv_x1_1 A=eco_cap_zero Y=eco_cap_set

net eco_cap_limit0
net eco_cap_gap_d0
net eco_cap_value0
net eco_cap_load_n0
gate eco_cap_load_n0 nand2 at=spare_g22_nand2_0 A=u_ctrl._1103_ B=eco_cap_set Y=eco_cap_load_n0
gate eco_cap_value0 inv_x1 at=spare_g22_inv_x1_0 A=eco_reg_config_n16 Y=eco_cap_value0
gate eco_cap_gap_d0 oai22 at=spare_g22_oai22_0 A1=eco_cap_load_n0 A2=eco_cap_value0 B1=u_ctrl._0559_ B2=eco_cap_limit0 Y=eco_cap_gap_d0
register u_ctrl.cfg_cap_gap\[0\]$_DFFE_PP_ at=spare_g22_flop_0 CLK=clknet_leaf_247_clk_tree3133 D=eco_cap_gap_d0 QN=eco_cap_limit0
scan u_ctrl.cfg_cap_gap\[0\]$_DFFE_PP_ after u_draw.g_bank\[0\].fields\[76\]$_DFF_P_

net eco_cap_limit1
net eco_cap_gap_d1
net eco_cap_value1
net eco_cap_load_n1
gate eco_cap_load_n1 nand2 at=spare_g23_nand2_0 A=u_ctrl._1103_ B=eco_cap_set Y=eco_cap_load_n1
gate eco_cap_value1 inv_x1 at=spare_g23_inv_x1_0 A=eco_reg_config_n17 Y=eco_cap_value1
gate eco_cap_gap_d1 oai22 at=spare_g23_oai22_0 A1=eco_cap_load_n1 A2=eco_cap_value1 B1=u_ctrl._0559_ B2=eco_cap_limit1 Y=eco_cap_gap_d1
register u_ctrl.cfg_cap_gap\[1\]$_DFFE_PP_ at=spare_g23_flop_0 CLK=clknet_leaf_262_clk_tree3133 D=eco_cap_gap_d1 QN=eco_cap_limit1
scan u_ctrl.cfg_cap_gap\[1\]$_DFFE_PP_ after south_data\[1\]\[244\]$_DFF_P_

net eco_cap_limit2
net eco_cap_gap_d2
net eco_cap_value2
net eco_cap_load_n2
gate eco_cap_load_n2 nand2 at=spare_g21_nand2_0 A=u_ctrl._1103_ B=eco_cap_set Y=eco_cap_load_n2
gate eco_cap_value2 inv_x1 at=spare_g21_inv_x1_0 A=eco_reg_config_n18 Y=eco_cap_value2
gate eco_cap_gap_d2 oai22 at=spare_g21_oai22_0 A1=eco_cap_load_n2 A2=eco_cap_value2 B1=u_ctrl._0559_ B2=eco_cap_limit2 Y=eco_cap_gap_d2
register u_ctrl.cfg_cap_gap\[2\]$_DFFE_PP_ at=spare_g21_flop_0 CLK=clknet_leaf_94_clk_tree3133 D=eco_cap_gap_d2 QN=eco_cap_limit2
scan u_ctrl.cfg_cap_gap\[2\]$_DFFE_PP_ after u_draw.product_b\[1\]\[20\]$_DFF_P_

net eco_cap_limit3
net eco_cap_gap_d3
net eco_cap_value3
net eco_cap_load_n3
gate eco_cap_load_n3 nand2 at=spare_g20_nand2_0 A=u_ctrl._1103_ B=eco_cap_set Y=eco_cap_load_n3
gate eco_cap_value3 inv_x1 at=spare_g20_inv_x1_0 A=eco_reg_config_n19 Y=eco_cap_value3
gate eco_cap_gap_d3 oai22 at=spare_g20_oai22_0 A1=eco_cap_load_n3 A2=eco_cap_value3 B1=u_ctrl._0559_ B2=eco_cap_limit3 Y=eco_cap_gap_d3
register u_ctrl.cfg_cap_gap\[3\]$_DFFE_PP_ at=spare_g20_flop_0 CLK=clknet_leaf_92_clk_tree3133 D=eco_cap_gap_d3 QN=eco_cap_limit3
scan u_ctrl.cfg_cap_gap\[3\]$_DFFE_PP_ after u_draw.raw\[132\]$_DFF_P_

# MI: COUNT > LIMIT
# The flops give the limit K' = ~gap (the cap, or 15 for none). The count of
# thresholds passed is c3..c0 (u_mi._0948_, _0949_, net1640, _0937_, the
# adders' output inverters; net1639 is ~c1), and c2 arrives last. So count > K'
# is X | c2 & Y, where X and Y are the comparison with c2 at 0 and at 1:
# X = t3 | B & E and Y = E | B & p3, with B the carry into bit 2,
# t3 = c3 & ~K'3, p3 = c3 | ~K'3 and E = majority(c3, ~K'3, ~K'2). The gates
# sit beside the adders and load only their inverters: an adder's own output
# slows badly under a second load. No spare tie cell is used, since one that
# the base's netlist leaves out would count as an added cell: E's AOI22 takes
# its static term twice, and Y's OAI22 takes its low input from the group's
# own tie.
net eco_cap_limit_n0
net eco_cap_limit_n2
net eco_cap_limit_n3
net eco_cap_upper_or
net eco_cap_upper_and
net eco_cap_carry_n0
net eco_cap_carry_n2
net eco_cap_e_n
net eco_cap_t3_n
net eco_cap_p3_n
net eco_cap_x
net eco_cap_y
net eco_cap_select_n
net eco_cap_select
net eco_cap_select_n_far
gate eco_cap_limit_n0 inv_x1 at=spare_g13_inv_x1_1 A=eco_cap_limit0 Y=eco_cap_limit_n0
gate eco_cap_limit_n3 inv_x1 at=spare_g07_inv_x1_1 A=eco_cap_limit3 Y=eco_cap_limit_n3
gate eco_cap_limit_n2 inv_x4 at=spare_g07_inv_x4_0 A=eco_cap_limit2 Y=eco_cap_limit_n2
gate eco_cap_upper_or nand2 at=spare_g07_nand2_1 A=eco_cap_limit3 B=eco_cap_limit2 Y=eco_cap_upper_or
gate eco_cap_upper_and nor2 at=spare_g01_nor2_0 A=eco_cap_limit3 B=eco_cap_limit2 Y=eco_cap_upper_and
gate eco_cap_carry_n0 nand2 at=spare_g01_nand2_0 A=u_mi._0937_ B=eco_cap_limit_n0 Y=eco_cap_carry_n0
gate eco_cap_carry_n2 maj at=spare_g01_maj_0 A=net1639 B=eco_cap_limit1 C=eco_cap_carry_n0 Y=eco_cap_carry_n2
gate eco_cap_e_n aoi22 at=spare_g01_aoi22_0 A1=u_mi._0948_ A2=eco_cap_upper_or B1=eco_cap_upper_and B2=eco_cap_upper_and Y=eco_cap_e_n
gate eco_cap_t3_n nand2 at=spare_g01_nand2_1 A=u_mi._0948_ B=eco_cap_limit_n3 Y=eco_cap_t3_n
gate eco_cap_p3_n nor2 at=spare_g01_nor2_1 A=u_mi._0948_ B=eco_cap_limit_n3 Y=eco_cap_p3_n
gate eco_cap_x oai21 at=spare_g01_oai21_0 A1=eco_cap_carry_n2 A2=eco_cap_e_n B=eco_cap_t3_n Y=eco_cap_x
gate eco_cap_y oai22 at=spare_g01_oai22_0 A1=eco_cap_carry_n2 A2=eco_cap_p3_n B1=eco_cap_e_n B2=spare_g01_tie_low Y=eco_cap_y
gate eco_cap_select_n aoi21 at=spare_g01_aoi21_0 A1=u_mi._0949_ A2=eco_cap_y B=eco_cap_x Y=eco_cap_select_n
gate eco_cap_select inv_x4 at=spare_g01_inv_x4_0 A=eco_cap_select_n Y=eco_cap_select
gate eco_cap_select_n_far buf_x4 at=spare_g01_buf_x4_0 A=eco_cap_select_n Y=eco_cap_select_n_far

# MI: CAPPED COUNT
# capped = select ? K' : count, bit by bit, in the two groups beside the
# count's loads. The select travels there once, strongly driven, and each
# mux drives its seven loads through a buffer or an x4 inverter. The far copies
# of c2 and c3 come through buffers and that of c0 through an inverter, so
# that the long wire stays off the inverters that feed the comparison.
net eco_count_far2
net eco_count_far3
net eco_cap_count0
net eco_cap_count1
net eco_cap_count2
net eco_cap_count3
net eco_cap_count0_raw
net eco_cap_count1_n
net eco_cap_count2_raw
net eco_cap_count3_n
net eco_cap_count_n0
net eco_cap_count_n2
gate eco_count_far2 buf_x2 at=spare_g01_buf_x2_0 A=u_mi._0949_ Y=eco_count_far2
gate eco_count_far3 buf_x2 at=spare_g01_buf_x2_1 A=u_mi._0948_ Y=eco_count_far3
gate eco_cap_count_n0 inv_x1 at=spare_g01_inv_x1_0 A=u_mi._0937_ Y=eco_cap_count_n0
gate eco_cap_count0_raw aoi22 at=spare_g00_aoi22_0 A1=eco_cap_select_n_far A2=eco_cap_count_n0 B1=eco_cap_select B2=eco_cap_limit_n0 Y=eco_cap_count0_raw
gate eco_cap_count0 buf_x4 at=spare_g00_buf_x4_0 A=eco_cap_count0_raw Y=eco_cap_count0
gate eco_cap_count1_n oai22 at=spare_g00_oai22_0 A1=eco_cap_select A2=net1640 B1=eco_cap_select_n_far B2=eco_cap_limit1 Y=eco_cap_count1_n
gate eco_cap_count1 inv_x4 at=spare_g00_inv_x4_0 A=eco_cap_count1_n Y=eco_cap_count1
gate eco_cap_count_n2 inv_x1 at=spare_g06_inv_x1_0 A=eco_count_far2 Y=eco_cap_count_n2
gate eco_cap_count2_raw aoi22 at=spare_g06_aoi22_0 A1=eco_cap_select_n_far A2=eco_cap_count_n2 B1=eco_cap_select B2=eco_cap_limit_n2 Y=eco_cap_count2_raw
gate eco_cap_count2 buf_x2 at=spare_g06_buf_x2_1 A=eco_cap_count2_raw Y=eco_cap_count2
gate eco_cap_count3_n oai22 at=spare_g06_oai22_0 A1=eco_cap_select A2=eco_count_far3 B1=eco_cap_select_n_far B2=eco_cap_limit3 Y=eco_cap_count3_n
gate eco_cap_count3 inv_x4 at=spare_g06_inv_x4_0 A=eco_cap_count3_n Y=eco_cap_count3

# MI: LOADS OF THE COUNT
# The wideband CQI register's mux and the six subband slots' muxes take the
# capped count in place of the count.
connect eco_cap_count0 u_mi._3602_/A2
connect eco_cap_count0 u_mi._3602_/A3
connect eco_cap_count0 u_mi._4647_/A2
connect eco_cap_count0 u_mi._4653_/A3
connect eco_cap_count0 u_mi._4659_/A3
connect eco_cap_count0 u_mi._4665_/A3
connect eco_cap_count0 u_mi._4671_/A3
connect eco_cap_count0 u_mi._4677_/A2

connect eco_cap_count1 u_mi._3603_/A1
connect eco_cap_count1 u_mi._4648_/A2
connect eco_cap_count1 u_mi._4654_/A2
connect eco_cap_count1 u_mi._4660_/A2
connect eco_cap_count1 u_mi._4666_/A2
connect eco_cap_count1 u_mi._4672_/A2
connect eco_cap_count1 u_mi._4678_/A2

connect eco_cap_count2 u_mi._3604_/A1
connect eco_cap_count2 u_mi._4649_/A2
connect eco_cap_count2 u_mi._4655_/A2
connect eco_cap_count2 u_mi._4661_/A2
connect eco_cap_count2 u_mi._4667_/A2
connect eco_cap_count2 u_mi._4673_/A2
connect eco_cap_count2 u_mi._4679_/A2

connect eco_cap_count3 u_mi._3605_/A1
connect eco_cap_count3 u_mi._4650_/A2
connect eco_cap_count3 u_mi._4656_/A3
connect eco_cap_count3 u_mi._4662_/A2
connect eco_cap_count3 u_mi._4668_/A2
connect eco_cap_count3 u_mi._4674_/A3
connect eco_cap_count3 u_mi._4680_/A2

# MI: CAPTURE CLOCK
# The registers that take the capped count (cqi and packed_cqi) are clocked
# two spare buffers later than the leaves of the MI clock gate, which gives
# the count its time back: what they drive (the report FIFO) has over 300 ps
# of slack. They gather on leaf 10 first; an x4 buffer drives the 28 within
# the clock slew limit, and an x2 buffer ahead of it adds its delay.
connect clknet_leaf_10_u_mi__0712_ u_mi.cqi\[2\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.cqi\[3\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[0\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[1\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[2\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[3\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[5\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[6\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[10\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[18\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[19\]$_DFFE_PP_/CLK
connect clknet_leaf_10_u_mi__0712_ u_mi.packed_cqi\[23\]$_DFFE_PP_/CLK
buffer clknet_leaf_10_u_mi__0712_ at=spare_g06_buf_x4_0 \
    u_mi.cqi\[0\]$_DFFE_PP_/CLK u_mi.cqi\[1\]$_DFFE_PP_/CLK u_mi.cqi\[2\]$_DFFE_PP_/CLK u_mi.cqi\[3\]$_DFFE_PP_/CLK \
    u_mi.packed_cqi\[0\]$_DFFE_PP_/CLK u_mi.packed_cqi\[1\]$_DFFE_PP_/CLK u_mi.packed_cqi\[2\]$_DFFE_PP_/CLK \
    u_mi.packed_cqi\[3\]$_DFFE_PP_/CLK u_mi.packed_cqi\[4\]$_DFFE_PP_/CLK u_mi.packed_cqi\[5\]$_DFFE_PP_/CLK \
    u_mi.packed_cqi\[6\]$_DFFE_PP_/CLK u_mi.packed_cqi\[7\]$_DFFE_PP_/CLK u_mi.packed_cqi\[8\]$_DFFE_PP_/CLK \
    u_mi.packed_cqi\[9\]$_DFFE_PP_/CLK u_mi.packed_cqi\[10\]$_DFFE_PP_/CLK u_mi.packed_cqi\[11\]$_DFFE_PP_/CLK \
    u_mi.packed_cqi\[12\]$_DFFE_PP_/CLK u_mi.packed_cqi\[13\]$_DFFE_PP_/CLK u_mi.packed_cqi\[14\]$_DFFE_PP_/CLK \
    u_mi.packed_cqi\[15\]$_DFFE_PP_/CLK u_mi.packed_cqi\[16\]$_DFFE_PP_/CLK u_mi.packed_cqi\[17\]$_DFFE_PP_/CLK \
    u_mi.packed_cqi\[18\]$_DFFE_PP_/CLK u_mi.packed_cqi\[19\]$_DFFE_PP_/CLK u_mi.packed_cqi\[20\]$_DFFE_PP_/CLK \
    u_mi.packed_cqi\[21\]$_DFFE_PP_/CLK u_mi.packed_cqi\[22\]$_DFFE_PP_/CLK u_mi.packed_cqi\[23\]$_DFFE_PP_/CLK
buffer clknet_leaf_10_u_mi__0712_ at=spare_g06_buf_x2_0 spare_g06_buf_x4_0/A

# MI: SCAN ORDER OF THE CAPTURE REGISTERS
# The later clock would break hold on every scan input that comes from a
# register on the MI clock leaves, so the capture registers become one run
# of the chain, after the seven others that shared their stretch of it, and
# packed_cqi[0] joins them from chain 2. Spare buffers delay the one link
# into the run.
unscan u_mi.u_fifo.out_valid$_DFFE_PP_
unscan u_mi.slot\[1\]$_DFFE_PP_
unscan u_mi.slot\[2\]$_DFFE_PP_
unscan u_mi.slot\[0\]$_DFFE_PP_
unscan u_mi.u_divider.average\[9\]$_DFFE_PP_
unscan u_mi.u_divider.average\[11\]$_DFFE_PP_
unscan u_mi.u_divider.average\[8\]$_DFFE_PP_
unscan u_mi.packed_cqi\[0\]$_DFFE_PP_
scan u_mi.slot\[1\]$_DFFE_PP_ after u_mi.hyps_done\[0\]$_DFFE_PP_
scan u_mi.slot\[2\]$_DFFE_PP_ after u_mi.slot\[1\]$_DFFE_PP_
scan u_mi.slot\[0\]$_DFFE_PP_ after u_mi.slot\[2\]$_DFFE_PP_
scan u_mi.u_divider.average\[9\]$_DFFE_PP_ after u_mi.slot\[0\]$_DFFE_PP_
scan u_mi.u_divider.average\[11\]$_DFFE_PP_ after u_mi.u_divider.average\[9\]$_DFFE_PP_
scan u_mi.u_divider.average\[8\]$_DFFE_PP_ after u_mi.u_divider.average\[11\]$_DFFE_PP_
scan u_mi.packed_cqi\[0\]$_DFFE_PP_ after u_mi.packed_cqi\[6\]$_DFFE_PP_
# out_valid drives m_rpt_tvalid, so its link keeps the base's hold buffer
# (hold10306, net9661), and the port register's own output net stays as
# routed.
scan u_mi.u_fifo.out_valid$_DFFE_PP_ after u_mi.hyps_done\[0\]$_DFFE_PP_ via net9661
buffer u_mi._0033_ at=spare_g00_buf_x2_0 u_mi.packed_cqi\[16\]$_DFFE_PP_/SI
buffer eco_buffered_u_mi._0033_ at=spare_g00_buf_x2_1 u_mi.packed_cqi\[16\]$_DFFE_PP_/SI

# CONTROL: THE HOLD TERM OF THE GAP REGISTERS
# u_ctrl._0559_ is an x1 inverter beside the control unit's configuration
# registers; the gap registers lie 20 to 60 um away, so they take it through
# a spare x4 buffer, which keeps the inverter's slew within the limit.
buffer u_ctrl._0559_ at=spare_g21_buf_x4_0 spare_g20_oai22_0/B1 spare_g21_oai22_0/B1 spare_g22_oai22_0/B1 spare_g23_oai22_0/B1

# CONTROL: LONG STATIC NETS
# gap[1] sits 80 um from the MI groups that read it, and reg_config[19] as far
# from the gap register that takes it: x4 buffers keep their slew in limit.
buffer eco_cap_limit1 at=spare_g23_buf_x4_0 spare_g01_maj_0/B spare_g00_oai22_0/B2
buffer eco_reg_config_n19 at=spare_g02_buf_x4_0 spare_g20_inv_x1_0/A spare_g23_nand2_1/B

# CONTROL: HOLD ON THE NEW SCAN LINKS
# The gap registers hang on clock leaves some way off, so their clock comes a
# little after that of the register before them in the chain.
buffer u_draw._00221_ at=spare_g22_buf_x2_0 u_ctrl.cfg_cap_gap\[0\]$_DFFE_PP_/SI
buffer u_draw._01843_ at=spare_g21_buf_x2_0 u_ctrl.cfg_cap_gap\[2\]$_DFFE_PP_/SI
