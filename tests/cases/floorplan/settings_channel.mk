# expect: settings: TAG_CHANNEL is 40, not 70
export START_UTILIZATION = 53
export CORE_WIDTH_TO_HEIGHT = 1.6
export SOUTH_STRIP = 25
export DATA_CHANNEL = 100
export TAG_CHANNEL = 40
export SCAN_CHAINS = clk 7 reg_clk 1
