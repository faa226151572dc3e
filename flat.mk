# FLAT TIMING
# Both levels in one sta session for each mode and corner, with the
# partition's SPEF read for each of its four copies, checked against the
# partition's port budgets of that mode. The partition is first timed alone
# in the same mode and corner for its own port delays.
# CORNER in a SPEF path stands for the corner being run. The kit has one set
# of extraction rules, so the flow writes one SPEF a level for every corner.
FLAT_OUT ?= build/flat
FLAT_PORT_NETLIST ?= build/ipp_port/views/ipp_port.v
FLAT_GROUP_NETLIST ?= build/ipp_group/views/ipp_group.v
FLAT_PORT_SPEF ?= build/ipp_port/views/ipp_port.spef
FLAT_GROUP_SPEF ?= build/ipp_group/views/ipp_group.spef
FLAT_BUDGETS ?= signoff/ipp_port.toml
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_STA := sta -no_init -no_splash -threads 1 -exit

# $(1) mode, $(2) corner, $(3) output folder, $(4) budgets
flat_settings = MODE=$(1) CORNER=$(2) FLAT_OUT=$(3) BUDGETS=$(4) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  PORT_NETLIST=$(FLAT_PORT_NETLIST) GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
  PORT_SPEF=$(subst CORNER,$(2),$(FLAT_PORT_SPEF)) GROUP_SPEF=$(subst CORNER,$(2),$(FLAT_GROUP_SPEF))

# $(1) mode, $(2) corner, $(3) output folder, $(4) budgets
flat_run = rm -rf $(3)/$(1)/$(2) && mkdir -p $(3)/$(1)/$(2) \
  && $(call flat_settings,$(1),$(2),$(3),$(4)) $(FLAT_STA) scripts/flat_timing_partition.tcl > $(3)/$(1)/$(2)/partition.log 2>&1 \
  && $(call flat_settings,$(1),$(2),$(3),$(4)) $(FLAT_STA) scripts/flat_timing.tcl > $(3)/$(1)/$(2)/flat.log 2>&1

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=flat-$(mode)-%))

.PHONY: flat-timing flat-cases $(FLAT_RUNS)

$(FLAT_RUNS): flat-%:
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_OUT),$(FLAT_BUDGETS))

# Two runs at a time. A run passes only when its summary ends in a pass, so
# a run that stops or is never started fails.
flat-timing:
	mkdir -p $(FLAT_OUT)
	-$(MAKE) --no-print-directory -k -j2 $(FLAT_RUNS)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  summary=$(FLAT_OUT)/$$mode/$$corner/summary.txt; \
	  if [ ! -f $$summary ]; then echo "$$mode $$corner fail no summary, see $(FLAT_OUT)/$$mode/$$corner"; echo "$$mode $$corner result fail"; continue; fi; \
	  awk -v run="$$mode $$corner" '$$1 ~ /^(setup|hold)_(worst|tns)_ps$$|unannotated|^budget_pins|_margin_|hold_inside_change|^group_reference_pin$$|^parasitics$$|^clocks$$/ \
	    || ($$1 == "fail" && ++shown <= 20) || $$1 == "result" { print run, $$0 }' $$summary; \
	done; done > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@test $$(grep -c '^[a-z]* [A-Z]* result pass$$' $(FLAT_OUT)/summary.txt) -eq $(words $(FLAT_RUNS))

# The flat run must refuse a partition budget that the crossings can't meet,
# in each mode, and a SPEF that isn't there.
flat-cases:
	! ( $(call flat_run,func,SS,$(FLAT_OUT)/cases/tight_budget,tests/cases/flat_tight_budget.toml) )
	grep -q '^fail budget u_port[0-3]/.* input max ' $(FLAT_OUT)/cases/tight_budget/func/SS/summary.txt
	grep -q '^result fail$$' $(FLAT_OUT)/cases/tight_budget/func/SS/summary.txt
	! ( $(call flat_run,shift,SS,$(FLAT_OUT)/cases/tight_budget,tests/cases/flat_tight_budget.toml) )
	grep -q '^fail budget u_port[0-3]/scan_en input max ' $(FLAT_OUT)/cases/tight_budget/shift/SS/summary.txt
	grep -q '^result fail$$' $(FLAT_OUT)/cases/tight_budget/shift/SS/summary.txt
	! $(MAKE) --no-print-directory flat-func-SS FLAT_OUT=$(FLAT_OUT)/cases/missing_spef \
	  FLAT_PARASITICS=spef FLAT_PORT_SPEF=$(FLAT_OUT)/cases/missing.spef
	grep -q 'missing input $(FLAT_OUT)/cases/missing.spef' $(FLAT_OUT)/cases/missing_spef/func/SS/partition.log
	grep -q '^result incomplete$$' $(FLAT_OUT)/cases/missing_spef/func/SS/partition_summary.txt

# ESTIMATE OF A LEVEL BEFORE ITS DETAILED ROUTE
# make estimate-group FROM=grt writes build/ipp_group/estimate/ipp_group.v and
# .spef, to be named in FLAT_GROUP_NETLIST and FLAT_GROUP_SPEF.
.PHONY: estimate-group
estimate-group:
	LEVEL=ipp_group CORNERS=SS FROM=$(FROM) $(OPENROAD) flow/estimate_spef.tcl 2>&1 | tee build/ipp_group/estimate.log
	test -s build/ipp_group/estimate/ipp_group.spef -a -s build/ipp_group/estimate/ipp_group.v
