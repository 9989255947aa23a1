SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vologda_l1d.v
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# top parameters for a trial, such as SB_DEPTH=20 (with its own SYNTH_DIR)
SYNTH_PARAMETERS ?=

# constraints of the clock period that synthesis aims at
SYNTH_SDC ?= constraints/vologda_l1d.sdc

SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

synth: $(SYNTH_NETLIST)

# synthesis reruns when an input's content changes, not its date
$(SYNTH_STAMP): FORCE
	mkdir -p $(SYNTH_DIR)
	{ echo "$(SYNTH_PARAMETERS)"; sha256sum tools/synth.tcl tools/libraries.tcl constraints/vologda_l1d.sdc $(SYNTH_SDC) design.json $(SYNTH_SOURCES); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_NETLIST)
	SYNTH_SDC=$(SYNTH_SDC) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_PARAMETERS) $(SYNTH_SOURCES) 2> $(SYNTH_DIR)/synth.log \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log
	! grep -E "SDC-002|no path is timed" $(SYNTH_DIR)/synth.log || { rm -f $(SYNTH_NETLIST); exit 1; }

# equivalence with the RTL, passing on exit 0 alone
PLACED_NETLIST ?= $(abspath build/flow/vologda_l1d_placed.v)
EQCHECK_DIR ?= build/eqcheck
EQCHECK_DESIGN ?= design.json

equivalence-synth: $(SYNTH_NETLIST)
	EQCHECK_DESIGN=$(EQCHECK_DESIGN) tclsh tools/eqcheck/prove.tcl $(EQCHECK_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages

equivalence: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	EQCHECK_DESIGN=$(EQCHECK_DESIGN) tclsh tools/eqcheck/prove.tcl $(EQCHECK_DIR)/placed $(PLACED_NETLIST) $(SYNTH_DIR)/stages

FORCE:

.PHONY: FORCE synth equivalence-synth equivalence
