include = ["signoff/vologda_l1d.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"

[files]
synth = "build/eco1/synth/vologda_l1d.v"
def = "build/eco1/vologda_l1d_eco1.def"
gds = "build/eco1/vologda_l1d_eco1.gds"

# Release 1.2 is a metal-only change of release 1.1 (layout R12) on its
# spare cells, so nothing but Metal1 to Metal4 and their vias may differ.
[frozen]
start = "build/flow/vologda_l1d_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the masks of the cells, the fill of the substrate, Metal5 and above, the pins and the clock tree of release 1.1 are reused unchanged, so only Metal1 to Metal4 and Via1 to Via3 are made again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The mapping gives 15 new nets, one for each spare output, and 20 nets
# that gain or lose a pin (9 signals that gain a branch, the chain link, the
# read term and the 9 tie nets of the five groups). At most one neighbour is
# routed again for each of the 15 spare outputs that had no net before.
[[goal]]
figure = "nets_rerouted"
max = 50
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

# Crossings. Instance names are those of rtl/vologda_l1d.sv of commit 1d4d46b
# (u_reset_sync, u_reg_reset_sync, u_reg_cdc); rerun --only crossings after an RTL change.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "in scan shift test_mode takes both reset pins straight to every flop, and the resets stay still while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage", "u_reg_cdc.u_clk_reset_on_reg.first_stage", "u_reg_cdc.u_clk_reset_on_reg.second_stage"]
reason = "rst_n is released through two-flop synchronizers, in clk for the core and in reg_clk for the acknowledge synchronizer"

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
