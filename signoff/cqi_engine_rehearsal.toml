# The metal-only ECO rehearsal: the rehearsal's change on a copy of the
# release base, judged with the base's limits and against the base's final
# layout, whose cells, places and fill must stay as they are.
include = "signoff/cqi_engine.toml"
name = "cqi_engine-rehearsal"

[frozen]
start = "$build/start/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on the finished base: every cell keeps its master and place, and only wires and vias move"

# The cells that the change frees are tied and left with open outputs, as the
# spares are, and each takes the name of the spare whose sites its function
# moved to. The structure check judges the block's ports, not a cell's pins,
# so neither kind has a finding for an [[allow]] entry to list, and an entry
# that matches no finding fails (specification, section Spare cells and
# metal-only ECO). The freed cells, each now a spare, and the cells whose
# function they held:
#   spare_g58_inv_x1_0       g_lane[0].u_lane._16353_
#   spare_g13_inv_x4_0       rebuffer508
#   spare_g02_buf_x2_0       input84
#   spare_g25_buf_x4_0       scan_en_mid_13
#   spare_g32_nand2_1        _07161_
#   spare_g24_nor2_1         u_mi._3821_
#   spare_g18_aoi21_0        g_lane[2].u_lane._22818_
#   spare_g43_oai21_0        u_qr._19013_
#   spare_g14_aoi22_0        g_lane[1].u_lane._21111_
#   spare_g35_oai22_0        u_qr.u_input._0643_
#   spare_g15_xor2_0         g_lane[1].u_lane._21984_
#   spare_g10_xnor2_0        g_lane[2].u_lane._22091_
#   spare_g58_fa_0           g_lane[0].u_lane._14104_
#   spare_g55_maj_0          g_lane[0].u_lane._22263_
#   spare_g09_flop_0         g_lane[1].u_lane.draw_q[260]$_DFFE_PP_
#   spare_g01_tiehi_0        u_pclk_reset_sync.stage1$_DFF_PN0__45
#   spare_g50_tielo_0        u_rbuf.wdata_b[125]$_DFF_P__39
