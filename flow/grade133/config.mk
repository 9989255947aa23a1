include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
GRADE_SCRIPTS := $(PROJECT_DIR)/flow/grade133

# outline of release 1.1
# The grade takes the released die and core, so a new netlist changes the
# starting utilization and not the outline.
export CORE_SIZE = 2224.32 1391.04

# clock tree with the macros' own branch
include $(GRADE_SCRIPTS)/route.mk
