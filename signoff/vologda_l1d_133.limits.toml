kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["core_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_load_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_load_hit_latency_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
min = 3252000
max = 3254000
