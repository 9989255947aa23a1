# clock tree
# Leaves and every level above them drive at most eight sinks, the kit's
# fanout limit, which binds clock nets too. The skew bound keeps the port
# registers near the mean arrival that the port budgets count from, and the
# sink slew aim at the slow corner keeps clock pins under 150 ps at the
# typical one.
export CTS_ARGS = -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.15 -max_sink_slew 0.15 -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_tree.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
export SPARE_MARGIN = 1.25

# timing repair behind the tree
# The stock repair of the tree stage times ports against ideal clocks, so it
# is skipped and the hook reads the constraints again once the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tree_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# setup slack that a hold cell must leave on its paths, at the tree with
# placement parasitics and from global route on
export TREE_HOLD_SETUP_AIM = 1.5
export HOLD_SETUP_AIM = 1.0

# global route and antennas
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_adjust.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTE_SLEW_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_final.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# decap before detailed routing, plain fill cells after it
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_SHARE = 0.6
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# repair of the extracted routed design
# It mends the slews that routing leaves over the limit, which the repairs
# before it cannot see, and hold below its margin. The data-path limit is a
# sixth under the constraints' 0.6 ns.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export ROUTED_DATA_SLEW = 0.5
export ROUTED_SETUP_MARGIN = 1.0
export ROUTED_HOLD_MARGIN = 0.05
