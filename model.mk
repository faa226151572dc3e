# PROTOCOL MODELS
# The Murphi models of the specification, section Protocol models, checked
# with rumur outside CI. Each model must end without an error within
# MODEL_TIMEOUT seconds, and each case in tests/cases/ must be refused with
# the line that names its fault.
MODEL_OUT ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := port_messages lookup_pipeline request_decision

.PHONY: model model-runs model-cases model-tool $(MODELS:%=model-%)

model:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-runs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-cases

model-runs: $(MODELS:%=model-%)

# The package is installed when it is missing, as CI installs its tools.
model-tool:
	@if ! command -v rumur >/dev/null; then apt-get update -qq && apt-get install -y -qq rumur; fi
	@command -v rumur >/dev/null || { echo "FAIL rumur is not installed"; exit 1; }

# $(1) model source, $(2) output folder and name
define model_check
	mkdir -p $(dir $(2))
	rumur --quiet --deadlock-detection stuttering --pack-state off --threads $(MODEL_THREADS) \
	  --output $(2).c $(1)
	cc -std=c11 -O2 -mcx16 -o $(2) $(2).c -lpthread
	rc=0; bash -c 'echo 1000 > /proc/self/oom_score_adj; exec timeout $(MODEL_TIMEOUT) $(2)' \
	  > $(2).log 2>&1 || rc=$$?; echo $$rc > $(2).rc
endef

# Progress lines are left out of the log shown.
$(MODELS:%=model-%): model-%: model/%.m model-tool
	$(call model_check,$<,$(MODEL_OUT)/$*)
	@grep -v '^	 thread' $(MODEL_OUT)/$*.log | tail -40
	@test "$$(cat $(MODEL_OUT)/$*.rc)" != 124 || { echo "FAIL model $* ran past $(MODEL_TIMEOUT) s"; exit 1; }
	@test "$$(cat $(MODEL_OUT)/$*.rc)" = 0 && grep -q 'No error found' $(MODEL_OUT)/$*.log \
	  || { echo "FAIL model $*"; exit 1; }
	@echo "model $*: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_OUT)/$*.log)"

# CASES
# $(1) case, $(2) model, $(3) expected line
MODEL_CASES := $(MODEL_OUT)/cases

define model_refuse
	rm -rf $(MODEL_CASES)/$(1) && mkdir -p $(MODEL_CASES)/$(1)/model
	cp model/$(2).m $(MODEL_CASES)/$(1)/model/
	patch -s -p1 -d $(MODEL_CASES)/$(1) < tests/cases/$(1).patch
	$(call model_check,$(MODEL_CASES)/$(1)/model/$(2).m,$(MODEL_CASES)/$(1)/$(2))
	@if [ "$$(cat $(MODEL_CASES)/$(1)/$(2).rc)" = 0 ]; then echo "FAIL case $(1) passed its model"; exit 1; fi
	@grep -m 1 '$(3)' $(MODEL_CASES)/$(1)/$(2).log \
	  || { tail -20 $(MODEL_CASES)/$(1)/$(2).log; echo "FAIL case $(1) failed without '$(3)'"; exit 1; }
endef

# A request that passes an older one of its VL can also meet it on arrival,
# and the order of the threads decides which of the two is found first.
VL_ORDER := requests of one VL out of order\|two requests of one VL arrive together

model-cases: model-tool
	$(call model_refuse,model_credit_mapped_vl,port_messages,invariant "no credit lost from a reserve" failed)
	$(call model_refuse,model_response_slot_kept,port_messages,deadlock)
	$(call model_refuse,model_fill_stale,lookup_pipeline,invariant "cache holds a route from before a write the port took" failed)
	$(call model_refuse,model_bypass_read_open,request_decision,$(VL_ORDER))
	$(call model_refuse,model_shared_room,request_decision,shared requests over their limit)
	$(call model_refuse,model_refill_kept_slot,request_decision,requests of one VL over its limit)
	$(call model_refuse,model_read_queue_full,request_decision,result reads overflow)
	$(call model_refuse,model_prepared_room,request_decision,prepared requests of a VL overflow)
	$(call model_refuse,model_held_read_open,request_decision,$(VL_ORDER))
	$(call model_refuse,model_held_read_ram,request_decision,result read from the RAM without a write)
	$(call model_refuse,model_bypass_hold_kept,request_decision,invariant "hold entry kept after its decision" failed)
	$(call model_refuse,model_hold_overwrite,request_decision,invariant "held result lost before its decision" failed)
	@echo "model-cases: every case refused"
