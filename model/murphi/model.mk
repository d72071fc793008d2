# Murphi models of request ordering and of the slice pipeline (make model)

MURPHI_DIR := model/murphi
MURPHI_BUILD ?= build/murphi
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_THREADS ?= 2
MURPHI_TIME_LIMIT ?= 300

RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --quiet
MURPHI_CFLAGS := -O2 -mcx16

# Each run names its model, the constants it changes and, for a run that must
# fail, the failure it must report.
MURPHI_RUNS := messages_one_slice messages_one_slice_eco \
  messages_two_slices messages_two_slices_eco \
  pipeline pipeline_plan_timing_spacing_4 pipeline_store_spacing_3 \
  pipeline_no_live_port pipeline_group_at_first_leaf

murphi_messages_one_slice_MODEL := atu_messages
murphi_messages_one_slice_SET :=

murphi_messages_one_slice_eco_MODEL := atu_messages
murphi_messages_one_slice_eco_SET := CREDIT_ECO=true

murphi_messages_two_slices_MODEL := atu_messages
murphi_messages_two_slices_SET := TWO_SLICES=true

murphi_messages_two_slices_eco_MODEL := atu_messages
murphi_messages_two_slices_eco_SET := TWO_SLICES=true CREDIT_ECO=true

# The pipeline model defaults to the slice as built: writes at E+9, stage one
# ending at E+6 and the live write port, with a spacing of 3 after stores and
# groups alike.
murphi_pipeline_MODEL := atu_slice_pipeline
murphi_pipeline_SET :=

MURPHI_PLAN_TIMING := WRITE_AGE=8 STAGE_ONE_AGE=5 RECORD_DEPTH=5 \
  LIVE_WRITE_PORT=false RESULT_REGISTER_SOURCE=true

murphi_pipeline_plan_timing_spacing_4_MODEL := atu_slice_pipeline
murphi_pipeline_plan_timing_spacing_4_SET := $(MURPHI_PLAN_TIMING) STORE_TO_ADD_SPACING=4

# The rule readings that fail must go on failing on the data check. One
# thread keeps the search order, and so the trace, the same from run to run.
murphi_pipeline_store_spacing_3_MODEL := atu_slice_pipeline
murphi_pipeline_store_spacing_3_SET := $(MURPHI_PLAN_TIMING) REQUESTS=3
murphi_pipeline_store_spacing_3_EXPECT := invariant "memory matches the reference when drained" failed
murphi_pipeline_store_spacing_3_THREADS := 1

murphi_pipeline_no_live_port_MODEL := atu_slice_pipeline
murphi_pipeline_no_live_port_SET := LIVE_WRITE_PORT=false RECORD_DEPTH=5 REQUESTS=3
murphi_pipeline_no_live_port_EXPECT := invariant "memory matches the reference when drained" failed
murphi_pipeline_no_live_port_THREADS := 1

murphi_pipeline_group_at_first_leaf_MODEL := atu_slice_pipeline
murphi_pipeline_group_at_first_leaf_SET := GROUP_AT_FIRST_LEAF=true REQUESTS=3
murphi_pipeline_group_at_first_leaf_EXPECT := load returned a value other than the reference
murphi_pipeline_group_at_first_leaf_THREADS := 1

# Settings are NAME=VALUE pairs applied to the constant lines of the model.
murphi_name = $(word 1,$(subst =, ,$(1)))
murphi_value = $(word 2,$(subst =, ,$(1)))
murphi_sed = $(foreach s,$(1),-e 's/^  $(call murphi_name,$(s)) : .*;/  $(call murphi_name,$(s)) : $(call murphi_value,$(s));/')
murphi_grep = $(foreach s,$(1),grep -q '^  $(call murphi_name,$(s)) : $(call murphi_value,$(s));' $(2) &&) true

define MURPHI_RUN
.PHONY: murphi-$(1)
murphi-$(1):
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	sed -e '' $(call murphi_sed,$(murphi_$(1)_SET)) $(MURPHI_DIR)/$(murphi_$(1)_MODEL).m > $(MURPHI_BUILD)/$(1).m
	@$(call murphi_grep,$(murphi_$(1)_SET),$(MURPHI_BUILD)/$(1).m) || { echo "model: $(1): a setting did not apply"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --threads $(or $(murphi_$(1)_THREADS),$(MURPHI_THREADS)) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	@cd $(MURPHI_BUILD) && status=0 && { timeout $(MURPHI_TIME_LIMIT) ./$(1) > $(1).log 2>&1 || status=$$$$?; } \
	&& if [ -z '$(murphi_$(1)_EXPECT)' ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(1).log; then \
	    tail -n 80 $(1).log; echo "model: $(1) failed (exit $$$$status), see $(MURPHI_BUILD)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF '$(murphi_$(1)_EXPECT)' $(1).log; then \
	    tail -n 80 $(1).log; echo "model: $(1) did not give its counterexample, see $(MURPHI_BUILD)/$(1).log"; exit 1; fi; \
	fi \
	&& echo "model: $(1): $$$$(grep -E 'states, [0-9]+ rules fired' $(1).log | sed 's/^[[:space:]]*//')$(if $(murphi_$(1)_EXPECT), counterexample found as expected,)"
endef

$(foreach run,$(MURPHI_RUNS),$(eval $(call MURPHI_RUN,$(run))))

.PHONY: model
model: $(addprefix murphi-,$(MURPHI_RUNS))
