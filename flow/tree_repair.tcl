# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The memory inputs ask up to 0.36 ns of hold, which follows their input
# slew, and the sign-off's extraction found 0.13 ns less hold slack at them
# than the flow. Repair therefore keeps 0.15 ns more in hand at the memory
# clock pins, and the later stages keep it from the written constraints.
set_clock_uncertainty -hold 0.2 [get_pins {*/A_CLK */A_BIST_CLK}]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  > $::env(REPORTS_DIR)/tree_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end \
  > $::env(REPORTS_DIR)/tree_hold_ends.rpt
report_clock_skew > $::env(REPORTS_DIR)/tree_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
