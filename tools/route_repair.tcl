# The sign-off's extraction gives long nets about 1.2 times the capacitance
# that the flow extracts, and minimum-size drivers with 1 ns slews on them
# read up to 0.7 ns later there. So the routed design is repaired once more
# on its extracted parasitics, aiming at a setup margin that covers the gap.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
