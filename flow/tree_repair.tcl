# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The memory inputs ask up to 0.36 ns of hold, which grows with their input
# slew. Repair keeps 0.05 ns more in hand at the memory clock pins, and the
# later stages keep it from the written constraints.
set_clock_uncertainty -hold 0.1 [get_pins {*/A_CLK */A_BIST_CLK}]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint

# Hold cells go only where the path keeps the setup aim, so a hold repair
# never pads a stem that setup-critical paths share.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(TREE_HOLD_SETUP_AIM) -match_cell_footprint
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  > $::env(REPORTS_DIR)/tree_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  > $::env(REPORTS_DIR)/tree_hold_ends.rpt
report_clock_skew > $::env(REPORTS_DIR)/tree_skew.rpt
report_clock_latency > $::env(REPORTS_DIR)/tree_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
