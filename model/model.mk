MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4
MODEL_CC := cc -O2 -mcx16
MODEL_SECONDS := 300

# run a model that must pass: name, deadlock check
define model_pass
	$(MODEL_RUMUR) --deadlock-detection $(2) --output $(MODEL_BUILD)/$(1).c model/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -60 $(MODEL_BUILD)/$(1).log; echo "model $(1) failed"; exit 1; }
	@grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^\s*/$(1): /'
endef

# run a model with a rule switched off that must still pass: model, deadlock check, run name, switch
define model_variant
	sed -e 's/^  $(4): true;/  $(4): false;/' model/$(1).m > $(MODEL_BUILD)/$(3).m
	grep -q '^  $(4): false;' $(MODEL_BUILD)/$(3).m
	$(MODEL_RUMUR) --deadlock-detection $(2) --output $(MODEL_BUILD)/$(3).c $(MODEL_BUILD)/$(3).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(3) $(MODEL_BUILD)/$(3).c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(3) > $(MODEL_BUILD)/$(3).log 2>&1 || { tail -60 $(MODEL_BUILD)/$(3).log; echo "model $(3) failed"; exit 1; }
	@grep -A2 'State Space Explored' $(MODEL_BUILD)/$(3).log | tail -1 | sed 's/^\s*/$(3): /'
endef

# switch fixes off and expect the counterexample: model, deadlock check, run name, switches, expected messages
# the threads race, so a run can end in any of the symptoms of its fault
define model_expect
	sed $(foreach switch,$(4),-e 's/^  $(switch): true;/  $(switch): false;/') model/$(1).m > $(MODEL_BUILD)/$(3).m
	$(foreach switch,$(4),grep -q '^  $(switch): false;' $(MODEL_BUILD)/$(3).m &&) true
	$(MODEL_RUMUR) --deadlock-detection $(2) --output $(MODEL_BUILD)/$(3).c $(MODEL_BUILD)/$(3).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(3) $(MODEL_BUILD)/$(3).c -lpthread
	! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(3) > $(MODEL_BUILD)/$(3).log 2>&1
	grep -qE '$(5)' $(MODEL_BUILD)/$(3).log || { tail -60 $(MODEL_BUILD)/$(3).log; echo "$(3) did not end in its counterexample"; exit 1; }
	@grep -hoE '$(5)' $(MODEL_BUILD)/$(3).log | head -1 | sed 's/^/$(3): /'
endef

model: model-messages model-pipeline model-variants model-plan

model-tool:
	@command -v rumur > /dev/null || { echo "make model needs rumur (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "make model needs a C compiler"; exit 1; }
	mkdir -p $(MODEL_BUILD)

model-messages: model-tool
	$(call model_pass,messages,stuck)

model-pipeline: model-tool
	$(call model_pass,pipeline,stuttering)

# the fill's merge mask as the and of the masks of all its loads, with any waiting load allocating
# it holds with pipeline timing, and fails in the message model, where a replay can wait without limit
model-variants: model-tool
	$(call model_variant,pipeline,stuttering,pipeline_and_masks,oldest_allocates)
	$(call model_expect,messages,stuck,messages_and_masks,oldest_allocates,load returns data other than)

# each fix of the review and of the design cases, switched off alone
model-plan: model-tool
	$(call model_expect,messages,stuck,messages_age_at_acceptance,age_at_l3,load returns data other than)
	$(call model_expect,messages,stuck,messages_no_parked_hold,hold_parked_lines,younger store sent before)
	$(call model_expect,messages,stuck,messages_no_tag_repeat,repeat_tag_parity,waits for a third fill)
	$(call model_expect,messages,stuck,messages_no_cancel,cancel_on_write_error,load returns data other than|quiet cache matches l2)
	$(call model_expect,messages,stuck,messages_no_charge,charge_waiting_loads,waits for a third fill)
	$(call model_expect,pipeline,stuttering,pipeline_no_bypass,bypass_l3 reserved_way_misses,store hit way holds its line|drain writes a way|one open fill)
	$(call model_expect,pipeline,stuttering,pipeline_reserved_check_alone,bypass_l3,store hit way holds its line|drain writes a way|one open fill)
	$(call model_expect,pipeline,stuttering,pipeline_age_at_acceptance,age_at_l3,load returns data other than)
	$(call model_expect,pipeline,stuttering,pipeline_no_parked_hold,hold_parked_lines,younger store sent before)
	$(call model_expect,pipeline,stuttering,pipeline_no_tag_repeat,repeat_tag_parity,waits for a third fill)
	$(call model_expect,pipeline,stuttering,pipeline_no_charge,charge_waiting_loads,waits for a third fill)

.PHONY: model model-tool model-messages model-pipeline model-variants model-plan
