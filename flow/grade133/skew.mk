# Register skew stage of the grade: a change of clock leaves on the routed
# database, judged on the sign-off's extraction of each round's layout
SKEW_WORK := $(GRADE_WORK)/skew
SKEW_STAGE := ihp-sg13g2/vologda_l1d/skew
SKEW_RESULTS := $(GRADE_FLOW_WORK)/results/$(SKEW_STAGE)
SKEW_REPORTS := $(GRADE_FLOW_WORK)/reports/$(SKEW_STAGE)
SKEW_DEF := $(SKEW_WORK)/vologda_l1d_final.def
SKEW_GDS := $(SKEW_WORK)/vologda_l1d_final.gds
GRADE_ROUTED_DEF := $(GRADE_FLOW_WORK)/vologda_l1d_final.def
GRADE_ROUTED_GDS := $(GRADE_FLOW_WORK)/vologda_l1d_final.gds

# A register alone on its leaf that sets the skew at any corner gets the
# next cell of the ladder as its leaf driver. Each cell has the outline of
# sg13g2_buf_4, the tree's leaf buffer, so nothing moves. The margin keeps
# each corner's skew that far under its target.
SKEW_ROUNDS := 3
SKEW_MARGIN := 0.005
SKEW_LADDER := sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
SKEW_TARGET := slow 0.20 typ 0.15 fast 0.10

SKEW_SOURCES := $(GRADE_DIR)/skew.mk $(GRADE_DIR)/skew_eco.tcl $(GRADE_DIR)/skew_choose.py \
  scripts/clock_tree.tcl $(GRADE_SIGNOFF_CONFIG) signoff/vologda_l1d_133.limits.toml $(FLOW_DIR)/fill.py

# layout of a round: its database, final DEF and filled GDS
skew_round = $(SKEW_WORK)/round$(1)

$(SKEW_WORK)/stamp.sha256: $(GRADE_ROUTED_DEF) $(GRADE_ROUTED_GDS) FORCE
	@mkdir -p $(dir $@) && sha256sum $(GRADE_ROUTED_DEF) $(GRADE_ROUTED_GDS) $(GRADE_RESULTS)/6_1_fill.odb \
	  $(SKEW_SOURCES) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each round measures the layout before it and changes it only while a
# corner misses, up to SKEW_ROUNDS changes. The last layout is the grade's.
$(SKEW_DEF) $(SKEW_GDS) &: $(SKEW_WORK)/stamp.sha256
	rm -rf $(SKEW_WORK)/round* $(SKEW_RESULTS) $(SKEW_REPORTS)
	mkdir -p $(call skew_round,0) $(SKEW_REPORTS)
	ln -s $(abspath $(GRADE_ROUTED_DEF)) $(call skew_round,0)/final.def
	ln -s $(abspath $(GRADE_ROUTED_GDS)) $(call skew_round,0)/final.gds
	ln -s $(GRADE_RESULTS)/6_1_fill.odb $(call skew_round,0)/6_1_fill.odb
	round=0; \
	while true; do \
	  $(MAKE) --no-print-directory skew-measure SKEW_ROUND=$$round || exit 1; \
	  [ $$round -lt $(SKEW_ROUNDS) ] || break; \
	  python3 $(GRADE_DIR)/skew_choose.py --targets "$(SKEW_TARGET)" --margin $(SKEW_MARGIN) --ladder "$(SKEW_LADDER)" \
	    --arrivals $(foreach corner,slow typ fast,$(SKEW_WORK)/round$$round/clock_tree/$(corner)_arrivals.txt) \
	    --out $(SKEW_WORK)/round$$round/changes.txt || exit 1; \
	  [ -s $(SKEW_WORK)/round$$round/changes.txt ] || break; \
	  round=$$((round + 1)); \
	  $(MAKE) --no-print-directory skew-change SKEW_ROUND=$$round SKEW_BEFORE=$$((round - 1)) || exit 1; \
	done; \
	if [ $$round -eq 0 ]; then \
	  mkdir -p $(SKEW_RESULTS) && cp $(foreach kind,odb def v spef sdc gds,$(GRADE_RESULTS)/6_final.$(kind)) $(SKEW_RESULTS)/; \
	fi; \
	echo "skew stage: layout of round $$round"; \
	cp $(SKEW_WORK)/round$$round/final.def $(SKEW_DEF).new && cp $(SKEW_WORK)/round$$round/final.gds $(SKEW_GDS)
	cp $(GRADE_REPORTS)/outline.txt $(SKEW_REPORTS)/
	mv $(SKEW_DEF).new $(SKEW_DEF)

# the sign-off's extraction of a round's layout, and its clock tree
SKEW_MEASURED = $(call skew_round,$(SKEW_ROUND))
SKEW_SIGNOFF_OUT = $(SIGNOFF_OUT)/grade133_skew_round$(SKEW_ROUND)

skew-measure:
	sed -e 's|^def = .*|def = "$(SKEW_MEASURED)/final.def"|' -e 's|^gds = .*|gds = "$(SKEW_MEASURED)/final.gds"|' \
	  $(GRADE_SIGNOFF_CONFIG) > $(SKEW_MEASURED)/vologda_l1d_133.toml
	signoff run $(SKEW_MEASURED)/vologda_l1d_133.toml --only parasitics --out $(SKEW_SIGNOFF_OUT)
	$(MAKE) --no-print-directory $(GRADE_FLOW) clock-tree -o $(SKEW_MEASURED)/final.def \
	  FINAL_DEF=$(SKEW_MEASURED)/final.def CLOCK_TREE_WORK=$(SKEW_MEASURED)/clock_tree \
	  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	    FINAL_SPEF_$(firstword $(subst _, ,$(corner)))=$(abspath $(SKEW_SIGNOFF_OUT))/parasitics/$(corner).spef) \
	  || echo "skew stage: round $(SKEW_ROUND) misses a clock-tree target"

# a round's change on the database of the round before it, then the final
# stage's netlist, parasitics and GDS, and the fill
skew-change:
	mkdir -p $(SKEW_RESULTS) $(SKEW_MEASURED)
	cp -L $(call skew_round,$(SKEW_BEFORE))/6_1_fill.odb $(SKEW_RESULTS)/6_1_fill.odb
	cp $(GRADE_RESULTS)/5_route.sdc $(GRADE_RESULTS)/6_1_fill.sdc $(SKEW_RESULTS)/
	$(ORFS) FLOW_VARIANT=skew run RUN_SCRIPT=$(abspath $(GRADE_DIR))/skew_eco.tcl RUN_LOG_NAME_STEM=6_0_skew_round$(SKEW_ROUND) \
	  SKEW_CHANGES=$(abspath $(call skew_round,$(SKEW_BEFORE)))/changes.txt > $(SKEW_MEASURED)/change.log 2>&1 \
	  || { tail -n 5 $(SKEW_MEASURED)/change.log; exit 1; }
	grep "^skew eco" $(SKEW_MEASURED)/change.log
	grep -q "^skew eco: .* cells changed" $(SKEW_MEASURED)/change.log
	cp $(SKEW_RESULTS)/6_1_fill.odb $(SKEW_MEASURED)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=skew do-6_final.sdc do-6_report do-gds
	cp $(SKEW_RESULTS)/6_final.def $(SKEW_MEASURED)/final.def
	$(KLAYOUT_EXE) -b -r $(FLOW_DIR)/fill.py -rd input=$(SKEW_RESULTS)/6_final.gds -rd output=$(SKEW_MEASURED)/final.gds \
	  -rd lines=$(FLOW_DIR)/supply_lines.txt -rd report=$(SKEW_MEASURED)/fill.txt

.PHONY: skew-measure skew-change
