FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_STAGE := ihp-sg13g2/vologda_l1d/base
FLOW_REPORTS := $(FLOW_WORK)/reports/$(FLOW_STAGE)
FLOW_DEF := $(FLOW_WORK)/vologda_l1d_placed.def
FLOW_NETLIST := $(FLOW_WORK)/vologda_l1d_placed.v
FLOW_CHANNELS := $(FLOW_REPORTS)/trial_channels.txt
FLOW_PICTURE := $(FLOW_WORK)/layout_placed.png

SYNTH_NETLIST ?= build/synth/vologda_l1d.v
FLOW_SDC_FILE ?= $(FLOW_ROOT)/constraints/vologda_l1d.sdc
PICTURE_EXE ?= openroad
FLOW_SOURCES := $(wildcard $(FLOW_DIR)/*.tcl) $(FLOW_DIR)/config.mk $(FLOW_DIR)/pin_order.txt

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  NUM_CORES=$(PNR_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC_FILE))

.PHONY: flow-place flow-route flow-picture floorplan-check floorplan-cases flow-ci flow-clean

# The stages do not follow the hook scripts, so every build starts again from
# the netlist. The checks after placement fail on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply.
$(FLOW_DEF) $(FLOW_NETLIST) &: $(SYNTH_NETLIST) $(FLOW_SDC_FILE) $(FLOW_SOURCES)
	rm -f $(FLOW_DEF) $(FLOW_NETLIST)
	$(ORFS) clean_synth clean_floorplan clean_place
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=3_9_checks \
	  || { rm -f $(FLOW_DEF) $(FLOW_NETLIST); exit 1; }

flow-place: $(FLOW_DEF)

floorplan-check: $(FLOW_DEF)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_DEF) --config $(FLOW_DIR)/config.mk \
	  --pin-order $(FLOW_DIR)/pin_order.txt --outline $(FLOW_REPORTS)/outline.txt

floorplan-cases:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --cases $(FLOW_ROOT)/tests/cases/floorplan \
	  --config $(FLOW_DIR)/config.mk --pin-order $(FLOW_DIR)/pin_order.txt

flow-ci: floorplan-check floorplan-cases

$(FLOW_CHANNELS): $(FLOW_DEF)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/trial_route.tcl RUN_LOG_NAME_STEM=5_0_trial_route

flow-route: $(FLOW_CHANNELS)

$(FLOW_PICTURE): $(FLOW_DEF) $(FLOW_ROOT)/scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_DEF) FLOW_PICTURE=$(FLOW_PICTURE) \
	  $(PICTURE_EXE) -no_init -exit $(FLOW_ROOT)/scripts/layout_picture.tcl

flow-picture: $(FLOW_PICTURE)

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	rm -f $(FLOW_DEF) $(FLOW_NETLIST) $(FLOW_PICTURE)
