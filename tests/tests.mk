KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
MEMORY_MODELS := $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_,\
  512x64_c2_bm_bist.v 512x16_c2_bm_bist.v 64x64_c2_bm_bist.v core_behavioral_bm_bist.v)
TEST_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST ?= build/synth/vologda_l1d.v

# The layout netlist is read where the flow left it and never rebuilt here.
# It becomes the routed netlist once the flow writes one.
LAYOUT_NETLIST ?= build/flow/vologda_l1d_placed.v

# scan shift through every chain
SCAN_DIR := build/scan
SCAN_BENCH := tests/scan/scan_shift_tb.sv
scan_shift = python3 scripts/scan_shift.py --netlist $(1) --log $(2) \
  --simulate "$(call simulate_netlist,scan_shift_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(1) $(SCAN_BENCH))"

scan-shift:
	mkdir -p $(SCAN_DIR)
	@$(call scan_shift,$(LAYOUT_NETLIST),$(SCAN_DIR)/scan_shift.log)

# every faulty netlist must fail
scan-shift-cases:
	mkdir -p $(SCAN_DIR)/cases
	@blind=0; \
	for recipe in tests/cases/scan/*.sed; do \
	  name=$$(basename $$recipe .sed); \
	  copy=$(SCAN_DIR)/cases/$$name.v; \
	  sed -f $$recipe $(LAYOUT_NETLIST) > $$copy || exit 1; \
	  if cmp -s $$copy $(LAYOUT_NETLIST); then echo "$$name: the recipe changes nothing"; blind=1; continue; fi; \
	  if $(call scan_shift,$$copy,$(SCAN_DIR)/cases/$$name.log) > $(SCAN_DIR)/cases/$$name.out; then \
	    echo "$$name: passed"; blind=1; \
	  else \
	    echo "$$name: failed as expected: $$(grep -m1 -E '^scan shift: |^chain .*[1-9][0-9]* wrong' $(SCAN_DIR)/cases/$$name.out)"; \
	  fi; \
	done; \
	if [ $$blind = 0 ]; then echo "SCAN SHIFT CASES PASS"; else echo "SCAN SHIFT CASES FAIL"; exit 1; fi

# control outputs after reset, from an all-X start
XCHECK_DIR := build/xcheck
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
xcheck_rtl = \
  --run rtl-func "$(call simulate,xcheck_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(1) $(XCHECK_BENCH),+test=func)" \
  --run rtl-mbist "$(call simulate,xcheck_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(1) $(XCHECK_BENCH),+test=mbist)"
xcheck_netlist = --needs $(1) \
  --run $(2)-func "$(call simulate_netlist,xcheck_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(1) $(XCHECK_BENCH),+test=func)" \
  --run $(2)-mbist "$(call simulate_netlist,xcheck_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(1) $(XCHECK_BENCH),+test=mbist)"

xcheck: $(SYNTH_NETLIST)
	@python3 scripts/xcheck.py --log-dir $(XCHECK_DIR) $(call xcheck_rtl,$(TEST_RTL)) $(call xcheck_netlist,$(SYNTH_NETLIST),synth)

xcheck-layout:
	@python3 scripts/xcheck.py --log-dir $(XCHECK_DIR) $(call xcheck_netlist,$(LAYOUT_NETLIST),layout)

# every faulty RTL must fail, each recipe applied to its file in a copy
xcheck-cases:
	mkdir -p $(XCHECK_DIR)/cases
	@blind=0; \
	for recipe in tests/cases/xcheck/*.sed; do \
	  name=$$(basename $$recipe .sed); \
	  copy=$(XCHECK_DIR)/cases/$$name; \
	  target=$${name%%.*}.sv; \
	  rm -rf $$copy; mkdir -p $$copy; cp rtl/*.sv $$copy/; \
	  sed -f $$recipe rtl/$$target > $$copy/$$target || exit 1; \
	  if cmp -s $$copy/$$target rtl/$$target; then echo "$$name: the recipe changes nothing"; blind=1; continue; fi; \
	  files=$$(echo $(TEST_RTL) | sed "s|rtl/|$$copy/|g"); \
	  if python3 scripts/xcheck.py --log-dir $$copy $(call xcheck_rtl,$$files) > $$copy/xcheck.out; then \
	    echo "$$name: passed"; blind=1; \
	  else \
	    echo "$$name: failed as expected: $$(grep -m1 'x check: ' $$copy/xcheck.out)"; \
	  fi; \
	done; \
	if [ $$blind = 0 ]; then echo "X CHECK CASES PASS"; else echo "X CHECK CASES FAIL"; exit 1; fi

# memory BIST run of the testbench on the routed and the synthesized netlist
BIST_DIR := build/bist
BIST_NETLIST ?= build/flow/results/ihp-sg13g2/vologda_l1d/base/6_final.v
BIST_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
BIST_SECONDS ?= 900
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bist_run = python3 scripts/bist_run.py --netlist $(1) --log $(2) --seconds $(BIST_SECONDS) \
  --simulate "$(call simulate_netlist,l1d_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(1) $(BENCH_FILES),+test=mbist)"

bist:
	@$(call bist_run,$(BIST_NETLIST),$(BIST_DIR)/final.log)

bist-synth: $(BIST_SYNTH_NETLIST)
	@$(call bist_run,$(BIST_SYNTH_NETLIST),$(BIST_DIR)/synth.log)

# every damaged netlist must make the bench report a fault, not merely stop the simulator
bist-cases:
	mkdir -p $(BIST_DIR)/cases
	@blind=0; \
	for recipe in tests/cases/bist/*.sed; do \
	  name=$$(basename $$recipe .sed); \
	  copy=$(BIST_DIR)/cases/$$name.v; \
	  sed -f $$recipe $(BIST_NETLIST) > $$copy || exit 1; \
	  if cmp -s $$copy $(BIST_NETLIST); then echo "$$name: the recipe changes nothing"; blind=1; continue; fi; \
	  out=$(BIST_DIR)/cases/$$name.out; \
	  $(call bist_run,$$copy,$(BIST_DIR)/cases/$$name.log) > $$out; \
	  reason=$$(grep -m1 '^bist: fail: ' $$out | cut -c13-); \
	  case "$$reason" in \
	    "the bench found"*) echo "$$name: failed as expected: $$reason";; \
	    "") if grep -q '^BIST PASS$$' $$out; then echo "$$name: passed"; else echo "$$name: no verdict in $$out"; fi; blind=1;; \
	    *) echo "$$name: failed without the bench noticing: $$reason"; blind=1;; \
	  esac; \
	done; \
	if [ $$blind = 0 ]; then echo "BIST CASES PASS"; else echo "BIST CASES FAIL"; exit 1; fi

# macro and clock-gate pins, checked by bound assertions during bench runs
PIN_DIR := build/pins
PIN_CHECK := tests/pins/macro_pins.sv
PIN_RUNS ?= mbist workload cases
PIN_NETLIST ?= $(SYNTH_NETLIST)

# $(call pin_runs,SIMULATION,LOG_DIR) stops at the first run that fails or
# whose log lacks the count of bound checkers
pin_runs = (mkdir -p $(2); \
  for run in $(PIN_RUNS); do \
    log=$(2)/$$run.log; \
    if $(1) +test=$$run > $$log 2>&1 && grep -q '^pin count: ' $$log; then \
      echo "$$run: pass, $$(grep -m1 -o 'pin count: .*' $$log)"; \
    else \
      echo "$$run: fail: $$(grep -m1 -o 'pin check: .*' $$log || echo see $$log)"; exit 1; \
    fi; \
  done)

pin-check:
	@$(call pin_runs,$(call simulate,l1d_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(TEST_RTL) $(BENCH_FILES) $(PIN_CHECK)),$(PIN_DIR)/rtl) \
	  && echo "PIN CHECK PASS" || { echo "PIN CHECK FAIL"; exit 1; }

# the netlist is read where synthesis or the flow left it and never rebuilt here
pin-check-netlist:
	@test -f $(PIN_NETLIST) || { echo "$(PIN_NETLIST) is missing"; exit 1; }
	@$(call pin_runs,$(call simulate_netlist,l1d_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(PIN_NETLIST) $(BENCH_FILES) $(PIN_CHECK)),$(PIN_DIR)/$(basename $(notdir $(PIN_NETLIST)))) \
	  && echo "PIN CHECK PASS" || { echo "PIN CHECK FAIL"; exit 1; }

# every faulty RTL must fail a pin check, each recipe applied to its file in a copy
pin-check-cases:
	mkdir -p $(PIN_DIR)/cases
	@blind=0; \
	for recipe in tests/cases/pins/*.sed; do \
	  name=$$(basename $$recipe .sed); \
	  copy=$(PIN_DIR)/cases/$$name; \
	  target=$${name%%.*}.sv; \
	  rm -rf $$copy; mkdir -p $$copy; cp rtl/*.sv $$copy/; \
	  sed -f $$recipe rtl/$$target > $$copy/$$target || exit 1; \
	  if cmp -s $$copy/$$target rtl/$$target; then echo "$$name: the recipe changes nothing"; blind=1; continue; fi; \
	  files=$$(echo $(TEST_RTL) | sed "s|rtl/|$$copy/|g"); \
	  $(call pin_runs,$(call simulate,l1d_tb,$(CELL_MODELS) $(MEMORY_MODELS) $$files $(BENCH_FILES) $(PIN_CHECK)),$$copy) > $$copy/pins.out; \
	  reason=$$(grep -m1 -o 'fail: .*' $$copy/pins.out | cut -c7-); \
	  case "$$reason" in \
	    "pin check: "*) echo "$$name: failed as expected: $$reason";; \
	    "") echo "$$name: passed"; blind=1;; \
	    *) echo "$$name: failed without a pin check: $$reason"; blind=1;; \
	  esac; \
	done; \
	if [ $$blind = 0 ]; then echo "PIN CHECK CASES PASS"; else echo "PIN CHECK CASES FAIL"; exit 1; fi

# mutant 19 of the sign-off (hit_way without reset) against the store buffer,
# outside CI. The miter must prove, and must fail with drain_hit_way compared
# without its flag.
MUTANT_PROOF_DIR ?= build/mutant_proof
MUTANT_RECIPE := tests/cases/mutants/l1d_store_buffer.hit_way_unreset.sed
MUTANT_SBY_JOBS ?= 2

mutant-proof:
	rm -rf $(MUTANT_PROOF_DIR)/hit_way_prove $(MUTANT_PROOF_DIR)/hit_way_flagless
	mkdir -p $(MUTANT_PROOF_DIR)
	cp rtl/l1d_pkg.sv rtl/l1d_clock_gate.sv rtl/l1d_store_buffer.sv tests/mutants/* $(MUTANT_PROOF_DIR)/
	sed -f $(MUTANT_RECIPE) rtl/l1d_store_buffer.sv > $(MUTANT_PROOF_DIR)/mutant.sv
	@if cmp -s $(MUTANT_PROOF_DIR)/mutant.sv rtl/l1d_store_buffer.sv; then \
	  echo "$(MUTANT_RECIPE): the recipe changes nothing"; echo "MUTANT PROOF FAIL"; exit 1; fi
	sed 's/^module l1d_store_buffer$$/module l1d_store_buffer_mutant/' $(MUTANT_PROOF_DIR)/mutant.sv \
	  > $(MUTANT_PROOF_DIR)/l1d_store_buffer_mutant.sv
	@cd $(MUTANT_PROOF_DIR) && { sby -j $(MUTANT_SBY_JOBS) -f hit_way.sby prove flagless > sby.log 2>&1; true; }
	@prove=$$(cut -d' ' -f1 $(MUTANT_PROOF_DIR)/hit_way_prove/status 2>/dev/null); \
	flagless=$$(cut -d' ' -f1 $(MUTANT_PROOF_DIR)/hit_way_flagless/status 2>/dev/null); \
	failed=$$(grep -o 'failed assertion [^ ]*' $(MUTANT_PROOF_DIR)/hit_way_flagless/logfile.txt 2>/dev/null | sort -u); \
	grep -h -e 'summary: Elapsed clock' -e 'failed assertion' -e 'DONE' \
	  $(MUTANT_PROOF_DIR)/hit_way_prove/logfile.txt $(MUTANT_PROOF_DIR)/hit_way_flagless/logfile.txt; \
	echo "prove: $${prove:-no status}, flagless: $${flagless:-no status}"; \
	if [ "$$prove" = PASS ] && [ "$$flagless" = FAIL ] && [ "$$failed" = "failed assertion hit_way_miter.drain_hit_way" ]; then \
	  echo "MUTANT PROOF PASS"; \
	else \
	  echo "MUTANT PROOF FAIL, see $(MUTANT_PROOF_DIR)/sby.log"; exit 1; \
	fi

.PHONY: scan-shift scan-shift-cases xcheck xcheck-layout xcheck-cases bist bist-synth bist-cases \
  pin-check pin-check-netlist pin-check-cases mutant-proof

# test=repeat_flag at 7.5 ns with and without the alignment search. With
# no period to pass over, the run must stop on the guard that stopped it
# before the search was added.
ALIGN_DIR := build/align

align-cases:
	mkdir -p $(ALIGN_DIR)
	@failed=0; \
	for case in tests/cases/bench/align_*.txt; do \
	  log=$(ALIGN_DIR)/$$(basename $$case .txt).log; \
	  want=$$(sed -n 's/^status: //p' $$case); \
	  expect=$$(sed -n 's/^expect: //p' $$case); \
	  $(call simulate,l1d_tb,$(CELL_MODELS) $(MEMORY_MODELS) $(TEST_RTL) $(BENCH_FILES),$$(sed -n 's/^plusargs: //p' $$case)) > $$log 2>&1; \
	  status=$$([ $$? -eq 0 ] && echo pass || echo fail); \
	  if [ "$$status" = "$$want" ] && [ -n "$$expect" ] && grep -qE "$$expect" $$log; then \
	    echo "$$case: $$status as expected: $$(grep -m1 -E "$$expect" $$log)"; \
	  else \
	    echo "$$case: $$status, expected $$want with \"$$expect\", see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: align-cases

# register crossing under rst_n, with every subset of the flops that read the
# acknowledge held back at a change inside their capture window
REG_CDC_DIR := build/reg_cdc
REG_CDC_BENCH := tests/reg_cdc/reg_cdc_reset_tb.sv
REG_CDC_HOLDS := none reg_state cmd_req reg_ack reg_rdata \
  reg_state,cmd_req reg_state,reg_ack reg_state,reg_rdata cmd_req,reg_ack cmd_req,reg_rdata reg_ack,reg_rdata \
  reg_state,cmd_req,reg_ack reg_state,cmd_req,reg_rdata reg_state,reg_ack,reg_rdata cmd_req,reg_ack,reg_rdata \
  reg_state,cmd_req,reg_ack,reg_rdata

# $(call reg_cdc_runs,FILES,LOG_DIR) runs every subset and fails if one fails
reg_cdc_runs = (mkdir -p $(2); failed=0; \
  for hold in $(REG_CDC_HOLDS); do \
    log=$(2)/$$(echo $$hold | tr , -).log; \
    $(call simulate,reg_cdc_reset_tb,$(1) $(REG_CDC_BENCH),+hold=$$hold) > $$log 2>&1; \
    status=$$?; \
    summary=$$(grep -m1 -o '[0-9]* of [0-9]* trials failed.*' $$log); \
    if [ $$status = 0 ] && grep -q '^reg cdc reset: pass$$' $$log; then \
      echo "$$hold: pass, $$summary"; \
    elif [ -n "$$summary" ]; then \
      echo "$$hold: fail: $$summary"; \
      grep -m1 -o 'first failure: .*' $$log | sed 's/^/  /'; \
      failed=1; \
    else \
      echo "$$hold: fail: no verdict, see $$log"; failed=1; \
    fi; \
  done; exit $$failed)

reg-cdc-reset:
	@$(call reg_cdc_runs,$(TEST_RTL),$(REG_CDC_DIR)) && echo "REG CDC RESET PASS" || { echo "REG CDC RESET FAIL"; exit 1; }

# every faulty l1d_reg_cdc must fail the check, each recipe applied to a copy
reg-cdc-reset-cases:
	mkdir -p $(REG_CDC_DIR)/cases
	@blind=0; \
	for recipe in tests/cases/reg_cdc/*.sed; do \
	  name=$$(basename $$recipe .sed); \
	  copy=$(REG_CDC_DIR)/cases/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp rtl/*.sv $$copy/; \
	  sed -f $$recipe rtl/l1d_reg_cdc.sv > $$copy/l1d_reg_cdc.sv || exit 1; \
	  if cmp -s $$copy/l1d_reg_cdc.sv rtl/l1d_reg_cdc.sv; then echo "$$name: the recipe changes nothing"; blind=1; continue; fi; \
	  files=$$(echo $(TEST_RTL) | sed "s|rtl/|$$copy/|g"); \
	  $(call reg_cdc_runs,$$files,$$copy) > $$copy/reg_cdc.out; \
	  reason=$$(grep -m1 -o 'fail: .*' $$copy/reg_cdc.out | cut -c7-); \
	  case "$$reason" in \
	    "") echo "$$name: passed"; blind=1;; \
	    "no verdict"*) echo "$$name: failed without a verdict of the bench: $$reason"; blind=1;; \
	    *) echo "$$name: failed as expected: $$(grep -c ': fail: ' $$copy/reg_cdc.out) of $(words $(REG_CDC_HOLDS)) subsets, $$reason";; \
	  esac; \
	done; \
	if [ $$blind = 0 ]; then echo "REG CDC RESET CASES PASS"; else echo "REG CDC RESET CASES FAIL"; exit 1; fi

.PHONY: reg-cdc-reset reg-cdc-reset-cases
