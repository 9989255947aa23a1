# The stock flow repairs only slew and load before the clock tree. Setup is
# repaired here as well, so that placed timing shows what the logic reaches.
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint
detailed_placement
estimate_parasitics -placement
