SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

SIGNOFF_CONFIG := signoff/vologda_l1d.toml
SIGNOFF_OUT := build/signoff
# cores for a sign-off run; empty takes them all
SIGNOFF_JOBS ?=
# --record writes the run's main figures to runs/signoff.csv
SIGNOFF_RECORD ?=
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

include tools/synth.mk
include tools/sim.mk
include tools/pnr.mk
include flow/flow.mk
include flow/handoff.mk
include tests/tests.mk
include flow/grade133/grade.mk
-include model/model.mk

help:
	@echo "make test       checks of every landing (function, placement, equivalence, early sign-off, scan, resets)"
	@echo "make function   sign-off function checks: lock, design, bench, mutants"
	@echo "make synth      synthesized netlist"
	@echo "make place      flow through global and detailed placement, with the project's checks"
	@echo "make equivalence placed netlist against the RTL"
	@echo "make early      early sign-off of the placed design"
	@echo "make scan-shift scan shift through every chain of the layout netlist"
	@echo "make xcheck     four-state check of the control outputs after reset"
	@echo "make bist       memory BIST run of the testbench on the routed netlist"
	@echo "make pin-check  checks at the macro and clock-gate pins during the testbench's runs"
	@echo "make handoff    hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and their check"
	@echo "make signoff    the 120 MHz part and the 133 MHz grade to the filled GDS, the project's checks on them, their sign-off runs in turn and each verdict"
	@echo "make grade133   the 133 MHz grade's layout to the filled GDS, with its register skew stage"
	@echo "make grade133-signoff the project's checks and the whole sign-off of the grade"
	@echo "make grade133-release the grade's release run of the sign-off, on the same build"
	@echo "make align-cases test=repeat_flag at 7.5 ns with and without the alignment search"
	@echo "make grade133-stages worst placed paths of the grade by pipeline stage"
	@echo "make model      protocol models (outside CI)"
	@echo "make mutant-proof proof that mutant 19 (hit_way without reset) is equivalent (outside CI)"

# function checks on the RTL and the testbench, with coverage from RTL freeze on
function:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# flow through placement, with the floorplan and scan checks
place: flow-ci

# constraints and placement before routing
early: place
	$(SIGNOFF_RUN) --early $(FLOW_DEF) --out $(SIGNOFF_OUT)/early

# whole sign-off from a clean checkout: layout to the filled GDS, the
# project's own checks on it, then every check of the sign-off command
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v

# The clock-slew, clock-tree and hold-cell checks read the sign-off's own
# extraction of each corner, which the flow's single SPEF underestimates at
# the slow corner.
SIGNOFF_PARASITICS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
  FINAL_SPEF_$(firstword $(subst _, ,$(corner)))=$(abspath $(SIGNOFF_OUT))/vologda_l1d/parasitics/$(corner).spef)

# The two layouts are built one after another, since the flow's stages are
# not safe under make -j. Their project checks then run side by side, and
# their sign-off runs take turns, because two runs beside the checks
# overflow the machine's memory. Each check and run goes on past a failure,
# and the levels' verdicts are listed at the end.
SIGNOFF_LEVELS := vologda_l1d_133 vologda_l1d

signoff:
	$(MAKE) -j1 flow-final
	$(MAKE) -j1 grade133
	status=0; \
	$(MAKE) -k -j2 signoff-120-checks grade133-checks || status=1; \
	for run in grade133-signoff-run signoff-120-run; do \
	  $(MAKE) $$run || status=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  python3 scripts/signoff_verdict.py $(SIGNOFF_OUT)/$$level/report.json || status=1; \
	done; \
	exit $$status

signoff-133: grade133
	$(MAKE) grade133-signoff

signoff-120: flow-final
	$(MAKE) -j2 signoff-120-checks signoff-120-run

signoff-120-checks: flow-final flow-routed-picture handoff handoff-cases
	python3 scripts/power_taps.py --def $(FINAL_DEF) --lines flow/supply_lines.txt --out signoff/power_sources.toml
	$(MAKE) layout-check layout-cases fill-timing fill-timing-cases
	$(MAKE) scan-shift scan-shift-cases xcheck-layout LAYOUT_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck xcheck-cases
	$(MAKE) bist bist-cases bist-synth BIST_NETLIST=$(FINAL_NETLIST)
	$(MAKE) pin-check pin-check-cases
	$(MAKE) pin-check-netlist PIN_NETLIST=$(SYNTH_NETLIST)
	$(MAKE) pin-check-netlist PIN_NETLIST=$(FINAL_NETLIST)

# the 120 MHz part's sign-off, then the clock-slew, clock-tree and hold-cell
# checks on its parasitics, each run even where one before it fails
signoff-120-run: flow-final
	$(SIGNOFF_RUN) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/vologda_l1d
	$(MAKE) -k clock-slew clock-slew-cases clock-tree clock-tree-cases hold-cost hold-cost-cases $(SIGNOFF_PARASITICS)

# the 120 MHz part's release run on the same build
signoff-120-release: flow-final
	$(SIGNOFF_RUN) --release --out $(SIGNOFF_OUT)/vologda_l1d_release

# the landing checks
test: function place equivalence early scan-shift xcheck bist-placed xcheck-layout pin-check pin-check-cases reg-cdc-reset reg-cdc-reset-cases \
  align-cases grade133-place grade133-equivalence grade133-early

bist-placed: place
	$(MAKE) bist BIST_NETLIST=$(FLOW_NETLIST)

.PHONY: help function place early signoff signoff-120 signoff-120-checks signoff-120-run signoff-120-release signoff-133 test bist-placed
