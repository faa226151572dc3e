# HAND-OFF VIEWS
# Each level's views are written to build/<level>/views, and its GDS is
# build/<level>/final.gds. The partition's LEF, Liberty and GDS come from the
# rules above, and the netlist and the flow's own SPEF from the finish stage.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

.PHONY: views views-group north-pins

views: views-port views-group

# $(1) level
view_files = build/$(1)/final.gds build/$(1)/views/$(1).lef build/$(1)/views/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),build/$(1)/views/$(1)_$(mode).sdc)

views-port: $(call view_files,ipp_port)
views-group: $(call view_files,ipp_group)

$(PORT)/views/ipp_port.v: $(PORT)/final.odb
$(GROUP)/views/ipp_group.v $(GROUP)/views/ipp_group.spef: $(GROUP)/final.odb

# SPEF AND SDC
# $(1) level
define level_views
build/$(1)/views/$(1)_SS.spef: build/$(1)/final.odb flow/corner_spef.tcl
	mkdir -p build/$(1)/views
	LEVEL=$(1) $(OPENROAD) flow/corner_spef.tcl 2>&1 | tee build/$(1)/views/corner_spef.log

build/$(1)/views/$(1)_TT.spef build/$(1)/views/$(1)_FF.spef: build/$(1)/views/$(1)_SS.spef

build/$(1)/views/$(1)_%.sdc: constraints/$(1).%.sdc
	mkdir -p build/$(1)/views
	cp $$< $$@
endef

$(eval $(call level_views,ipp_port))
$(eval $(call level_views,ipp_group))

# GROUP ABSTRACT
# The group's LEF and Liberty come from the partition's abstract script, one
# session a corner with the partitions' view of that corner, and from the
# SDC without the clock's driving cell, as for the partition.
# ABSTRACT_SOURCE=placed gives early views of both levels.
GROUP_ABSTRACT_INPUTS := $(GROUP)/$(ABSTRACT_SOURCE).odb \
  $(if $(filter final,$(ABSTRACT_SOURCE)),$(GROUP)/views/ipp_group.spef) \
  $(foreach corner,$(VIEW_CORNERS),$(PORT)/views/ipp_port_$(corner).lib)

$(GROUP)/views.key: $(GROUP_ABSTRACT_INPUTS) FORCE
	@echo "$(NUM_CORES) $(DONT_USE_CELLS) $(ABSTRACT_SOURCE)" | $(KEY) $@ $(GROUP_ABSTRACT_INPUTS) flow/common.tcl flow/ipp_group/settings.tcl flow/abstract.tcl constraints/ipp_group.func.sdc

$(GROUP)/views/ipp_group.lef: $(GROUP)/views.key
	mkdir -p $(GROUP)/views
	sed '/set_driving_cell.*get_ports clk\]/d' constraints/ipp_group.func.sdc > $(GROUP)/views/ipp_group.sdc
	test $$(diff constraints/ipp_group.func.sdc $(GROUP)/views/ipp_group.sdc | grep -c '^<') -eq 1
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=ipp_group CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(GROUP)/views/abstract_$$corner.log; \
	done

$(foreach corner,$(VIEW_CORNERS),$(GROUP)/views/ipp_group_$(corner).lib): $(GROUP)/views/ipp_group.lef

# NORTH PIN ORDER
# The switch-core team's table is committed. It is written from the routed
# group unless another database is named:
#   make north-pins NORTH_PINS_DB=build/ipp_group/placed.odb
NORTH_PINS_DB ?= $(GROUP)/final.odb

north-pins:
	test -f $(NORTH_PINS_DB) || (echo "FAIL no database $(NORTH_PINS_DB)"; false)
	DATABASE=$(NORTH_PINS_DB) OUTPUT=doc/north_pins.rst $(OPENROAD) scripts/north_pins.tcl
