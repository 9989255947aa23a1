export PRE_CTS_TCL = $(GRADE_SCRIPTS)/pre_tree.tcl
export POST_CTS_TCL = $(GRADE_SCRIPTS)/tree_repair.tcl

# The macros' branch leads the registers by the specification's planned
# offset at the slow corner, set with delay stages of one buffer each.
export MACRO_LEAD_AIM = 0.70
export MACRO_BRANCH_STAGE = sg13g2_buf_2


# global route after repair
# The mouths of the data channels, where the capture registers' wires and
# the repair buffers of L3 meet the spine, ask one track of Metal3 more than
# the stock estimate leaves, and detailed routing has closed them with no
# violation in every run of the grade (R14 to R17). The final global route
# counts a quarter of Metal3 as taken there instead of three tenths.
export FINAL_METAL3_ADJUSTMENT = 0.25
