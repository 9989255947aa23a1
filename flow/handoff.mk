HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(FINAL_SPEF)
HANDOFF_GDS ?= $(FINAL_GDS)
# constraints of the modes, under constraints/ (empty for the 120 MHz ones)
HANDOFF_SDC_SUBDIR ?=
HANDOFF_SDC_DIR := $(patsubst %/,%,constraints/$(HANDOFF_SDC_SUBDIR))
HANDOFF_SDC_FILES = $(sort $(wildcard constraints/*.sdc $(HANDOFF_SDC_DIR)/*.sdc))
HANDOFF_UNDRIVEN := $(patsubst %/,%,$(HANDOFF_WORK)/undriven/$(HANDOFF_SDC_SUBDIR))

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift mbist
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_DIR)/vologda_l1d.lef $(HANDOFF_DIR)/vologda_l1d.v
HANDOFF_VIEWS := $(HANDOFF_DIR)/vologda_l1d.gds $(HANDOFF_DIR)/vologda_l1d.spef $(HANDOFF_LAYOUT_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vologda_l1d_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/vologda_l1d_$(mode).sdc)

HANDOFF_LINES := flow/supply_lines.txt
HANDOFF_SESSION = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
  HANDOFF_LINES=$(abspath $(HANDOFF_LINES)) \
  HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) $(OPENROAD_EXE) -no_init -no_splash -threads $(PNR_THREADS) \
  -exit flow/handoff_views.tcl

# A stamp is rewritten only when the content of its files changes, so the
# views follow the final layout's content and not its date. The GDS
# prerequisite brings the layout up to date first.
handoff_stamp = mkdir -p $(HANDOFF_WORK) && sha256sum $(1) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_WORK)/layout.sha256: $(HANDOFF_GDS) FORCE
	$(call handoff_stamp,$(HANDOFF_ODB) flow/handoff_views.tcl $(HANDOFF_LINES))

$(HANDOFF_WORK)/timing.sha256: $(HANDOFF_GDS) FORCE
	$(call handoff_stamp,$(HANDOFF_ODB) $(HANDOFF_SPEF) flow/handoff_views.tcl $(HANDOFF_SDC_FILES))

$(HANDOFF_WORK)/gds.sha256: $(HANDOFF_GDS) FORCE
	$(call handoff_stamp,$(HANDOFF_GDS))

$(HANDOFF_WORK)/spef.sha256: $(HANDOFF_GDS) FORCE
	$(call handoff_stamp,$(HANDOFF_SPEF))

# filled GDS and nominal parasitics, as the flow wrote them
$(HANDOFF_DIR)/vologda_l1d.gds: $(HANDOFF_WORK)/gds.sha256
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/vologda_l1d.spef: $(HANDOFF_WORK)/spef.sha256
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF) $@

# abstract and netlist
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_WORK)/layout.sha256
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$(HANDOFF_DIR)/vologda_l1d.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/vologda_l1d.v \
	  $(HANDOFF_SESSION) > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# The timing models read the func constraints without their input drivers,
# because a driver in the constraints would be counted into every arc of the
# model and again by the chip's own driver.
$(HANDOFF_UNDRIVEN)/func.sdc: $(HANDOFF_WORK)/timing.sha256
	mkdir -p $(HANDOFF_UNDRIVEN)
	for file in $(HANDOFF_SDC_FILES); do \
	  sed '/set_driving_cell/d' $$file > $(HANDOFF_WORK)/undriven/$${file#constraints/}; \
	done
	! grep -l set_driving_cell $(HANDOFF_WORK)/undriven/*.sdc $(HANDOFF_UNDRIVEN)/*.sdc

$(HANDOFF_DIR)/vologda_l1d_%.lib: $(HANDOFF_WORK)/timing.sha256 $(HANDOFF_UNDRIVEN)/func.sdc
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=timing HANDOFF_CORNER=$(firstword $(subst _, ,$*)) HANDOFF_SDC=$(HANDOFF_UNDRIVEN)/func.sdc \
	  HANDOFF_OUTPUT=$@ $(HANDOFF_SESSION) > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

# constraints of each mode as timed on the final layout
$(HANDOFF_DIR)/vologda_l1d_%.sdc: $(HANDOFF_WORK)/timing.sha256
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=constraints HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$*.sdc HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_SESSION) > $(HANDOFF_WORK)/constraints_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/constraints_$*.log; exit 1; }

handoff: $(HANDOFF_VIEWS)
	python3 scripts/check_handoff.py --views $(HANDOFF_DIR) --lines $(HANDOFF_LINES)

# every faulty copy of the views must fail the check
handoff-cases: $(HANDOFF_VIEWS)
	python3 scripts/check_handoff.py --views $(HANDOFF_DIR) --lines $(HANDOFF_LINES) --cases tests/cases/handoff \
	  --work $(HANDOFF_WORK)/cases

FORCE:

.PHONY: handoff handoff-cases
