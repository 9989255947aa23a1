export PRE_CTS_TCL = $(GRADE_SCRIPTS)/pre_tree.tcl
export POST_CTS_TCL = $(GRADE_SCRIPTS)/tree_repair.tcl

# The macros' branch leads the registers by the specification's planned
# offset at the slow corner, set with delay stages of one buffer each.
export MACRO_LEAD_AIM = 0.70
export MACRO_BRANCH_STAGE = sg13g2_buf_2

