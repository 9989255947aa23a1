/^  sg13g2_slgcp_1 u_gate (/i\
  bit mutant;\
  initial mutant = $sformatf("%m") == "l1d_tb.dut.u_fill_buffers.g_fill[2].g_word[3].u_gate";\

s/^\( *\.CLK *\)(clk)/\1(clk ^ mutant)/
