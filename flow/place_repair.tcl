# The stock flow repairs slew and load before the clock tree, but no wire
# length. Long nets are cut here first, so that the nets from the spine to the
# macros get drivers sized for their length, and setup is then repaired as
# well, so that placed timing shows what the logic reaches.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -match_cell_footprint
detailed_placement
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint
detailed_placement
estimate_parasitics -placement
