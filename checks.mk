# PROJECT CHECKS
# The checks that the sign-off command leaves to the project. Each reads the
# database of its level, by default the routed one. On a placed database:
#   make scan-shift-port PORT_DB=build/ipp_port/placed.odb
CHECKS := build/checks
PORT_DB ?= $(PORT)/final.odb
GROUP_DB ?= $(GROUP)/final.odb
CHECK_OPENROAD := openroad -threads 3 -no_init -no_splash -exit

.PHONY: scan-shift-port scan-shift-group four-state check-targets-port check-targets-group check-script-cases bench-cases hold-repair-case early-cases

# NETLISTS AND CELL MODELS
# A check never names a database as a prerequisite, so that it judges what is
# there and never starts the flow. The netlist is written again on every run.
# $(1) database, $(2) netlist
define netlist
	test -f $(1) || (echo "FAIL no database $(1)"; false)
	mkdir -p $(dir $(2))
	DATABASE=$(1) NETLIST=$(2) $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(2).log 2>&1 || (cat $(2).log; false)
endef

# The kit models its cells in RVT only, and the netlists use LVT and SLVT of
# the same functions, so the models are renamed. A zero-delay run would let a
# flop behind a clock gate take the value that its neighbour has just
# clocked, so every flop output gets a delay of 100 ps.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach flavor,L SL,$(CHECKS)/cells_$(flavor).v)

$(CHECKS)/cells_%.v: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)
	mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/buf (QN, int_fwire_IQN);/buf #0.1 (QN, int_fwire_IQN);/' > $@
	test $$(grep -c 'buf #0.1 (QN' $@) -gt 10

SRAM_MODELS := $(wildcard sim/fakeram*.v)

# SCAN SHIFT
# $(1) level, $(2) chains, $(3) netlists, $(4) scan flops
define scan_shift
	iverilog -g2005 -DDESIGN=$(1) -P scan_shift_tb.CHAINS=$(2) -o $(CHECKS)/$(1)/scan_shift.vvp \
	  -s scan_shift_tb scripts/scan_shift_tb.v $(3) $(CELL_MODELS) $(SRAM_MODELS) 2> $(CHECKS)/$(1)/scan_shift.compile.log \
	  || (cat $(CHECKS)/$(1)/scan_shift.compile.log; false)
	flops=$(4); vvp -n $(CHECKS)/$(1)/scan_shift.vvp +flops=$$flops +cycles=$$((2 * flops / $(2) + 64)) \
	  | grep -v '^WARNING' | tee $(CHECKS)/$(1)/scan_shift.log
	grep -q '^scan_shift: passed' $(CHECKS)/$(1)/scan_shift.log
endef

# Scan flops of every size, since the ECO rounds size some of them up.
SCAN_FLOPS = grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' $(1)

scan-shift-port: $(CELL_MODELS)
	$(call netlist,$(PORT_DB),$(CHECKS)/ipp_port/netlist.v)
	$(call scan_shift,ipp_port,8,$(CHECKS)/ipp_port/netlist.v,$$($(call SCAN_FLOPS,$(CHECKS)/ipp_port/netlist.v)))

# The group's netlist holds the partition as a black box, which the
# partition's own netlist fills, so the port chains are shifted in place.
GROUP_NETLISTS := $(CHECKS)/ipp_group/netlist.v $(CHECKS)/ipp_group/ipp_port.v

scan-shift-group: $(CELL_MODELS)
	$(call netlist,$(GROUP_DB),$(word 1,$(GROUP_NETLISTS)))
	$(call netlist,$(PORT_DB),$(word 2,$(GROUP_NETLISTS)))
	$(call scan_shift,ipp_group,40,$(GROUP_NETLISTS),$$(( $$($(call SCAN_FLOPS,$(word 1,$(GROUP_NETLISTS)))) + \
	  $$(grep -c '^ *ipp_port ' $(word 1,$(GROUP_NETLISTS))) * $$($(call SCAN_FLOPS,$(word 2,$(GROUP_NETLISTS)))) )))

# FOUR-STATE RUN
# The RTL of both levels from unknown flops, through the shortest reset and
# initialization, with every qualified input unknown.
FOUR_STATE_RTL ?= rtl
FOUR_STATE := $(CHECKS)/four_state

# $(1) level, $(2) top sources, $(3) options
define four_state_run
	iverilog -g2012 $(3) -o $(FOUR_STATE)/$(1).vvp -s four_state_tb scripts/four_state_tb.sv $(2) sim/*.v \
	  > $(FOUR_STATE)/$(1).compile.log 2>&1 || (grep -v "sorry: constant selects" $(FOUR_STATE)/$(1).compile.log; false)
	vvp -n $(FOUR_STATE)/$(1).vvp | tee $(FOUR_STATE)/$(1).log
	grep -q '^four_state: passed' $(FOUR_STATE)/$(1).log
endef

four-state:
	mkdir -p $(FOUR_STATE)
	$(call four_state_run,ipp_port,$(FOUR_STATE_RTL)/ipp_port.v $(FOUR_STATE_RTL)/port_*.v $(FOUR_STATE_RTL)/sram_*.v $(FOUR_STATE_RTL)/clock_gate.v,-DPARTITION)
	$(call four_state_run,ipp_group,$(FOUR_STATE_RTL)/*.v,)

# FLOORPLAN TARGETS
# The floorplan check of CI and the targets that it leaves out, on the same
# database.
# $(1) level, $(2) database
define targets
	test -f $(2) || (echo "FAIL no database $(2)"; false)
	mkdir -p $(CHECKS)/$(1)
	LEVEL=$(1) DATABASE=$(2) $(CHECK_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/$(1)/check_floorplan.log
	LEVEL=$(1) DATABASE=$(2) $(CHECK_OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(CHECKS)/$(1)/check_targets.log
endef

check-targets-port:
	$(call targets,ipp_port,$(PORT_DB))

check-targets-group:
	$(call targets,ipp_group,$(GROUP_DB))

# CASES
# Every check must refuse its case, and with the line that names the fault.
# $(1) case, $(2) command, $(3) expected line
CASES := $(CHECKS)/cases

define refuse
	if $(2) > $(CASES)/$(1).log 2>&1; then echo "FAIL case $(1) passed its check"; false; fi
	grep -m 1 '$(3)' $(CASES)/$(1).log || (tail -20 $(CASES)/$(1).log; echo "FAIL case $(1) failed without '$(3)'"; false)
endef

# CASES WITHOUT A DATABASE
# The four-state check and the hold repairs' case need no database of the
# flow, so CI runs them with the cases that each must refuse: an output
# register without its reset; the free list's sweep index without its reset,
# whose sweep then never ends from an unknown start (from all ones, the
# testbench's workload reads a packet that differs, a bench case below); and
# the hold repairs without their test of nets held by dont_touch, on which
# insert_buffer stops.
EARLY_CASES := $(CASES)/early

hold-repair-case:
	mkdir -p $(CHECKS)/hold_repair
	$(CHECK_OPENROAD) scripts/hold_repair_case.tcl 2>&1 | tee $(CHECKS)/hold_repair/case.log
	grep -q '^hold_repair_case: passed' $(CHECKS)/hold_repair/case.log

# $(1) case: a copy of the RTL with the case's patch
define rtl_case
	mkdir -p $(EARLY_CASES)/$(1)
	cp -r rtl $(EARLY_CASES)/$(1)/
	patch -s -p1 -d $(EARLY_CASES)/$(1) < tests/cases/$(1).patch
endef

early-cases:
	rm -rf $(EARLY_CASES)
	mkdir -p $(EARLY_CASES)/hold_repair_unguarded/flow
	$(call rtl_case,link_ready_no_reset)
	$(call refuse,link_ready_no_reset,$(MAKE) --no-print-directory four-state FOUR_STATE_RTL=$(EARLY_CASES)/link_ready_no_reset/rtl FOUR_STATE=$(EARLY_CASES)/link_ready_no_reset/four_state,^FAIL link_ready is x)
	$(call rtl_case,sweep_index_no_reset)
	$(call refuse,sweep_index_no_reset,$(MAKE) --no-print-directory four-state FOUR_STATE_RTL=$(EARLY_CASES)/sweep_index_no_reset/rtl FOUR_STATE=$(EARLY_CASES)/sweep_index_no_reset/four_state,^FAIL link_ready never rose)
	cp flow/input_hold.tcl $(EARLY_CASES)/hold_repair_unguarded/flow/
	patch -s -p1 -d $(EARLY_CASES)/hold_repair_unguarded < tests/cases/hold_repair_unguarded.patch
	$(call refuse,hold_repair_unguarded,INPUT_HOLD=$(EARLY_CASES)/hold_repair_unguarded/flow/input_hold.tcl $(CHECK_OPENROAD) scripts/hold_repair_case.tcl,^FAIL path hold stopped: RSZ-3017)
	@echo "early-cases: every case refused"

check-script-cases:
	rm -rf $(CASES)
	$(MAKE) --no-print-directory early-cases
	$(call refuse,cells_slvt,LEVEL=ipp_group DATABASE=$(GROUP_DB) PATCH=tests/cases/cells_slvt.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl,^FAIL SLVT)
	$(call refuse,channel_wide,LEVEL=ipp_group DATABASE=$(GROUP_DB) PATCH=tests/cases/channel_wide.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl,^FAIL channel)
	$(call refuse,filter_flipped,LEVEL=ipp_port DATABASE=$(PORT_DB) PATCH=tests/cases/filter_flipped.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl,^FAIL macro u_filter)
	$(call refuse,buffer_unflipped,LEVEL=ipp_port DATABASE=$(PORT_DB) PATCH=tests/cases/buffer_unflipped.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl,^FAIL macro u_queue)
	$(call refuse,gate_enable_reset,LEVEL=ipp_port DATABASE=$(PORT_DB) PATCH=tests/cases/gate_enable_reset.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl,^FAIL clock gate)
	$(call refuse,scan_chains_crossed,PATCH=tests/cases/scan_chains_crossed.tcl $(MAKE) --no-print-directory scan-shift-port CHECKS=$(CASES)/scan PORT_DB=$(PORT_DB),^FAIL chain 1:)
	$(call refuse,scan_flop_bypassed,PATCH=tests/cases/scan_flop_bypassed.tcl $(MAKE) --no-print-directory scan-shift-port CHECKS=$(CASES)/scan_bypassed PORT_DB=$(PORT_DB),^FAIL scan_shift: the chains hold)
	$(call refuse,scan_flop_bypassed_floorplan,LEVEL=ipp_port DATABASE=$(PORT_DB) PATCH=tests/cases/scan_flop_bypassed.tcl $(CHECK_OPENROAD) scripts/check_floorplan.tcl,^FAIL scan chain 3 branches or stops after [0-9]* flops (2 next links))
	@echo "check-script-cases: every case refused"

# BENCH CASES
# Each patch puts a fault into a copy of the RTL, and the named run of the
# testbench must fail on it with the given line. The seed is the one that the
# sign-off command's bench check passes. The RTL's own assertions are left out,
# as the mutant check leaves them out, so that the testbench must find the
# fault at the pins.
BENCH_CASES := $(CHECKS)/bench_cases
BENCH_JOBS ?= 2
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --no-assert --top-module ipp_group_tb
BENCH_SEED := +verilator+seed+1 +verilator+rand+reset+1 +period_ns=0.941177

comma := ,

# $(1) case, $(2) run, $(3) expected line
define bench_refuse
	rm -rf $(BENCH_CASES)/$(1)
	mkdir -p $(BENCH_CASES)/$(1) $(CASES)
	cp -r rtl $(BENCH_CASES)/$(1)/
	patch -s -p1 -d $(BENCH_CASES)/$(1) < tests/cases/$(1).patch
	$(BENCH_VERILATOR) -j $(BENCH_JOBS) --Mdir $(BENCH_CASES)/$(1)/obj -o bench -Itb sim/*.v $(BENCH_CASES)/$(1)/rtl/*.v \
	  tb/ipp_model_pkg.sv tb/ipp_group_tb.sv > $(BENCH_CASES)/$(1)/build.log 2>&1 || (tail -20 $(BENCH_CASES)/$(1)/build.log; false)
	$(call refuse,$(1),$(BENCH_CASES)/$(1)/obj/bench $(BENCH_SEED) +test=$(2),$(3))
endef

bench-cases:
	$(call bench_refuse,link_hold_stuck,line_rate,^BENCH FAIL: port [0-3] link_ready low for)
	$(call bench_refuse,write_queue_last_slot,line_rate,^BENCH FAIL: port [0-3] VL [0-7] packet differs)
	$(call bench_refuse,request_next_resolved,workload,^BENCH FAIL: one VL a port under bank contention$(comma) arrangement [0-3]$(comma) grant delay [13]: port [0-3] took)
	$(call bench_refuse,vl15_head_finished_even,blocked_vls,^BENCH FAIL: port [0-3] returned [0-9]* cells and 1 packets on VL 15)
	$(call bench_refuse,free_list_three_stuck,blocked_vls,^BENCH FAIL: port [0-3] VL [0-7] packet differs)
	$(call bench_refuse,store_before_half_zero,line_rate,^BENCH FAIL: port [0-3] VL 0 packet differs)
	$(call bench_refuse,result_write_first,workload,^BENCH FAIL: one VL a port under bank contention$(comma) arrangement [0-3]$(comma) grant delay [13]: port [0-3] took)
	$(call bench_refuse,result_slot_read_missed,bank_flows,^BENCH FAIL: port [0-3] VL [0-7] packet differs)
	$(call bench_refuse,final_segment_queued,blocked_vls,^BENCH FAIL: port [0-3] VL [0-7] holds credit for)
	$(call bench_refuse,sweep_index_no_reset,workload,^BENCH FAIL: port [0-3] VL [0-7] packet differs)
	@echo "bench-cases: every case refused"
