# Written by eco/gain/frozen_except.py from the gain ECO's cell report
# (build/ssc_part/reports/ihp-sg13g2/ssc_part/gain/gain_eco_cells.txt).
[frozen]
except = [
  "_16017_",
  "_16020_",
  "_16023_",
  "_16025_",
  "_16026_",
  "_16027_",
  "_16029_",
  "_16031_",
  "_16032_",
  "_16033_",
  "_16034_",
  "_16037_",
  "_16041_",
  "_16042_",
  "_16045_",
  "_16046_",
  "_16047_",
  "_16048_",
  "_16049_",
  "_16053_",
  "_16054_",
  "_16062_",
  "_16065_",
  "_16066_",
  "_16067_",
  "_16068_",
  "_16069_",
  "_16071_",
  "_16072_",
  "_16073_",
  "_16074_",
  "_16075_",
  "_16076_",
  "_16077_",
  "_16078_",
  "_16079_",
  "_16080_",
  "_16081_",
  "_16082_",
  "_16084_",
  "_16085_",
  "_16088_",
  "_16089_",
  "_16091_",
  "_16092_",
  "_16094_",
  "_16095_",
  "_16096_",
  "_16097_",
  "_16098_",
  "_16099_",
  "_16100_",
  "_16101_",
  "_16102_",
  "_16103_",
  "_16104_",
  "_16105_",
  "_16107_",
  "_16108_",
  "_16109_",
  "_16110_",
  "_16111_",
  "_16113_",
  "_16114_",
  "_16115_",
  "_16116_",
  "_16117_",
  "_16118_",
  "_16120_",
  "_16121_",
  "_16123_",
  "_16124_",
  "_16125_",
  "_16126_",
  "_16127_",
  "_16129_",
  "_16131_",
  "_16132_",
  "_16133_",
  "_16134_",
  "_16135_",
  "_16138_",
  "_16140_",
  "_16141_",
  "_16142_",
  "_16143_",
  "_16145_",
  "_16146_",
  "_16147_",
  "_16148_",
  "_16149_",
  "_16150_",
  "_16152_",
  "_16154_",
  "_16155_",
  "_16156_",
  "_16157_",
  "_16158_",
  "_16160_",
  "_16161_",
  "_16162_",
  "_16163_",
  "_16164_",
  "_16165_",
  "_16168_",
  "_16169_",
  "_16170_",
  "_16171_",
  "_16172_",
  "_16174_",
  "_16175_",
  "_16176_",
  "_16177_",
  "_16178_",
  "_16179_",
  "_16181_",
  "_16183_",
  "_16184_",
  "_16185_",
  "_16186_",
  "_16187_",
  "_16189_",
  "_16190_",
  "_16191_",
  "_16192_",
  "_16193_",
  "_16194_",
  "_16197_",
  "_16198_",
  "_16199_",
  "_16200_",
  "_16201_",
  "_16203_",
  "_16204_",
  "_16205_",
  "_16206_",
  "_16207_",
  "_16208_",
  "_16210_",
  "_16212_",
  "_16213_",
  "_16214_",
  "_16215_",
  "_16216_",
  "_16218_",
  "_16219_",
  "_16220_",
  "_16221_",
  "_16222_",
  "_16223_",
  "_16226_",
  "_16227_",
  "_16228_",
  "_16229_",
  "_16230_",
  "_16232_",
  "_16233_",
  "_16234_",
  "_16235_",
  "_16236_",
  "_16237_",
  "_16239_",
  "_16246_",
  "_16247_",
  "_16248_",
  "_16249_",
  "_16250_",
  "_16251_",
  "_16252_",
  "_16253_",
  "_16254_",
  "_16260_",
  "_16261_",
  "_16262_",
  "_16263_",
  "_16264_",
  "_16265_",
  "_16266_",
  "_16267_",
  "_16268_",
  "_16273_",
  "_16274_",
  "_16275_",
  "_16276_",
  "_16277_",
  "_16278_",
  "_16279_",
  "_16280_",
  "_16281_",
  "_18820_",
  "_18821_",
  "_18824_",
  "_18825_",
  "_18826_",
  "_18827_",
  "_18828_",
  "_18829_",
  "_18830_",
  "_18831_",
  "_18832_",
  "_18833_",
  "_18834_",
  "_18837_",
  "_18838_",
  "_18839_",
  "_18840_",
  "_18841_",
  "_18843_",
  "_18844_",
  "_18845_",
  "_18846_",
  "_18847_",
  "_18848_",
  "_18850_",
  "_18851_",
  "_18852_",
  "_18853_",
  "_18854_",
  "_19515_",
  "clkbuf_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_3_0_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_3_1_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_3_2_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_3_3_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_3_4_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_3_5_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_3_6_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_3_7_0_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_0__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_10__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_11__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_12__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_13__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_14__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_15__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_1__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_2__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_3__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_4__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_5__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_6__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_7__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_8__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "clkbuf_4_9__f_u_filter.g_gain_set[1].u_clock_gate.gclk",
  "place5693",
  "place5904",
  "place5905",
  "place6470",
  "place6471",
  "place6472",
  "place6473",
  "place6474",
  "place6475",
  "place6476",
  "place6477",
  "place7016",
  "u_classify.gain_select[2]$_DFF_P_",
  "u_classify.gain_select[2]$_DFF_P__28",
  "u_classify.gain_set_q$_DFF_P_",
  "u_classify.gain_set_q$_DFF_P__29",
  "u_deal_in.beat_gain_set$_DFFE_PN0P_",
  "u_filter.g_gain_set[1].gains_q[0]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[10]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[11]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[12]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[13]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[14]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[15]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[16]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[17]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[18]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[19]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[1]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[20]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[21]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[22]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[23]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[24]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[25]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[26]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[27]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[28]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[29]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[2]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[30]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[31]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[32]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[33]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[34]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[35]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[36]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[37]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[38]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[39]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[3]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[40]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[41]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[42]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[43]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[44]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[45]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[46]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[47]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[48]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[49]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[4]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[50]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[51]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[52]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[53]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[54]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[55]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[56]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[57]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[58]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[59]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[5]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[60]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[61]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[62]$_DFF_PN1_",
  "u_filter.g_gain_set[1].gains_q[63]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[6]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[7]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[8]$_DFF_PN0_",
  "u_filter.g_gain_set[1].gains_q[9]$_DFF_PN0_",
  "u_filter.g_gain_set[1].u_clock_gate.u_cell",
]
