# repair on the global routes
# The stock repair of this stage pads hold with the setup margin of 0.05 ns,
# so it is skipped, and the repair here keeps the hold cells off paths under
# the setup aim. Slews are held further under their limits than at placement,
# because the sign-off's extraction reads them about 10% slower than the
# routed design's own.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_AIM)

# The cells of the timing repairs are held to the same slew margin.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
detailed_placement
check_placement -verbose

# The placer keeps the layer adjustments of route_layers.tcl. The router gets
# more of every layer, because the clock tree and the repair buffers crowd the
# vertical layers in the upper spine, where the buses between the north band
# and the channels run on Metal2 and Metal4. Detailed routing closed with no
# violation at these values.
set_global_routing_layer_adjustment Metal2 0.3
# A grade whose channel mouths hold one more track of Metal3 than this
# estimate allows gives its own figure in FINAL_METAL3_ADJUSTMENT.
set_global_routing_layer_adjustment Metal3 [expr {[info exists ::env(FINAL_METAL3_ADJUSTMENT)] ? \
  $::env(FINAL_METAL3_ADJUSTMENT) : 0.3}]
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
# A full route of the repaired design, and the antennas judged again on it.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/grt_final_antennas.log
