# Release 1.2: a metal-only change of R12's final database, on its spare cells
ECO_WORK := build/eco1
ECO_SRC := $(ECO_WORK)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')
ECO_SYNTH := $(ECO_WORK)/synth/vologda_l1d.v
ECO_STAGE := ihp-sg13g2/vologda_l1d/eco1
ECO_RESULTS := $(FLOW_WORK)/results/$(ECO_STAGE)
ECO_REPORTS := $(FLOW_WORK)/reports/$(ECO_STAGE)
ECO_DEF := $(ECO_WORK)/vologda_l1d_eco1.def
ECO_GDS := $(ECO_WORK)/vologda_l1d_eco1.gds
ECO_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_SPEF := $(ECO_RESULTS)/6_final.spef
ECO_START := $(FLOW_RESULTS)/6_final.odb
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ECO_LEFS = TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(foreach cell,512x64 512x16 64x64,$(ECO_SRAM_LEF)/RM_IHPSG13_1P_$(cell)_c2_bm_bist.lef)"
ECO_SESSION = $(OPENROAD_EXE) -no_init -threads $(PNR_THREADS) -exit

eco_stamp = mkdir -p $(dir $@) && sha256sum $(1) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patched RTL and testbench, on a copy of the frozen ones
$(ECO_SRC)/stamp.sha256: FORCE
	@$(call eco_stamp,$(ECO_PATCHES) rtl/* tb/*)

$(ECO_SRC)/patched: $(ECO_SRC)/stamp.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO_SRC)/patched

# synthesis of the patched RTL, the reference for equivalence, which is
# redone when the content of its sources changes
eco1-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_WORK)/synth SYNTH_SOURCES="$(ECO_RTL)"

# The mapping reads R12's routed netlist and database. Nets are found by
# their function, and cells by their register names and spare groups.
$(ECO_WORK)/stamps/connect.sha256: $(FINAL_DEF) FORCE
	@$(call eco_stamp,$(ECO_START) $(FLOW_RESULTS)/6_final.v eco/nets.py eco/connect.tcl)

$(ECO_WORK)/patched.def: $(ECO_WORK)/stamps/connect.sha256
	python3 eco/nets.py --netlist $(FLOW_RESULTS)/6_final.v --liberty $(ECO_LIBERTY) --out $(ECO_WORK)/nets.tcl
	ECO_START=$(ECO_START) ECO_NETS=$(ECO_WORK)/nets.tcl ECO_RECORD=$(ECO_WORK)/mapping.txt \
	  ECO_CHANGED=$(ECO_WORK)/changed.txt ECO_GROWN=$(ECO_WORK)/grown.txt ECO_PATCHED_DEF=$@.new \
	  $(ECO_SESSION) eco/connect.tcl > $(ECO_WORK)/connect.log 2>&1 || { tail -n 5 $(ECO_WORK)/connect.log; exit 1; }
	grep "^eco connect" $(ECO_WORK)/connect.log
	mv $@.new $@

# The changed nets are routed in a session of their own, and only their
# wiring goes back into the patched DEF.
$(ECO_WORK)/stamps/route.sha256: $(ECO_WORK)/patched.def FORCE
	@$(call eco_stamp,$(ECO_WORK)/patched.def $(ECO_WORK)/changed.txt $(ECO_WORK)/grown.txt eco/route.tcl eco/splice.py)

$(ECO_WORK)/spliced.def: $(ECO_WORK)/stamps/route.sha256
	$(ECO_LEFS) ECO_PATCHED_DEF=$(ECO_WORK)/patched.def ECO_CHANGED=$(ECO_WORK)/changed.txt ECO_GROWN=$(ECO_WORK)/grown.txt \
	  ECO_REROUTED=$(ECO_WORK)/rerouted.txt ECO_ANCHORS=$(ECO_WORK)/anchors.txt ECO_DRC=$(ECO_WORK)/route_drc.rpt ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
	  $(ECO_SESSION) eco/route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail -n 5 $(ECO_WORK)/route.log; exit 1; }
	grep "^eco route" $(ECO_WORK)/route.log
	python3 eco/splice.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def --branches $(ECO_WORK)/grown.txt --anchors $(ECO_WORK)/anchors.txt \
	  --nets $(ECO_WORK)/rerouted.txt --drc $(ECO_WORK)/route_drc.rpt --out $@.new
	mv $@.new $@

# The spliced DEF becomes the filled database of a flow variant, whose final
# stage writes the netlist, the parasitics and the GDS.
$(ECO_WORK)/stamps/final.sha256: $(ECO_WORK)/spliced.def FORCE
	@$(call eco_stamp,$(ECO_WORK)/spliced.def eco/load.tcl)

$(ECO_RESULTS)/6_final.gds: $(ECO_WORK)/stamps/final.sha256
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ECO_LEFS) ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(ECO_SESSION) eco/load.tcl > $(ECO_WORK)/load.log 2>&1 || { tail -n 5 $(ECO_WORK)/load.log; exit 1; }
	$(ORFS) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds

# Metal fill is drawn again on Metal1 to Metal4 alone, and the released fill
# of the substrate, Metal5 and the top metals is kept.
$(ECO_WORK)/stamps/fill.sha256: $(ECO_RESULTS)/6_final.gds FORCE
	@$(call eco_stamp,$(ECO_RESULTS)/6_final.gds $(FINAL_GDS) $(FLOW_DIR)/fill.py eco/keep_fill.py $(FLOW_DIR)/supply_lines.txt)

$(ECO_DEF) $(ECO_GDS) &: $(ECO_WORK)/stamps/fill.sha256
	mkdir -p $(ECO_REPORTS)
	cp $(ECO_RESULTS)/6_final.def $(ECO_DEF)
	$(KLAYOUT_EXE) -b -r $(FLOW_DIR)/fill.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_WORK)/metal_fill.gds \
	  -rd lines=$(FLOW_DIR)/supply_lines.txt -rd report=$(ECO_REPORTS)/fill.txt -rd layers=Metal1,Metal2,Metal3,Metal4
	$(KLAYOUT_EXE) -b -r eco/keep_fill.py -rd input=$(ECO_WORK)/metal_fill.gds -rd frozen=$(FINAL_GDS) \
	  -rd output=$(ECO_GDS) -rd report=$(ECO_REPORTS)/fill.txt
	rm $(ECO_WORK)/metal_fill.gds

eco1: $(ECO_DEF) $(ECO_GDS) eco1-synth

.PHONY: eco1-src eco1-synth eco1

# the project's checks on R13, with the views and tests of the patched design
ECO_LAYOUT = -o $(ECO_DEF) -o $(ECO_GDS) FINAL_DEF=$(ECO_DEF) FINAL_GDS=$(ECO_GDS) FINAL_SPEF=$(ECO_SPEF) \
  FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS)
ECO_TESTS = -o $(ECO_SYNTH) TEST_RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)" SYNTH_NETLIST=$(ECO_SYNTH) \
  LAYOUT_NETLIST=$(ECO_NETLIST) SCAN_DIR=$(ECO_WORK)/scan XCHECK_DIR=$(ECO_WORK)/xcheck \
  BIST_DIR=$(ECO_WORK)/bist PIN_DIR=$(ECO_WORK)/pins
ECO_HANDOFF = -o $(ECO_GDS) HANDOFF_DIR=$(ECO_WORK)/handoff HANDOFF_WORK=$(ECO_WORK)/handoff_work \
  HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_SPEF=$(ECO_SPEF) HANDOFF_GDS=$(ECO_GDS)
ECO_SIGNOFF_CONFIG := signoff/vologda_l1d_eco1.toml
ECO_SIGNOFF_PARASITICS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
  FINAL_SPEF_$(firstword $(subst _, ,$(corner)))=$(abspath $(SIGNOFF_OUT))/vologda_l1d_eco1/parasitics/$(corner).spef)

eco1-checks: eco1
	mkdir -p $(ECO_REPORTS)
	cp $(FLOW_REPORTS)/outline.txt $(ECO_REPORTS)/outline.txt
	$(MAKE) $(ECO_LAYOUT) layout-check clock-slew clock-slew-cases fill-timing
	$(MAKE) $(ECO_TESTS) scan-shift scan-shift-cases xcheck-layout xcheck
	$(MAKE) $(ECO_TESTS) bist bist-synth BIST_NETLIST=$(ECO_NETLIST) BIST_SYNTH_NETLIST=$(ECO_SYNTH)
	$(MAKE) $(ECO_TESTS) pin-check
	$(MAKE) $(ECO_TESTS) pin-check-netlist PIN_NETLIST=$(ECO_SYNTH)
	$(MAKE) $(ECO_TESTS) pin-check-netlist PIN_NETLIST=$(ECO_NETLIST)
	$(MAKE) $(ECO_HANDOFF) handoff handoff-cases

# --record for R13's run alone, since R12's runs beside it
ECO_SIGNOFF_RECORD ?=

# R13's own sign-off, then the clock-tree and hold-cell checks on its
# parasitics. It runs beside the project's checks once R13 is built.
eco1-signoff-run: eco1
	signoff run $(ECO_SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(ECO_SIGNOFF_RECORD) \
	  --out $(SIGNOFF_OUT)/vologda_l1d_eco1
	$(MAKE) $(ECO_LAYOUT) clock-tree clock-tree-cases hold-cost hold-cost-cases $(ECO_SIGNOFF_PARASITICS)

eco1-signoff:
	$(MAKE) -j1 eco1
	$(MAKE) -j2 eco1-checks eco1-signoff-run

# design and bench of the patched RTL, for every landing
eco1-function: eco1-src
	signoff run $(ECO_SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --only design,bench \
	  --out $(SIGNOFF_OUT)/eco1_function

.PHONY: eco1-checks eco1-signoff eco1-signoff-run eco1-function
