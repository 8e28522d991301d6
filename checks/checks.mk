CHECK_NETLIST ?= build/flow/final.v
CHECK_BUILD ?= build/checks
CHECK_PYTHON = $(or $(PYTHON),python3)
CHECK_THREADS = $(or $(THREADS),4)
CHECK_SCAN_BAD := $(CHECK_BUILD)/scan_bad
CHECK_RESET_X_BAD := $(CHECK_BUILD)/reset_x_bad
CHECK_RTL ?= rtl
CHECK_MEETING_RTL := $(CHECK_RTL)/handover_seq.sv $(CHECK_RTL)/round_sat.sv checks/clock_gate_free.sv
CHECK_MEETING_BAD := $(CHECK_BUILD)/meeting_bad

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad check-meeting check-meeting-bad \
	check-registered-outputs check-registered-outputs-bad

# every output bit straight from a flip-flop of the rtl (Gimpo-RAKE interface, Ports)
check-registered-outputs:
	$(CHECK_PYTHON) checks/registered_outputs.py --build $(CHECK_BUILD)/registered_outputs

# the check must fail on a ring node whose output register reaches the port through a multiplexer
check-registered-outputs-bad:
	$(CHECK_PYTHON) checks/registered_outputs.py --damage $(CHECK_RTL)/ring_node.sv $(CHECK_BUILD)/registered_outputs_bad/ring_node.sv
	! $(CHECK_PYTHON) checks/registered_outputs.py --rtl $(CHECK_BUILD)/registered_outputs_bad/ring_node.sv \
	    --build $(CHECK_BUILD)/registered_outputs_bad > $(CHECK_BUILD)/registered_outputs_bad/check.log 2>&1
	grep -q "FAIL  16 of 82 output bits not straight from a flip-flop" $(CHECK_BUILD)/registered_outputs_bad/check.log

# a handoff and an accepted ACT_CTRL write in one cycle: the write wins (Gimpo-RAKE interface,
# Concurrent requests), proved on the sequencer, since the two cannot meet at the ports
check-meeting:
	$(CHECK_PYTHON) checks/meeting.py prove --rtl $(CHECK_MEETING_RTL) --build $(CHECK_BUILD)/meeting

# the check must fail on a sequencer that gives the handoff priority
check-meeting-bad:
	mkdir -p $(CHECK_MEETING_BAD)
	$(CHECK_PYTHON) checks/meeting.py damage --rtl $(CHECK_RTL)/handover_seq.sv --out $(CHECK_MEETING_BAD)/handover_seq.sv
	! $(CHECK_PYTHON) checks/meeting.py prove --rtl $(CHECK_MEETING_BAD)/handover_seq.sv $(CHECK_RTL)/round_sat.sv checks/clock_gate_free.sv \
	    --build $(CHECK_MEETING_BAD) > $(CHECK_MEETING_BAD)/check.log 2>&1
	grep -q "FAIL  write wins, owner 0 to 1: STATUS\[6\] can be 1" $(CHECK_MEETING_BAD)/check.log
	grep -q "FAIL  write wins, owner 1 to 0: STATUS\[6\] can be 1" $(CHECK_MEETING_BAD)/check.log

check-scan: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/scan_shift.py $< --build $(CHECK_BUILD)/scan --threads $(CHECK_THREADS)

check-reset-x: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/reset_x.py $< --build $(CHECK_BUILD)/reset_x

# the check must fail on a netlist with one chain cut and one scan enable held low, and with the
# multiplexer of a stage through a flip-flop without scan turned to its functional input
check-scan-bad: $(CHECK_NETLIST)
	mkdir -p $(CHECK_SCAN_BAD)
	$(CHECK_PYTHON) checks/damage.py scan $< $(CHECK_SCAN_BAD)/damaged.v --expect $(CHECK_SCAN_BAD)/expected.txt
	! $(CHECK_PYTHON) checks/scan_shift.py $(CHECK_SCAN_BAD)/damaged.v --build $(CHECK_SCAN_BAD) --threads $(CHECK_THREADS) \
	    > $(CHECK_SCAN_BAD)/check.log 2>&1
	$(CHECK_PYTHON) checks/damage.py verify $(CHECK_SCAN_BAD)/expected.txt $(CHECK_SCAN_BAD)/check.log

# the check must fail on a netlist with one valid flip-flop unreset and one ring output undriven
check-reset-x-bad: $(CHECK_NETLIST)
	mkdir -p $(CHECK_RESET_X_BAD)
	$(CHECK_PYTHON) checks/damage.py reset $< $(CHECK_RESET_X_BAD)/damaged.v --expect $(CHECK_RESET_X_BAD)/expected.txt
	! $(CHECK_PYTHON) checks/reset_x.py $(CHECK_RESET_X_BAD)/damaged.v --build $(CHECK_RESET_X_BAD) > $(CHECK_RESET_X_BAD)/check.log 2>&1
	$(CHECK_PYTHON) checks/damage.py verify $(CHECK_RESET_X_BAD)/expected.txt $(CHECK_RESET_X_BAD)/check.log

# hand-off views
VIEW_CHECKS = $(FLOW_BUILD)/views_checks

.PHONY: check-views check-views-gds check-views-gds-bad check-views-lef check-views-lef-bad check-views-pins \
	check-views-pins-bad check-views-lib check-views-lib-bad check-views-sdc check-views-sdc-bad

check-views: check-views-gds check-views-gds-bad check-views-lef check-views-lef-bad check-views-pins check-views-pins-bad \
	check-views-lib check-views-lib-bad check-views-sdc check-views-sdc-bad

check-views-gds: $(VIEWS)/$(FLOW_TOP).gds
	VIEW_GDS=$< VIEW_TOP=$(FLOW_TOP) VIEW_MACROS="$(FLOW_MACROS)" VIEW_DEF=$(FLOW_BUILD)/final.def klayout -zz -r checks/views_gds.py

# the check must fail on the sign-off stream, which carries the memories' own layout
check-views-gds-bad: $(FLOW_BUILD)/final.odb
	mkdir -p $(VIEW_CHECKS)
	! VIEW_GDS=$(FLOW_BUILD)/final.gds VIEW_TOP=$(FLOW_TOP) VIEW_MACROS="$(FLOW_MACROS)" VIEW_DEF=$(FLOW_BUILD)/final.def \
		klayout -zz -r checks/views_gds.py > $(VIEW_CHECKS)/gds_bad.log 2>&1
	grep -q "the GDS embeds its layout" $(VIEW_CHECKS)/gds_bad.log

check-views-lef: $(VIEWS)/$(FLOW_TOP).lef
	$(CHECK_PYTHON) checks/views_lef.py $< --def $(FLOW_BUILD)/final.def

# the check must fail on an abstract with an obstruction and a pin moved into the keep-out
check-views-lef-bad: $(VIEWS)/$(FLOW_TOP).lef
	mkdir -p $(VIEW_CHECKS)
	$(CHECK_PYTHON) checks/views_damage.py lef $< $(VIEW_CHECKS)/damaged.lef
	! $(CHECK_PYTHON) checks/views_lef.py $(VIEW_CHECKS)/damaged.lef --def $(FLOW_BUILD)/final.def > $(VIEW_CHECKS)/lef_bad.log 2>&1
	grep -q "obstruction on Metal3 in the keep-out" $(VIEW_CHECKS)/lef_bad.log
	grep -q "pin clk in the keep-out" $(VIEW_CHECKS)/lef_bad.log

check-views-pins: $(VIEWS)/$(FLOW_TOP)_pins.txt $(VIEWS)/$(FLOW_TOP).lef
	$(CHECK_PYTHON) checks/views_pins.py $< --lef $(VIEWS)/$(FLOW_TOP).lef

# the check must fail on a pin order with two sample pins swapped
check-views-pins-bad: $(VIEWS)/$(FLOW_TOP)_pins.txt $(VIEWS)/$(FLOW_TOP).lef
	mkdir -p $(VIEW_CHECKS)
	$(CHECK_PYTHON) checks/views_damage.py pins $< $(VIEW_CHECKS)/damaged_pins.txt
	! $(CHECK_PYTHON) checks/views_pins.py $(VIEW_CHECKS)/damaged_pins.txt --lef $(VIEWS)/$(FLOW_TOP).lef > $(VIEW_CHECKS)/pins_bad.log 2>&1
	grep -q "smp_i\[0\] at" $(VIEW_CHECKS)/pins_bad.log
	grep -q "smp_i\[1\] at" $(VIEW_CHECKS)/pins_bad.log

check-views-lib: $(VIEWS)/$(FLOW_TOP)_slow.lib $(VIEWS)/$(FLOW_TOP)_fast.lib $(VIEWS)/$(FLOW_TOP)_func_slow.sdc $(VIEWS)/$(FLOW_TOP).v
	$(CHECK_PYTHON) checks/views_lib.py --build $(FLOW_BUILD) --top $(FLOW_TOP) \
		--sdc $(VIEWS)/$(FLOW_TOP)_func_slow.sdc --work $(VIEW_CHECKS)/lib --jobs $(CHECK_THREADS)

# the check must fail on a slow model with one hold arc removed and one clock-to-output arc scaled
check-views-lib-bad: $(VIEWS)/$(FLOW_TOP)_slow.lib $(VIEWS)/$(FLOW_TOP)_func_slow.sdc $(VIEWS)/$(FLOW_TOP).v
	mkdir -p $(VIEW_CHECKS)/lib_bad_models
	$(CHECK_PYTHON) checks/views_damage.py lib $< $(VIEW_CHECKS)/lib_bad_models/$(FLOW_TOP)_slow.lib
	! $(CHECK_PYTHON) checks/views_lib.py --build $(FLOW_BUILD) --top $(FLOW_TOP) \
		--sdc $(VIEWS)/$(FLOW_TOP)_func_slow.sdc --corners slow --models $(VIEW_CHECKS)/lib_bad_models \
		--work $(VIEW_CHECKS)/lib_bad --jobs 1 > $(VIEW_CHECKS)/lib_bad.log 2>&1
	grep -q "slow smp_valid clk hold: the block has it, the model not" $(VIEW_CHECKS)/lib_bad.log
	grep -q "slow sym_valid clk output_max: model" $(VIEW_CHECKS)/lib_bad.log

check-views-sdc: $(addprefix $(VIEWS)/$(FLOW_TOP)_,func_slow.sdc func_fast.sdc func_153p6mhz_slow.sdc func_153p6mhz_fast.sdc \
	scan_shift_slow.sdc scan_shift_fast.sdc)
	$(CHECK_PYTHON) checks/views_sdc.py --build $(FLOW_BUILD) --top $(FLOW_TOP) --modes func func_153p6mhz scan_shift \
		--work $(VIEW_CHECKS)/sdc --jobs $(CHECK_THREADS)

# the check must fail where the functional SDC of the slow corner is the fast corner's, whose budgets
# count from another register
check-views-sdc-bad: $(VIEWS)/$(FLOW_TOP)_func_fast.sdc
	rm -rf $(VIEW_CHECKS)/sdc_bad_views
	mkdir -p $(VIEW_CHECKS)/sdc_bad_views
	cp $< $(VIEW_CHECKS)/sdc_bad_views/$(FLOW_TOP)_func_slow.sdc
	cp $< $(VIEW_CHECKS)/sdc_bad_views/$(FLOW_TOP)_func_fast.sdc
	! $(CHECK_PYTHON) checks/views_sdc.py --build $(FLOW_BUILD) --top $(FLOW_TOP) --modes func \
		--views $(VIEW_CHECKS)/sdc_bad_views --work $(VIEW_CHECKS)/sdc_bad --jobs $(CHECK_THREADS) > $(VIEW_CHECKS)/sdc_bad.log 2>&1
	grep -q "^FAIL func slow port smp_i\[0\] setup: hand-off" $(VIEW_CHECKS)/sdc_bad.log
	! grep -q "^FAIL func fast" $(VIEW_CHECKS)/sdc_bad.log
