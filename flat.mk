# FLAT TIMING
# Both levels in one sta session a corner, with the partition's SPEF read for
# each of its four copies, checked against the partition's port budgets. The
# partition is first timed alone at each corner for its own port delays.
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
FLAT_CORNERS := SS FF
FLAT_STA := sta -no_init -no_splash -threads 1 -exit

# $(1) corner, $(2) output folder, $(3) budgets
flat_settings = CORNER=$(1) FLAT_OUT=$(2) BUDGETS=$(3) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  PORT_NETLIST=$(FLAT_PORT_NETLIST) GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
  PORT_SPEF=$(subst CORNER,$(1),$(FLAT_PORT_SPEF)) GROUP_SPEF=$(subst CORNER,$(1),$(FLAT_GROUP_SPEF))

# $(1) corner, $(2) output folder, $(3) budgets
flat_corner = rm -rf $(2)/$(1) && mkdir -p $(2)/$(1) \
  && $(call flat_settings,$(1),$(2),$(3)) $(FLAT_STA) scripts/flat_timing_partition.tcl > $(2)/$(1)/partition.log 2>&1 \
  && $(call flat_settings,$(1),$(2),$(3)) $(FLAT_STA) scripts/flat_timing.tcl > $(2)/$(1)/flat.log 2>&1

FLAT_RUNS := $(FLAT_CORNERS:%=flat-corner-%)

.PHONY: flat-timing flat-cases $(FLAT_RUNS)

$(FLAT_RUNS): flat-corner-%:
	$(call flat_corner,$*,$(FLAT_OUT),$(FLAT_BUDGETS))

# The corners run side by side. A corner passes only when its summary ends
# in a pass, so a run that stops or is never started fails.
flat-timing:
	mkdir -p $(FLAT_OUT)
	-$(MAKE) --no-print-directory -k -j2 $(FLAT_RUNS)
	@for corner in $(FLAT_CORNERS); do \
	  summary=$(FLAT_OUT)/$$corner/summary.txt; \
	  if [ ! -f $$summary ]; then echo "$$corner fail no summary, see $(FLAT_OUT)/$$corner"; echo "$$corner result fail"; continue; fi; \
	  awk -v corner=$$corner '$$1 ~ /^(setup|hold)_(worst|tns)_ps$$|unannotated|^budget_pins|_margin_|hold_inside_change|^group_reference_pin$$|^parasitics$$|^clocks$$/ \
	    || ($$1 == "fail" && ++shown <= 20) || $$1 == "result" { print corner, $$0 }' $$summary; \
	done > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@test $$(grep -c '^[A-Z]* result pass$$' $(FLAT_OUT)/summary.txt) -eq $(words $(FLAT_CORNERS))

# The flat run must refuse a partition budget that the crossings can't meet,
# and a SPEF that isn't there.
flat-cases:
	! ( $(call flat_corner,SS,$(FLAT_OUT)/cases/tight_budget,tests/cases/flat_tight_budget.toml) )
	grep -q '^fail budget u_port[0-3]/.* input max ' $(FLAT_OUT)/cases/tight_budget/SS/summary.txt
	grep -q '^result fail$$' $(FLAT_OUT)/cases/tight_budget/SS/summary.txt
	! $(MAKE) --no-print-directory flat-corner-SS FLAT_OUT=$(FLAT_OUT)/cases/missing_spef \
	  FLAT_PARASITICS=spef FLAT_PORT_SPEF=$(FLAT_OUT)/cases/missing.spef
	grep -q 'missing input $(FLAT_OUT)/cases/missing.spef' $(FLAT_OUT)/cases/missing_spef/SS/partition.log
	grep -q '^result incomplete$$' $(FLAT_OUT)/cases/missing_spef/SS/partition_summary.txt
