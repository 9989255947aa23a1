FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_STAGE := ihp-sg13g2/vologda_l1d/base
# layout settings, and a grade's own settings and hooks, which its placement
# and its tree follow
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
FLOW_EXTRA_SOURCES ?=
FLOW_TREE_SOURCES ?=
# constraints of the modes for the checks of the final layout
MODE_SDC_DIR ?= $(FLOW_ROOT)/constraints
ifneq ($(FLOW_WORK),$(FLOW_ROOT)/build/flow)
ifeq ($(FLOW_CONFIG),$(FLOW_DIR)/config.mk)
$(error $(FLOW_WORK) is a grade's build folder: use the grade's own targets, which give its settings)
endif
endif
POWER_SOURCES ?= $(FLOW_ROOT)/signoff/power_sources.toml
FLOW_REPORTS := $(FLOW_WORK)/reports/$(FLOW_STAGE)
FLOW_DEF := $(FLOW_WORK)/vologda_l1d_placed.def
FLOW_NETLIST := $(FLOW_WORK)/vologda_l1d_placed.v
FLOW_CHANNELS := $(FLOW_REPORTS)/trial_channels.txt
FLOW_PICTURE := $(FLOW_WORK)/layout_placed.png

SYNTH_NETLIST ?= build/synth/vologda_l1d.v
FLOW_SDC_FILE ?= $(FLOW_ROOT)/constraints/vologda_l1d.sdc
PICTURE_EXE ?= openroad
FLOW_RESULTS := $(FLOW_WORK)/results/$(FLOW_STAGE)
FINAL_DEF := $(FLOW_WORK)/vologda_l1d_final.def
FINAL_GDS := $(FLOW_WORK)/vologda_l1d_final.gds
ROUTED_PICTURE := $(FLOW_WORK)/layout_routed.png
KLAYOUT_EXE ?= klayout
PLACE_HOOKS := outline tracks route_layers scan_swap pins macros rows pin_cells pdn scan_stitch place_repair checks
FLOW_SOURCES := $(foreach hook,$(PLACE_HOOKS),$(FLOW_DIR)/$(hook).tcl) $(FLOW_DIR)/config.mk $(FLOW_DIR)/pin_order.txt \
  $(FLOW_EXTRA_SOURCES)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(PNR_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC_FILE))

.PHONY: flow-place flow-trial-route flow-picture floorplan-check floorplan-cases flow-ci flow-clean
.PHONY: flow-cts flow-grt flow-route flow-final flow-routed-picture
.PHONY: layout-check layout-cases clock-slew clock-slew-cases clock-tree clock-tree-cases hold-cost hold-cost-cases fill-timing fill-timing-bound fill-timing-cases

# A stage's stamp is rewritten only when the content of its inputs changes,
# so a stage is redone for a new input and not for a new date.
FLOW_STAMPS := $(FLOW_WORK)/stamps
flow_stamp = mkdir -p $(FLOW_STAMPS) && sha256sum $(1) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/place.sha256: $(SYNTH_NETLIST) FORCE
	@$(call flow_stamp,$(SYNTH_NETLIST) $(FLOW_SDC_FILE) $(FLOW_SOURCES))

# The stages through placement do not follow the hook scripts, so every build
# starts again from the netlist. The checks after placement fail on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an open supply.
$(FLOW_DEF) $(FLOW_NETLIST) &: $(FLOW_STAMPS)/place.sha256
	rm -f $(FLOW_DEF) $(FLOW_NETLIST)
	$(ORFS) clean_synth clean_floorplan clean_place
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=3_9_checks \
	  || { rm -f $(FLOW_DEF) $(FLOW_NETLIST); exit 1; }

flow-place: $(FLOW_DEF)

floorplan-check: $(FLOW_DEF)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_DEF) --config $(FLOW_CONFIG) \
	  --pin-order $(FLOW_DIR)/pin_order.txt --outline $(FLOW_REPORTS)/outline.txt

floorplan-cases:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --cases $(FLOW_ROOT)/tests/cases/floorplan \
	  --config $(FLOW_CONFIG) --pin-order $(FLOW_DIR)/pin_order.txt

flow-ci: floorplan-check floorplan-cases layout-cases

$(FLOW_CHANNELS): $(FLOW_DEF)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/trial_route.tcl RUN_LOG_NAME_STEM=5_0_trial_route

flow-trial-route: $(FLOW_CHANNELS)

# The picture needs the Qt fonts, which KLayout's batch mode lacks, so the
# script runs in a hidden view on the offscreen platform.
PICTURE_SCRIPT := $(FLOW_ROOT)/scripts/layout_picture.py
PICTURE = QT_QPA_PLATFORM=offscreen $(KLAYOUT_EXE) -z -nc -rx -r $(PICTURE_SCRIPT)

$(FLOW_PICTURE): $(FLOW_DEF) $(PICTURE_SCRIPT)
	$(PICTURE) -rd def_file=$(FLOW_DEF) -rd picture_file=$(FLOW_PICTURE)

flow-picture: $(FLOW_PICTURE)

# Each stage after placement goes on from the database of the stage before
# it. A change to a hook redoes its stage and the ones after it, and a change
# to route.mk starts again from the clock tree.
$(FLOW_STAMPS)/cts.sha256: $(FLOW_DEF) FORCE
	@$(call flow_stamp,$(FLOW_DEF) $(FLOW_DIR)/route.mk $(FLOW_DIR)/pre_tree.tcl $(FLOW_DIR)/spares.tcl \
	  $(FLOW_DIR)/clock_trunk.tcl $(FLOW_ROOT)/tools/trunk_routing.tcl $(FLOW_DIR)/tree_repair.tcl $(FLOW_TREE_SOURCES))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha256
	$(ORFS) do-4_1_cts do-4_cts

$(FLOW_STAMPS)/grt.sha256: $(FLOW_RESULTS)/4_cts.odb FORCE
	@$(call flow_stamp,$(FLOW_RESULTS)/4_cts.odb $(FLOW_DIR)/route_adjust.tcl $(FLOW_DIR)/route_final.tcl)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha256
	$(ORFS) do-5_1_grt

$(FLOW_STAMPS)/route.sha256: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	@$(call flow_stamp,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_DIR)/decap.tcl $(FLOW_ROOT)/tools/route_repair.tcl)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha256
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_STAMPS)/finish.sha256: $(FLOW_RESULTS)/5_route.odb FORCE
	@$(call flow_stamp,$(FLOW_RESULTS)/5_route.odb)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/finish.sha256
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The 120 MHz part takes a second Metal5 pass, without which one 800 um
# window over its logic holds 24.75% of Metal5. The grade leaves it out.
METAL5_FILL ?= $(FLOW_DIR)/metal5_fill.py

$(FLOW_STAMPS)/fill.sha256: $(FLOW_RESULTS)/6_final.gds FORCE
	@$(call flow_stamp,$(FLOW_RESULTS)/6_final.gds $(FLOW_DIR)/fill.py $(FLOW_DIR)/supply_lines.txt $(METAL5_FILL))

# Fill goes into the GDS alone, in the top cell, so the database keeps only
# the routed design.
$(FINAL_DEF) $(FINAL_GDS) &: $(FLOW_STAMPS)/fill.sha256
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	$(KLAYOUT_EXE) -b -r $(FLOW_DIR)/fill.py -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FINAL_GDS) \
	  -rd lines=$(FLOW_DIR)/supply_lines.txt -rd report=$(FLOW_REPORTS)/fill.txt
	$(if $(METAL5_FILL),$(KLAYOUT_EXE) -b -r $(METAL5_FILL) -rd input=$(FINAL_GDS) -rd output=$(FINAL_GDS) \
	  -rd report=$(FLOW_REPORTS)/fill.txt)

flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FINAL_DEF) $(FINAL_GDS)

$(ROUTED_PICTURE): $(FINAL_DEF) $(PICTURE_SCRIPT)
	$(PICTURE) -rd def_file=$(FINAL_DEF) -rd picture_file=$(ROUTED_PICTURE)

flow-routed-picture: $(ROUTED_PICTURE)

# the project's own checks of the final layout
FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef
CLOCK_SLEW = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) CLOCK_DEF=$(FINAL_DEF) \
  $(PICTURE_EXE) -no_init -exit $(FLOW_ROOT)/scripts/clock_slew.tcl

layout-check: $(FINAL_DEF) $(FINAL_GDS)
	python3 $(FLOW_ROOT)/scripts/check_layout.py --def $(FINAL_DEF) --gds $(FINAL_GDS) \
	  --outline $(FLOW_REPORTS)/outline.txt --lines $(FLOW_DIR)/supply_lines.txt \
	  --sources $(POWER_SOURCES)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FINAL_DEF) --config $(FLOW_CONFIG) \
	  --pin-order $(FLOW_DIR)/pin_order.txt --only pins

layout-cases:
	python3 $(FLOW_ROOT)/scripts/check_layout.py --cases $(FLOW_ROOT)/tests/cases/layout

# Every mode's constraints limit clock-path slew, so a run that finds no
# limit fails. Each corner reads its own SPEF (FINAL_SPEF_slow, _typ, _fast),
# which sign-off passes as the sign-off's own extraction; every mode and
# corner is run and reported, even after one fails.
CLOCK_SLEW_WORK ?= $(FLOW_REPORTS)/clock_slew
clock-slew: $(FINAL_DEF)
	mkdir -p $(CLOCK_SLEW_WORK)
	status=0; for mode in func shift mbist; do \
	  $(foreach corner,slow typ fast,CLOCK_MODE=$$mode CLOCK_CORNER=$(corner) CLOCK_SDC_DIR=$(MODE_SDC_DIR) \
	    CLOCK_SPEF=$(FINAL_SPEF_$(corner)) $(CLOCK_SLEW) > $(CLOCK_SLEW_WORK)/$${mode}_$(corner).log || status=1; \
	    grep "^clock slew.*, limit " $(CLOCK_SLEW_WORK)/$${mode}_$(corner).log || status=1;) \
	done; \
	exit $$status

# The case adds a clock-path limit that the tree cannot meet, so the script
# must fail on it and name the pins over the limit.
clock-slew-cases: $(FINAL_DEF)
	CLOCK_MODE=func CLOCK_CORNER=typ CLOCK_SDC_DIR=$(FLOW_ROOT)/tests/cases/clock_slew CLOCK_SPEF=$(FINAL_SPEF_typ) $(CLOCK_SLEW) \
	  > $(FLOW_REPORTS)/clock_slew_case.txt; status=$$?; \
	grep "^clock slew" $(FLOW_REPORTS)/clock_slew_case.txt; \
	if [ $$status -eq 0 ] || ! grep -q "[1-9][0-9]* over$$" $(FLOW_REPORTS)/clock_slew_case.txt; then \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "1 passed, 0 failed"

# The flow extracts one SPEF, which every corner reads unless a corner is
# given its own.
FINAL_SPEF_slow ?= $(FINAL_SPEF)
FINAL_SPEF_typ ?= $(FINAL_SPEF)
FINAL_SPEF_fast ?= $(FINAL_SPEF)

# the specification's clock-tree targets per corner, in ns
CLOCK_INSERTION_TARGET ?= slow 1.85 typ 1.20 fast 0.85
CLOCK_SKEW_TARGET ?= slow 0.20 typ 0.15 fast 0.10
CLOCK_MACRO_OFFSET_TARGET ?= slow 0.10 typ 0.08 fast 0.06
# A grade whose macros are clocked ahead of the registers gives the window of
# their lead per corner instead, as "slow MIN MAX typ MIN MAX fast MIN MAX".
CLOCK_MACRO_WINDOW ?=
CLOCK_TREE_WORK ?= $(FLOW_REPORTS)/clock_tree
CLOCK_TREE = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) CLOCK_DEF=$(FINAL_DEF) CLOCK_MODE=func \
  CLOCK_SDC_DIR=$(MODE_SDC_DIR) $(PICTURE_EXE) -no_init -threads 2 -exit $(FLOW_ROOT)/scripts/clock_tree.tcl

# Only func is measured. Shift opens every clock gate, which moved no
# arrival of release 1.0 at any corner.
clock-tree: $(FINAL_DEF)
	mkdir -p $(CLOCK_TREE_WORK)
	status=0; \
	$(foreach corner,slow typ fast,CLOCK_CORNER=$(corner) CLOCK_SPEF=$(FINAL_SPEF_$(corner)) CLOCK_ARRIVALS=$(CLOCK_TREE_WORK)/$(corner)_arrivals.txt \
	  CLOCK_INSERTION_TARGET="$(CLOCK_INSERTION_TARGET)" CLOCK_SKEW_TARGET="$(CLOCK_SKEW_TARGET)" \
	  CLOCK_MACRO_OFFSET_TARGET="$(CLOCK_MACRO_OFFSET_TARGET)" CLOCK_MACRO_WINDOW="$(CLOCK_MACRO_WINDOW)" \
	  $(CLOCK_TREE) > $(CLOCK_TREE_WORK)/$(corner).log || status=1; \
	  grep "^clock tree" $(CLOCK_TREE_WORK)/$(corner).log || status=1;) \
	exit $$status

# Each case sets targets that the tree cannot meet, so the script must fail
# on exactly the figures that its expect line lists. The targets are cleared
# before a case is read, so that a window given to make never reaches a case
# that sets none.
CLOCK_TREE_CASES := $(sort $(wildcard $(FLOW_ROOT)/tests/cases/clock_tree/*.env))

clock-tree-cases: $(FINAL_DEF)
	mkdir -p $(CLOCK_TREE_WORK)
	passed=0; failed=0; \
	for env_file in $(CLOCK_TREE_CASES); do \
	  log=$(CLOCK_TREE_WORK)/case_$$(basename $$env_file .env).log; \
	  ( unset CLOCK_INSERTION_TARGET CLOCK_SKEW_TARGET CLOCK_MACRO_OFFSET_TARGET CLOCK_MACRO_WINDOW; \
	    set -a; . $$env_file; set +a; \
	    CLOCK_CORNER=slow CLOCK_SPEF=$(FINAL_SPEF_slow) $(CLOCK_TREE) ) > $$log; status=$$?; \
	  grep "^clock tree" $$log; \
	  expect=$$(sed -n 's/^# expect: //p' $$env_file); \
	  if [ $$status -ne 0 ] && [ -n "$$expect" ] && grep -qxF "clock tree: slow func fail on $$expect" $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "clock tree case $$(basename $$env_file): no fail on exactly $$expect"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# setup slack aim through hold cells, in ns, as the flow's hold repair keeps it
HOLD_SETUP_AIM ?= $(shell sed -n 's/^export HOLD_SETUP_AIM = //p' $(FLOW_DIR)/route.mk)
HOLD_COST_WORK ?= $(FLOW_REPORTS)/hold_cost
HOLD_COST = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) HOLD_DEF=$(FINAL_DEF) HOLD_SPEF=$(FINAL_SPEF_slow) \
  HOLD_SDC_DIR=$(MODE_SDC_DIR) $(PICTURE_EXE) -no_init -threads 2 -exit $(FLOW_ROOT)/scripts/hold_cost.tcl

hold-cost: $(FINAL_DEF)
	mkdir -p $(HOLD_COST_WORK)
	status=0; for mode in func shift mbist; do \
	  HOLD_MODE=$$mode HOLD_SETUP_AIM="$(HOLD_SETUP_AIM)" $(HOLD_COST) > $(HOLD_COST_WORK)/$$mode.log || status=1; \
	  grep "^hold cost" $(HOLD_COST_WORK)/$$mode.log || status=1; \
	done; \
	exit $$status

# The case aims above the worst setup slack through any hold cell, so the
# script must fail and name that cell.
hold-cost-cases: $(FINAL_DEF)
	mkdir -p $(HOLD_COST_WORK)
	HOLD_MODE=func HOLD_SETUP_AIM="$$(cat $(FLOW_ROOT)/tests/cases/hold_cost/aim.txt)" $(HOLD_COST) \
	  > $(HOLD_COST_WORK)/case.log; status=$$?; \
	grep "^hold cost" $(HOLD_COST_WORK)/case.log; \
	if [ $$status -eq 0 ] || ! grep -q "^hold cost: func below the aim, hold" $(HOLD_COST_WORK)/case.log; then \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "1 passed, 0 failed"

# Fill goes into the GDS alone, and the extraction reads only the database.
# So the fill shapes of the final GDS join a copy of the routed design as
# grounded metal, which is the most that floating fill can add, and each mode
# is timed with and without them. With FILL_GDS empty, every signal wire gets
# the specification's per-layer bound on the fill's capacitance instead.
FILL_WORK ?= $(FLOW_REPORTS)/fill_timing
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_CAPS ?=
FILL_GDS ?= $(FINAL_GDS)
FILL_TIMING = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
  $(PICTURE_EXE) -no_init -exit $(FLOW_ROOT)/scripts/fill_timing.tcl
FILL_PARASITICS = python3 $(FLOW_ROOT)/scripts/fill_parasitics.py --fill $(FLOW_DIR)/fill.py --rules $(RCX_RULES)
FILLED_DEF = $(if $(FILL_GDS),$(FILL_WORK)/filled.def,$(FINAL_DEF))
FILLED_RULES = $(if $(FILL_GDS),$(RCX_RULES),$(FILL_WORK)/fill.rules)

fill-timing: $(FINAL_DEF) $(FINAL_GDS)
	mkdir -p $(FILL_WORK)
	$(FILL_PARASITICS) $(if $(FILL_CAPS),--caps $(FILL_CAPS)) \
	  --out-rules $(FILL_WORK)/fill.rules --out-caps $(FILL_WORK)/fill_caps.txt
	$(if $(FILL_GDS),$(FILL_PARASITICS) --gds $(FILL_GDS) --design $(FINAL_DEF) --out-design $(FILLED_DEF))
	FILL_DEF=$(FINAL_DEF) FILL_RULES=$(RCX_RULES) FILL_SPEF=$(FILL_WORK)/plain.spef FILL_CORNER=slow \
	  $(FILL_TIMING) > $(FILL_WORK)/plain.log & plain=$$!; \
	FILL_DEF=$(FILLED_DEF) FILL_RULES=$(FILLED_RULES) FILL_SPEF=$(FILL_WORK)/filled.spef FILL_CORNER=slow \
	  $(FILL_TIMING) > $(FILL_WORK)/filled.log && wait $$plain
	$(FILL_PARASITICS) --design $(FINAL_DEF) --plain $(FILL_WORK)/plain.spef --filled $(FILL_WORK)/filled.spef \
	  $(if $(FILL_GDS),,--caps $(FILL_WORK)/fill_caps.txt)
	status=0; for mode in func shift mbist; do \
	  runs=""; \
	  for run in slow_plain slow_filled fast_plain fast_filled; do \
	    FILL_DEF=$(FINAL_DEF) FILL_MODE=$$mode FILL_CORNER=$${run%_*} FILL_KIND=$${run#*_} \
	      FILL_SPEF=$(FILL_WORK)/$${run#*_}.spef FILL_SDC_DIR=$(MODE_SDC_DIR) \
	      FILL_PATHS=$(FILL_WORK)/$${mode}_$$run.rpt $(FILL_TIMING) > $(FILL_WORK)/$${mode}_$$run.log & \
	    runs="$$runs $$!"; \
	  done; \
	  for run in $$runs; do wait $$run || status=1; done; \
	  for run in slow_plain slow_filled fast_plain fast_filled; do \
	    grep "^fill timing" $(FILL_WORK)/$${mode}_$$run.log || status=1; \
	  done; \
	done; \
	exit $$status

# the per-layer bound, which assumes fill beside both sides of every wire
fill-timing-bound: $(FINAL_DEF)
	$(MAKE) fill-timing FILL_GDS= FILL_WORK=$(FILL_WORK)/bound

# The case puts 1 fF/um of fill on every layer, which no path of the design
# can carry, so the script must fail on it with a negative slack.
fill-timing-cases: $(FINAL_DEF)
	mkdir -p $(FILL_WORK)/case
	$(FILL_PARASITICS) --caps $(FLOW_ROOT)/tests/cases/fill_timing/inflated.txt \
	  --out-rules $(FILL_WORK)/case/fill.rules
	FILL_DEF=$(FINAL_DEF) FILL_RULES=$(FILL_WORK)/case/fill.rules FILL_SPEF=$(FILL_WORK)/case/filled.spef \
	  FILL_CORNER=slow $(FILL_TIMING) > $(FILL_WORK)/case/extract.log
	FILL_DEF=$(FINAL_DEF) FILL_MODE=func FILL_CORNER=slow FILL_KIND=inflated FILL_SPEF=$(FILL_WORK)/case/filled.spef \
	  FILL_SDC_DIR=$(MODE_SDC_DIR) FILL_PATHS=$(FILL_WORK)/case/func_slow.rpt $(FILL_TIMING) \
	  > $(FILL_WORK)/case/func_slow.log; status=$$?; \
	grep "^fill timing" $(FILL_WORK)/case/func_slow.log; \
	if [ $$status -eq 0 ] || ! grep -q "worst slack -" $(FILL_WORK)/case/func_slow.log; then \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "1 passed, 0 failed"

# worst paths by stage of the pipeline, on a saved database with estimated
# wires
STAGE_ODB ?= $(FLOW_RESULTS)/3_place.odb
STAGE_WORK ?= $(FLOW_REPORTS)/stage_paths
STAGE_MACRO_LEAD ?= 0
STAGE_SPEF_DIR ?=

stage-paths:
	set -o pipefail; for mode in func mbist; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/stage_paths.tcl RUN_LOG_NAME_STEM=stage_paths_$$mode \
	    STAGE_ODB=$(STAGE_ODB) STAGE_MODE=$$mode STAGE_SDC_DIR=$(MODE_SDC_DIR) STAGE_WORK=$(STAGE_WORK) \
	    STAGE_MACRO_LEAD=$(STAGE_MACRO_LEAD) STAGE_SPEF_DIR=$(STAGE_SPEF_DIR) | grep "^stage paths" || exit 1; \
	done

.PHONY: stage-paths

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_STAMPS)
	rm -f $(FLOW_DEF) $(FLOW_NETLIST) $(FLOW_PICTURE) $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_PICTURE)
