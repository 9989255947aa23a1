# expect: settings: SCAN_CHAINS is 'clk 8'
export START_UTILIZATION = 53
export CORE_WIDTH_TO_HEIGHT = 1.6
export SOUTH_STRIP = 25
export DATA_CHANNEL = 100
export TAG_CHANNEL = 70
export SCAN_CHAINS = clk 8
