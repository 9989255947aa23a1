include = ["signoff/vologda_l1d.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/vologda_l1d.v"
def = "build/flow/vologda_l1d_final.def"
gds = "build/flow/vologda_l1d_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan flops, chains and the scan_en buffer tree come from the layout flow.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the chains to scan_in and scan_out after global placement"

# AXI attributes that the master never changes (ties in the netlist).
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awprot", "m_axi_wlast", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "writes are single 8-byte INCR beats and reads four-beat INCR bursts of 8 bytes, all normal non-cacheable bufferable, unprivileged secure data accesses"

# Crossings. Instance names are those of rtl/vologda_l1d.sv
# (u_reset_sync, u_reg_reset_sync, u_reg_cdc); rerun --only crossings after an RTL change.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "in scan shift test_mode takes both reset pins straight to every flop, and the resets stay still while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "rst_n is released through a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reg_cdc.u_clk_reset_on_reg.first_stage"]
reason = "rst_n is taken into reg_clk as data through a two-flop synchronizer, whose output masks the acknowledge, so its assertion and its release both act at reg_clk edges"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_stage", "u_reg_reset_sync.second_stage"]
reason = "reg_rst_n is released through a two-flop synchronizer in reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.cmd_req", "u_reg_cdc.ack"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_write", "u_reg_cdc.hold_addr", "u_reg_cdc.hold_wdata"]
reason = "reg_clk holds the command while the request is high, and clk captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.rdata_hold"]
reason = "clk holds the read data while the acknowledge is high, and reg_clk captures it on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["core_req_addr[0]", "core_req_addr[1]", "core_req_addr[2]"]
reason = "the core port carries doubleword addresses and byte enables select the bytes, so the byte offset is never read"
