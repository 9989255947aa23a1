/^  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (/i\
  bit mutant;\
  initial mutant = $sformatf("%m") == "l1d_tb.dut.u_parity0";\

s/^\( *\.A_BIST_CLK *\)(clk)/\1(clk ^ mutant)/
