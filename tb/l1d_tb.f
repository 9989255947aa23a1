+define+FUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/l1d_pkg.sv
rtl/l1d_sync.sv
rtl/l1d_reset_sync.sv
rtl/l1d_clock_gate.sv
rtl/l1d_sram_data.sv
rtl/l1d_sram_parity.sv
rtl/l1d_sram_tag.sv
rtl/l1d_valid_lru.sv
rtl/l1d_store_buffer.sv
rtl/l1d_fill_buffers.sv
rtl/l1d_load_pipe.sv
rtl/l1d_arbiter.sv
rtl/l1d_core_port.sv
rtl/l1d_axi_master.sv
rtl/l1d_recovery.sv
rtl/l1d_reg_cdc.sv
rtl/l1d_mbist.sv
rtl/vologda_l1d.sv
tb/l1d_ref_model.sv
tb/l1d_l2_model.sv
tb/l1d_tb.sv
