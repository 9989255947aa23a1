# clock tree
# Leaves and every level above them drive at most eight sinks, the kit's
# fanout limit, which binds clock nets too. The skew bound keeps the port
# registers near the mean arrival that the port budgets count from, and the
# sink slew aim at the slow corner keeps clock pins under 150 ps at the
# typical one.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.25 -max_sink_slew 0.18 -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_MARGIN = 1.25

# timing repair behind the tree
# The stock repair of the tree stage times ports against ideal clocks, so it
# is skipped and the hook reads the constraints again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tree_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# global route and antennas
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_adjust.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_final.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# decap before detailed routing, plain fill cells after it
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_SHARE = 0.6
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# timing repair on the extracted routed design
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export ROUTED_SETUP_MARGIN = 1.0
export ROUTED_HOLD_MARGIN = 0.1
