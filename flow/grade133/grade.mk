# the 133 MHz grade, a layout of the same RTL at 7.5 ns in the 120 MHz
# part's outline
GRADE_DIR := flow/grade133
GRADE_WORK := build/grade133
GRADE_SDC_DIR := constraints/grade133
GRADE_SYNTH := $(GRADE_WORK)/synth/vologda_l1d.v
GRADE_FLOW_WORK := $(abspath $(GRADE_WORK))/flow
GRADE_RESULTS := $(GRADE_FLOW_WORK)/results/$(FLOW_STAGE)
GRADE_REPORTS := $(GRADE_FLOW_WORK)/reports/$(FLOW_STAGE)
GRADE_SIGNOFF_CONFIG := signoff/vologda_l1d_133.toml
GRADE_SIGNOFF_OUT := $(SIGNOFF_OUT)/vologda_l1d_133
GRADE_SIGNOFF_RUN = signoff run $(GRADE_SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# The flow copies its constraints into its results folder, where the grade's
# file could not find the shared one that it reads, so the flow gets both in
# one file.
GRADE_FLOW_SDC := $(GRADE_WORK)/vologda_l1d.sdc

$(GRADE_FLOW_SDC): $(GRADE_SDC_DIR)/vologda_l1d.sdc constraints/vologda_l1d.sdc
	mkdir -p $(GRADE_WORK)
	{ grep -v "^source .*vologda_l1d.sdc" $<; cat constraints/vologda_l1d.sdc; } > $@

# The macros' clock leads the mean of their registers' clocks by a window of
# each corner, which the specification derives.
GRADE_CLOCK_WINDOW := slow 0.30 1.00 typ 0.00 1.00 fast 0.00 1.00

# every make of the grade's layout runs with these
GRADE_SYNTHESIS = SYNTH_DIR=$(GRADE_WORK)/synth SYNTH_SOURCES="$(TEST_RTL)" SYNTH_SDC=$(GRADE_SDC_DIR)/vologda_l1d.sdc
GRADE_FLOW = $(GRADE_SYNTHESIS) FLOW_WORK=$(GRADE_FLOW_WORK) FLOW_CONFIG=$(abspath $(GRADE_DIR))/config.mk \
  FLOW_EXTRA_SOURCES=$(abspath $(GRADE_DIR))/config.mk \
  FLOW_TREE_SOURCES="$(foreach script,macro_branch pre_tree tree_repair,$(abspath $(GRADE_DIR))/$(script).tcl) $(abspath $(GRADE_DIR))/route.mk" \
  FLOW_SDC_FILE=$(abspath $(GRADE_FLOW_SDC)) MODE_SDC_DIR=$(abspath $(GRADE_SDC_DIR)) \
  SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) EQCHECK_DIR=$(GRADE_WORK)/eqcheck \
  EQCHECK_DESIGN=$(GRADE_DIR)/design.json CLOCK_MACRO_WINDOW="$(GRADE_CLOCK_WINDOW)" METAL5_FILL=
GRADE_TESTS = $(GRADE_FLOW) \
  SCAN_DIR=$(GRADE_WORK)/scan XCHECK_DIR=$(GRADE_WORK)/xcheck BIST_DIR=$(GRADE_WORK)/bist PIN_DIR=$(GRADE_WORK)/pins

# the grade's final layout comes out of its skew stage
include $(GRADE_DIR)/skew.mk
GRADE_DEF := $(SKEW_DEF)
GRADE_NETLIST := $(SKEW_RESULTS)/6_final.v
GRADE_LAYOUT = -o $(SKEW_DEF) -o $(SKEW_GDS) FINAL_DEF=$(SKEW_DEF) FINAL_GDS=$(SKEW_GDS) \
  FINAL_SPEF=$(SKEW_RESULTS)/6_final.spef FLOW_RESULTS=$(SKEW_RESULTS) FLOW_REPORTS=$(SKEW_REPORTS)
GRADE_HANDOFF = HANDOFF_DIR=$(GRADE_WORK)/handoff HANDOFF_WORK=$(GRADE_WORK)/handoff_work HANDOFF_SDC_SUBDIR=grade133 \
  HANDOFF_ODB=$(SKEW_RESULTS)/6_final.odb HANDOFF_SPEF=$(SKEW_RESULTS)/6_final.spef HANDOFF_GDS=$(SKEW_GDS)
GRADE_SIGNOFF_PARASITICS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
  FINAL_SPEF_$(firstword $(subst _, ,$(corner)))=$(abspath $(GRADE_SIGNOFF_OUT))/parasitics/$(corner).spef)

grade133-synth:
	$(MAKE) --no-print-directory synth $(GRADE_SYNTHESIS)

# flow through placement with the floorplan checks, equivalence of the placed
# netlist and the early sign-off, for every landing
grade133-place: $(GRADE_FLOW_SDC)
	$(MAKE) --no-print-directory flow-ci $(GRADE_FLOW)

grade133-equivalence: grade133-place
	$(MAKE) --no-print-directory equivalence $(GRADE_FLOW) PLACED_NETLIST=$(GRADE_FLOW_WORK)/vologda_l1d_placed.v

grade133-early: grade133-place
	$(GRADE_SIGNOFF_RUN) --early $(GRADE_FLOW_WORK)/vologda_l1d_placed.def --out $(SIGNOFF_OUT)/grade133_early

# the placed design's worst paths by stage of the pipeline
grade133-stages: grade133-place
	$(MAKE) --no-print-directory stage-paths $(GRADE_FLOW)

# layout to the filled GDS and the skew stage; the flow's stages are not
# safe under make -j
grade133: $(GRADE_FLOW_SDC)
	$(MAKE) --no-print-directory -j1 flow-final $(GRADE_FLOW)
	$(MAKE) --no-print-directory -j1 $(SKEW_DEF) $(GRADE_FLOW)

# one stage of the flow, such as grade133-flow-cts
grade133-flow-%: $(GRADE_FLOW_SDC)
	$(MAKE) --no-print-directory -j1 flow-$* $(GRADE_FLOW)

# any other target of the flow's makefile on the grade's build, such as
# grade133-do-clock-tree
grade133-do-%: $(GRADE_FLOW_SDC)
	$(MAKE) --no-print-directory $* $(GRADE_FLOW)

# the project's checks on the grade's layout, with the views and tests of
# the patched design
grade133-checks: grade133
	$(MAKE) --no-print-directory flow-routed-picture handoff handoff-cases $(GRADE_FLOW) $(GRADE_LAYOUT) $(GRADE_HANDOFF)
	python3 scripts/power_taps.py --def $(GRADE_DEF) --lines flow/supply_lines.txt --out signoff/power_sources_133.toml
	$(MAKE) --no-print-directory $(GRADE_FLOW) $(GRADE_LAYOUT) layout-check fill-timing fill-timing-cases \
	  POWER_SOURCES=$(abspath signoff/power_sources_133.toml)
	$(MAKE) --no-print-directory $(GRADE_TESTS) scan-shift scan-shift-cases xcheck-layout xcheck LAYOUT_NETLIST=$(GRADE_NETLIST)
	$(MAKE) --no-print-directory $(GRADE_TESTS) bist bist-synth BIST_NETLIST=$(GRADE_NETLIST) BIST_SYNTH_NETLIST=$(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_TESTS) pin-check
	$(MAKE) --no-print-directory $(GRADE_TESTS) pin-check-netlist PIN_NETLIST=$(GRADE_SYNTH)
	$(MAKE) --no-print-directory $(GRADE_TESTS) pin-check-netlist PIN_NETLIST=$(GRADE_NETLIST)

# --record for the grade's run
GRADE_SIGNOFF_RECORD ?=

# the grade's sign-off, then the clock-slew, clock-tree and hold-cell checks
# on its parasitics, each run even where one before it fails
grade133-signoff-run: grade133
	$(GRADE_SIGNOFF_RUN) $(GRADE_SIGNOFF_RECORD) --out $(GRADE_SIGNOFF_OUT)
	status=0; \
	for check in clock-slew clock-slew-cases clock-tree clock-tree-cases hold-cost hold-cost-cases; do \
	  $(MAKE) --no-print-directory $(GRADE_FLOW) $(GRADE_LAYOUT) $$check $(GRADE_SIGNOFF_PARASITICS) || status=1; \
	done; \
	exit $$status

grade133-signoff:
	$(MAKE) -j1 grade133
	$(MAKE) -j2 grade133-checks grade133-signoff-run

# the grade's release run on the same build
grade133-release: grade133
	$(GRADE_SIGNOFF_RUN) --release --out $(SIGNOFF_OUT)/grade133_release

# lock, design and bench of the grade at 7.5 ns, which CI leaves out for time
grade133-function:
	$(GRADE_SIGNOFF_RUN) --only lock,design,bench --out $(SIGNOFF_OUT)/grade133_function

.PHONY: grade133-synth grade133-place grade133-equivalence grade133-early grade133-stages grade133
.PHONY: grade133-checks grade133-signoff-run grade133-signoff grade133-release grade133-function
