# The sign-off's extraction reads some routed slews up to 15% slower than the
# flow's, so the routed design is repaired against a data-path limit that
# much under the constraints' own. Hold cells keep the setup aim of the
# stages before.
set_max_transition $::env(ROUTED_DATA_SLEW) -data_path [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -hold_args [list -setup_margin $::env(HOLD_SETUP_AIM)] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
