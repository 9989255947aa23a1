/^  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (/i\
  bit mutant;\
  initial mutant = $sformatf("%m") == "l1d_tb.dut.u_data0";\

s/^\( *\.A_BIST_REN *\)(bist_ren)/\1(mutant ? 1'b1 : bist_ren)/
