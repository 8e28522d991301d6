SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/gimpo_rake.toml
FINGERS := $(shell sed -n 's/.*parameter *int *FINGERS *= *\([0-9]\).*/\1/p' rtl/gimpo_rake.sv | head -1)
THREADS ?= 4
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: all ci check-grade-sdc check-grade-sdc-bad cases check-cases model-test common-lag-fingers bench mutants coverage early signoff signoff-run own-checks check-final check-final-bad check-outline check-outline-bad check-abstract check-abstract-bad clean

all: place

-include flow/flow.mk
-include flow/eco.mk
-include checks/checks.mk

cases:
	$(PYTHON) model/gen_cases.py --fingers $(FINGERS)

check-cases:
	$(PYTHON) model/gen_cases.py --fingers $(FINGERS) --check

model-test:
	$(PYTHON) -m pytest -q model

# the common-lag throughput run at the other FINGERS values that the documents allow, each with its
# case generated for that FINGERS and the bench built with BENCH_FINGERS. It builds the bench twice,
# which takes several minutes, so CI does not run it.
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_CELLS)/sg13g2_stdcell.v $(BENCH_CELLS)/sg13g2_udp.v
FINGERS_RUNS := 4 5

common-lag-fingers:
	status=0; for fingers in $(FINGERS_RUNS); do \
		folder=build/fingers$$fingers; rm -rf $$folder; mkdir -p $$folder; \
		$(PYTHON) model/gen_cases.py --fingers $$fingers --only common_lag --out $$folder/cases || exit 1; \
		verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DBENCH_FINGERS=$$fingers --top-module gimpo_rake_tb \
			-Mdir $$folder/obj -j 2 $(BENCH_MODELS) rtl/*.sv tb/gimpo_rake_tb.sv > $$folder/build.log 2>&1 \
			|| { tail -20 $$folder/build.log; exit 1; }; \
		$$folder/obj/Vgimpo_rake_tb +test=common_lag +cases=$$folder/cases +period_ns=7.234 > $$folder/run.log 2>&1; \
		echo "FINGERS $$fingers: $$(grep -E '^(FIGURE symbol_cycles|BENCH)' $$folder/run.log | tr '\n' ' ')"; \
		grep -qx "BENCH PASS" $$folder/run.log || status=1; \
	done; exit $$status

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/7_detail_place.odb --out build/signoff/early -j $(THREADS)

# the 153.6 MHz grade's functional constraints are generated from the 138.24 MHz grade's
GRADE_153P6_SDC := constraints/func_153p6mhz.sdc

check-grade-sdc:
	$(PYTHON) constraints/grade_sdc.py --period 6.510 --out $(GRADE_153P6_SDC) --check

# the check must fail on a copy whose uncertainty differs from the base grade's
check-grade-sdc-bad:
	mkdir -p $(FLOW_BUILD)
	sed 's/^set_clock_uncertainty -setup 0.22 \[get_clocks clk\]/set_clock_uncertainty -setup 0.12 [get_clocks clk]/' \
		$(GRADE_153P6_SDC) > $(FLOW_BUILD)/grade_bad.sdc
	! cmp -s $(GRADE_153P6_SDC) $(FLOW_BUILD)/grade_bad.sdc
	! $(PYTHON) constraints/grade_sdc.py --period 6.510 --out $(FLOW_BUILD)/grade_bad.sdc --check

CI_STEPS := model-test check-cases check-grade-sdc check-grade-sdc-bad check-meeting check-meeting-bad \
	check-registered-outputs check-registered-outputs-bad bench coverage mutants place check-floorplan check-floorplan-bad early

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# the project's own checks of the final layout
check-final: $(FLOW_BUILD)/final.odb
	$(PYTHON) flow/check_final.py $(FLOW_BUILD)/final.rpt $(FLOW_BUILD)/final.clock.rpt > $(FLOW_BUILD)/check_final.log; \
		status=$$?; cat $(FLOW_BUILD)/check_final.log; exit $$status

# the check must fail on a report whose accumulator loop misses at the fast corner
check-final-bad: $(FLOW_BUILD)/final.odb
	sed -E 's/^(fast +setup +acc_loop +)[-0-9.]+/\1-0.250/' $(FLOW_BUILD)/final.rpt > $(FLOW_BUILD)/final_bad.rpt
	! $(PYTHON) flow/check_final.py $(FLOW_BUILD)/final_bad.rpt $(FLOW_BUILD)/final.clock.rpt > $(FLOW_BUILD)/check_final_bad.log
	grep -q "acc_loop setup at fast" $(FLOW_BUILD)/check_final_bad.log

check-outline: $(FLOW_BUILD)/final.odb
	FLOW_CHECK_DB=$< FLOW_CHECK_STAGE=final $(OPENROAD) flow/check_floorplan.tcl

# the check must fail on a final layout whose die is wider than the frozen outline
check-outline-bad: $(FLOW_BUILD)/final.odb
	$(OPENROAD) flow/damage_outline.tcl > $(FLOW_BUILD)/damaged_outline.log 2>&1 || (tail -20 $(FLOW_BUILD)/damaged_outline.log; exit 1)
	! FLOW_CHECK_DB=$(FLOW_BUILD)/damaged_outline.odb FLOW_CHECK_STAGE=final $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_outline_bad.log 2>&1
	grep -q "not the frozen" $(FLOW_BUILD)/check_outline_bad.log

# the abstract's pins and the pin order stay release 1.1's (run r14), read from runs/ without a
# rebuild of that release
RELEASE_11_PINS := runs/r14_abstract_pins.txt
RELEASE_11_PIN_ORDER := runs/r14_pins.txt

check-abstract: $(VIEWS)/$(FLOW_TOP).lef $(VIEWS)/$(FLOW_TOP)_pins.txt
	mkdir -p $(FLOW_BUILD)/views_checks
	$(PYTHON) flow/abstract_pins.py $(VIEWS)/$(FLOW_TOP).lef > $(FLOW_BUILD)/views_checks/abstract_pins.txt
	diff $(RELEASE_11_PINS) $(FLOW_BUILD)/views_checks/abstract_pins.txt
	diff $(RELEASE_11_PIN_ORDER) $(VIEWS)/$(FLOW_TOP)_pins.txt
	@echo "abstract pins and pin order equal to release 1.1's"

# the check must fail on an abstract with one pin moved by a grid step
check-abstract-bad: $(VIEWS)/$(FLOW_TOP).lef
	mkdir -p $(FLOW_BUILD)/views_checks
	awk '/^ *PIN / && !done {pin = 1} pin && /RECT/ && !done {$$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1} {print}' \
		$(VIEWS)/$(FLOW_TOP).lef > $(FLOW_BUILD)/views_checks/moved_pin.lef
	$(PYTHON) flow/abstract_pins.py $(FLOW_BUILD)/views_checks/moved_pin.lef > $(FLOW_BUILD)/views_checks/moved_pin.txt
	! diff -q $(RELEASE_11_PINS) $(FLOW_BUILD)/views_checks/moved_pin.txt

OWN_CHECKS := check-outline check-outline-bad check-final check-final-bad check-scan check-scan-bad check-reset-x check-reset-x-bad check-views \
	check-abstract check-abstract-bad check-meeting check-meeting-bad check-grade-sdc check-grade-sdc-bad \
	check-registered-outputs check-registered-outputs-bad

own-checks: $(OWN_CHECKS)

# everything from the sources to the GDS and the views, then the project's own checks and the
# sign-off run side by side; the own checks' log is printed at the end, and the target fails when
# either fails
# one layout is signed off at each speed grade, by the grade's configuration (Gimpo-RAKE
# specification, Speed grades), both at once, each with SIGNOFF_JOBS jobs; each run writes its own
# folder, and its log goes to build/signoff/NAME.log and is printed when both have ended
GRADE_CONFIGS := signoff/gimpo_rake.toml signoff/gimpo_rake_153p6mhz.toml
SIGNOFF_COMMAND ?= mkdir -p build/signoff; for config in $(GRADE_CONFIGS); do \
		signoff run $$config -j $(SIGNOFF_JOBS) > build/signoff/$$(basename $$config .toml).log 2>&1 & \
		pids="$$pids $$!"; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
		for config in $(GRADE_CONFIGS); do cat build/signoff/$$(basename $$config .toml).log; done; \
		test $$status = 0

# the sign-off run's equivalence and size checks read the synthesized netlist of the current RTL,
# which no layout stage of a metal-only change needs. Every metal-only change that has a sign-off
# configuration of its own (signoff/gimpo_rake_NAME.toml) is signed off after the design itself.
# (a change is a folder eco/NAME; the speed grades' configurations are not changes)
ECO_NAMES := $(if $(ECO),,$(foreach name,$(notdir $(wildcard eco/*)),$(if $(wildcard signoff/gimpo_rake_$(name).toml),$(name))))

signoff: synth final views
	$(MAKE) signoff-run
	for name in $(ECO_NAMES); do $(MAKE) signoff ECO=$$name || exit 1; done

signoff-run:
	mkdir -p $(FLOW_BUILD)
	$(MAKE) -k $(OWN_CHECKS) > $(FLOW_BUILD)/own_checks.log 2>&1 & own=$$!; \
		$(SIGNOFF_COMMAND); status=$$?; \
		if wait $$own; then echo "own checks: all passed" >> $(FLOW_BUILD)/own_checks.log; \
		else echo "own checks: some failed" >> $(FLOW_BUILD)/own_checks.log; status=1; fi; \
		cat $(FLOW_BUILD)/own_checks.log; exit $$status

clean:
	rm -rf build/flow build/eco build/signoff build/tb build/rtl
