include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
GRADE_SCRIPTS := $(PROJECT_DIR)/flow/grade133

# clock tree with the macros' own branch
include $(GRADE_SCRIPTS)/route.mk
