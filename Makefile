SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
NUM_CORES := 6
OPENROAD := openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# DFFHQx4 has no scan twin. The platform's own list is repeated because a
# list given on make's command line replaces it.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PORT := build/ipp_port
GROUP := build/ipp_group
PORT_RTL ?= rtl/ipp_port.v $(sort $(wildcard rtl/port_*.v)) $(sort $(wildcard rtl/sram_*.v)) rtl/clock_gate.v
GROUP_RTL ?= $(sort $(wildcard rtl/*.v))

.PHONY: synth-port place-port cts-port route-port gds-port abstract-port synth-group place-group cts-group route-group gds-group check-port check-group check-cases clean FORCE

synth-port: $(PORT)/synth.v
place-port: $(PORT)/placed.odb $(PORT)/placed.png
cts-port: $(PORT)/cts.odb
route-port: $(PORT)/final.odb
gds-port: $(PORT)/final.gds
abstract-port: $(PORT)/views/ipp_port.lef
synth-group: $(GROUP)/synth.v
place-group: $(GROUP)/placed.odb $(GROUP)/placed.png
cts-group: $(GROUP)/cts.odb
route-group: $(GROUP)/final.odb
gds-group: $(GROUP)/final.gds

# Every stage has a key: the hash of its inputs' content, rewritten only when
# that hash changes. A stage reruns when its key is newer than its output, so
# a new date alone never redoes it.
KEY = flow/key.sh

# SYNTHESIS
# $(1) level, $(2) sources, $(3) set where the partition is a black box. Yosys
# writes the box's parameters on each instance, which OpenROAD can't read, and
# the box has none that matter, so they are dropped.
define synthesis
build/$(1)/synth.key: FORCE
	@echo "$(DONT_USE_CELLS)" | $(KEY) $$@ $(2) flow/$(1)/config.mk flow/synth_arrays.tcl constraints/$(1).func.sdc

build/$(1)/synth.v: build/$(1)/synth.key
	rm -rf build/flow/$(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/flow/$(1) \
	  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  VERILOG_FILES="$(abspath $(2))" \
	  $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v
	cp build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp build/flow/$(1)/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
	$$(if $(3),$$(UNBOX) $$@)
endef

UNBOX := perl -0pi -e 's/\bipp_port \#\((?:[^()]|\([^()]*\))*\)\s*/ipp_port /g'

$(eval $(call synthesis,ipp_port,$(PORT_RTL),))
$(eval $(call synthesis,ipp_group,$(GROUP_RTL),blackbox))

# PHYSICAL STAGES
# $(1) level, $(2) stage, $(3) database or netlist it starts from, $(4) scripts
# and other inputs, $(5) corners loaded together (the first is the default),
# $(6) and $(7) commands run before and after the stage's script.
# Stages up to placement read the settings above the clock tree's section
# only, and the later stages name the whole file among their inputs.
define stage
build/$(1)/$(2).key: $(3) FORCE
	@{ echo "$(NUM_CORES) $(DONT_USE_CELLS) $(5)"; sed -n '1,/^# CLOCK TREE/p' flow/$(1)/settings.tcl; } | \
	  $(KEY) $$@ $(3) flow/common.tcl $(4)

build/$(1)/$(2).odb: build/$(1)/$(2).key
	$(6)
	LEVEL=$(1) STAGE=$(2) FROM=$(basename $(notdir $(firstword $(3)))) CORNERS="$(or $(5),SS)" $(OPENROAD) $(firstword $(4)) 2>&1 | tee build/$(1)/$(2).log
	$(7)
endef

SESSION := flow/session.tcl flow/reports.tcl

# ONE-CORNER READINGS
# A session of one corner reads a database, its SPEF and then the SDC, as
# sign-off does (flow/one_corner.tcl).
# $(1) level, $(2) database, $(3) SPEF, $(4) corner, $(5) other settings
one_corner = LEVEL=$(1) FROM=$(2) SPEF=$(3) CORNERS=$(4) $(5) $(OPENROAD) flow/one_corner.tcl 2>&1 | tee build/$(1)/$(2)_$(4).log

# ECO ROUND
# $(1) level, $(2) repair stage, $(3) route stage, $(4) database it starts
# from, $(5) constraints and views. The repairs (flow/eco.tcl) and the route
# (flow/eco_route.tcl) are two stages, so that a round's route restarts alone
# and the repair session's memory is free while the router runs. The
# partition takes three rounds: the second repairs what the first round's new
# nets, timed without wires until they were routed, gave back (run P43), and
# the third the hold that the second round's route stage gave back when its
# setup repair removed delay cells (run P45) or sized them up (run P46). The
# third round repairs slew and hold only (eco_closing_rounds in
# flow/ipp_port/settings.tcl). Ahead of the repairs, a session at SS
# extracts the routed database, and sessions at SS and FF each write the port
# delays with their own reference pin for the repairs.
eco_spef = build/$(1)/$(2)/input.spef
eco_readings = $(call one_corner,$(1),$(basename $(notdir $(4))),$(eco_spef),SS,EXTRACT=1 PORTS=build/$(1)/$(2)/ports_SS.sdc) && \
  $(call one_corner,$(1),$(basename $(notdir $(4))),$(eco_spef),FF,PORTS=build/$(1)/$(2)/ports_FF.sdc)

define eco_round
$$(eval $$(call stage,$(1),$(2),$(4),flow/eco.tcl flow/scan_enable_tree.tcl flow/legalize.tcl flow/input_hold.tcl flow/one_corner.tcl $$(SESSION) flow/$(1)/settings.tcl $(5),SS TT FF,$$(call eco_readings,$(1),$(2),$(3),$(4))))
$$(eval $$(call stage,$(1),$(3),build/$(1)/$(2).odb,flow/eco_route.tcl flow/legalize.tcl $$(SESSION) flow/$(1)/settings.tcl $(5),SS TT FF))
endef

$(eval $(call stage,ipp_port,floorplan,$(PORT)/synth.v,flow/ipp_port/floorplan.tcl flow/scan.tcl constraints/ipp_port.func.sdc))
$(eval $(call stage,ipp_port,pdn,$(PORT)/floorplan.odb,flow/ipp_port/pdn.tcl))
$(eval $(call stage,ipp_port,placed,$(PORT)/pdn.odb,flow/place.tcl flow/scan.tcl flow/scan_enable_tree.tcl $(SESSION) constraints/ipp_port.func.sdc))
$(eval $(call stage,ipp_port,cts,$(PORT)/placed.odb,flow/cts.tcl flow/input_hold.tcl $(SESSION) flow/ipp_port/settings.tcl constraints/ipp_port.func.sdc,SS FF))
$(eval $(call stage,ipp_port,grt,$(PORT)/cts.odb,flow/route.tcl $(SESSION) flow/ipp_port/settings.tcl constraints/ipp_port.func.sdc,SS FF))
$(eval $(call stage,ipp_port,routed,$(PORT)/grt.odb,flow/detail_route.tcl flow/ipp_port/settings.tcl))
$(eval $(call eco_round,ipp_port,repaired,eco,$(PORT)/routed.odb,constraints/ipp_port.func.sdc))
$(eval $(call eco_round,ipp_port,repaired2,eco2,$(PORT)/eco.odb,constraints/ipp_port.func.sdc))
$(eval $(call eco_round,ipp_port,repaired3,eco3,$(PORT)/eco2.odb,constraints/ipp_port.func.sdc))
# The finish stage's timing reports come from a session of each corner.
final_readings = $(call one_corner,$(1),final,build/$(1)/views/$(1).spef,SS,) && $(call one_corner,$(1),final,build/$(1)/views/$(1).spef,FF,)
$(eval $(call stage,ipp_port,final,$(PORT)/eco3.odb,flow/finish.tcl flow/one_corner.tcl $(SESSION) flow/ipp_port/settings.tcl constraints/ipp_port.func.sdc,,,$(call final_readings,ipp_port)))

$(eval $(call stage,ipp_group,floorplan,$(GROUP)/synth.v $(PORT)/views/ipp_port.lef $(PORT)/views/ipp_port_SS.lib,flow/ipp_group/floorplan.tcl flow/scan.tcl constraints/ipp_group.func.sdc))
$(eval $(call stage,ipp_group,pdn,$(GROUP)/floorplan.odb,flow/ipp_group/pdn.tcl))
$(eval $(call stage,ipp_group,placed,$(GROUP)/pdn.odb,flow/place.tcl flow/scan.tcl flow/scan_enable_tree.tcl $(SESSION) constraints/ipp_group.func.sdc))
$(eval $(call stage,ipp_group,cts,$(GROUP)/placed.odb,flow/cts.tcl flow/partition_clock.tcl flow/route_capacity.tcl flow/input_hold.tcl $(SESSION) flow/ipp_group/settings.tcl constraints/ipp_group.func.sdc $(PORT)/views/ipp_port_SS_cts.lib $(PORT)/views/ipp_port_FF_cts.lib,SS FF))
$(eval $(call stage,ipp_group,grt,$(GROUP)/cts.odb,flow/route.tcl flow/route_capacity.tcl $(SESSION) flow/ipp_group/settings.tcl constraints/ipp_group.func.sdc $(PORT)/views/ipp_port_SS.lib $(PORT)/views/ipp_port_FF.lib,SS FF))
$(eval $(call stage,ipp_group,routed,$(GROUP)/grt.odb,flow/detail_route.tcl flow/ipp_group/settings.tcl))
$(eval $(call eco_round,ipp_group,repaired,eco,$(GROUP)/routed.odb,constraints/ipp_group.func.sdc $(PORT)/views/ipp_port_SS.lib $(PORT)/views/ipp_port_TT.lib $(PORT)/views/ipp_port_FF.lib))
$(eval $(call stage,ipp_group,final,$(GROUP)/eco.odb,flow/finish.tcl flow/one_corner.tcl $(SESSION) flow/ipp_group/settings.tcl constraints/ipp_group.func.sdc $(PORT)/views/ipp_port_SS.lib $(PORT)/views/ipp_port_FF.lib,,,$(call final_readings,ipp_group)))

# ROUTE PROBE
# The placed partition routed globally without its tree, and the overflow in
# 20 um squares (flow/route_probe.tcl, flow/congestion_map.py).
.PHONY: route-probe-port
route-probe-port: $(PORT)/placed.odb
	LEVEL=ipp_port CORNERS=SS $(OPENROAD) flow/route_probe.tcl 2>&1 | tee $(PORT)/route_probe.log
	$(PYTHON_EXE) flow/congestion_map.py $(PORT)/reports/route_probe.rpt | tee $(PORT)/reports/route_probe_map.txt

# PARTITION ABSTRACT
# One session a corner, because with several corners loaded every view gets
# the slow clock-to-output. The views are written from the SDC without the
# clock's driving cell, which write_timing_model would count into every arc.
# ABSTRACT_SOURCE=placed gives early views for a trial of the group.
ABSTRACT_SOURCE ?= final
ABSTRACT_INPUTS := $(PORT)/$(ABSTRACT_SOURCE).odb $(if $(filter final,$(ABSTRACT_SOURCE)),$(PORT)/views/ipp_port.spef)

$(PORT)/views.key: $(ABSTRACT_INPUTS) FORCE
	@echo "$(NUM_CORES) $(DONT_USE_CELLS) $(ABSTRACT_SOURCE)" | $(KEY) $@ $(ABSTRACT_INPUTS) flow/common.tcl flow/ipp_port/settings.tcl flow/abstract.tcl constraints/ipp_port.func.sdc

$(PORT)/views/ipp_port.lef: $(PORT)/views.key
	mkdir -p $(PORT)/views
	sed '/set_driving_cell.*get_ports clk\]/d' constraints/ipp_port.func.sdc > $(PORT)/views/ipp_port.sdc
	test $$(diff constraints/ipp_port.func.sdc $(PORT)/views/ipp_port.sdc | grep -c '^<') -eq 1
	for corner in SS TT FF; do \
	  LEVEL=ipp_port CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(PORT)/views/abstract_$$corner.log; \
	done

$(PORT)/views/ipp_port_SS.lib $(PORT)/views/ipp_port_TT.lib $(PORT)/views/ipp_port_FF.lib: $(PORT)/views/ipp_port.lef
$(PORT)/views/ipp_port_SS_cts.lib $(PORT)/views/ipp_port_TT_cts.lib $(PORT)/views/ipp_port_FF_cts.lib: $(PORT)/views/ipp_port.lef
$(PORT)/views/ipp_port.spef: $(PORT)/final.odb

# GDS
# The technology file's LEF paths count from the DEF's folder, so it is made
# for each level. The kit's SRAMs have no layout and stay empty cells.
KIT := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

build/%/final.gds: build/%/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt --reference-dir build/$* --lef-files $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46 fakeram7_64x256,$(KIT_LEF)/$(ram).lef) \
	  $(if $(filter ipp_group,$*),$(abspath $(PORT)/views/ipp_port.lef))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
	  -rd in_files="$(CELL_GDS) $(if $(filter ipp_group,$*),$(abspath $(PORT)/final.gds))" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$*/gds.log

$(GROUP)/final.gds: $(PORT)/final.gds


# POWER SOURCES
# The feed points of both levels' IR checks follow the group's grid. They are
# committed, because sign-off reads them from the configuration.
.PHONY: power-sources
power-sources: $(GROUP)/pdn.odb
	LEVEL=ipp_group $(OPENROAD) scripts/power_sources.tcl

# LAYOUT PICTURES
# OpenROAD lists every cell with its unit, and KLayout's Python module draws
# the list with the signal wires of the DEF that the stage wrote beside its
# database. The group is drawn over its partition's own cells and wires. RUN
# names the run in the picture's title.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46 fakeram7_64x256,$(KIT_LEF)/$(ram).lef) \
  $(abspath $(wildcard $(PORT)/views/ipp_port.lef))
UNIT_DEPTH_ipp_port := 1
UNIT_DEPTH_ipp_group := 2
RUN ?=
picture_title = $(1) $(2)$(if $(RUN), in run $(RUN)), build/$(1)/$(2).odb

build/%.cells: build/%.odb flow/layout_cells.py
	openroad -python -no_init -no_splash -exit flow/layout_cells.py $< $@ $(UNIT_DEPTH_$(*D)) ipp_port 2>&1 | tee build/$*_cells.log

build/%/placed.png: build/%/placed.cells flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py --cells $< --out $@ --title "$(call picture_title,$*,placed)" \
	  $(if $(filter ipp_group,$*),--partition-cells $(PORT)/$(ABSTRACT_SOURCE).cells \
	  $(if $(filter final,$(ABSTRACT_SOURCE)),--partition-def $(PORT)/final.def --lef $(PICTURE_LEFS)))

build/%/final.png: build/%/final.cells flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py --cells $< --def build/$*/final.def --lef $(PICTURE_LEFS) --out $@ \
	  --title "$(call picture_title,$*,final)" \
	  $(if $(filter ipp_group,$*),--partition-cells $(PORT)/final.cells --partition-def $(PORT)/final.def)

.PRECIOUS: build/%.cells
$(GROUP)/placed.png: $(PORT)/$(ABSTRACT_SOURCE).cells
$(GROUP)/final.png: $(PORT)/final.cells

# SIGN-OFF
# Each level from its sources to GDS and views, the sign-off command on each
# level and the project's own checks, as steps in this order. Every step
# runs, whether an earlier one failed or not, and the target fails if any of
# them fails: a fault in the group's flow leaves the partition's views and
# sign-off standing.
SIGNOFF_JOBS := 6
SIGNOFF_STEPS := views-port signoff-port views-group signoff-group flat-timing scan-shift-port scan-shift-group \
  four-state hold-repair-case check-targets-port check-targets-group check-script-cases

.PHONY: signoff views-port $(SIGNOFF_STEPS)

views-port: $(PORT)/views/ipp_port.lef $(PORT)/final.gds

signoff-port: views-port
	signoff run signoff/ipp_port.toml -j $(SIGNOFF_JOBS)

signoff-group: views-port $(GROUP)/final.gds
	signoff run signoff/ipp_group.toml -j $(SIGNOFF_JOBS)

# A level's sign-off is not started when its views failed, since it would
# only run the failed stage again.
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  case "$$step $$failed " in signoff-*" views-$${step#signoff-} "*) \
	    echo "signoff: $$step not run, since views-$${step#signoff-} failed"; failed="$$failed $$step"; continue;; esac; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# CHECKS
check-port: $(PORT)/placed.odb
	LEVEL=ipp_port $(OPENROAD) scripts/check_floorplan.tcl

check-group: $(GROUP)/placed.odb
	LEVEL=ipp_group $(OPENROAD) scripts/check_floorplan.tcl

# The check must refuse a partition whose link pin was moved to the east edge.
check-cases: $(PORT)/placed.odb
	! LEVEL=ipp_port PATCH=tests/cases/port_pin_east.tcl $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(PORT) $(GROUP) build/flow/ipp_port build/flow/ipp_group

FORCE:

include ci.mk
include checks.mk
include flat.mk
include views.mk
include model.mk
