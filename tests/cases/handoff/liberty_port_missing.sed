# expect: vologda_l1d_typ_1p20V_25C.lib lacks ports m_axi_rready
# view: vologda_l1d_typ_1p20V_25C.lib
/^    pin("m_axi_rready") {$/,/^    }$/d
