CHECK_NETLIST ?= build/flow/final.v
CHECK_BUILD := build/checks
CHECK_PYTHON = $(or $(PYTHON),python3)
CHECK_THREADS = $(or $(THREADS),4)
CHECK_SCAN_BAD := $(CHECK_BUILD)/scan_bad
CHECK_RESET_X_BAD := $(CHECK_BUILD)/reset_x_bad

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

check-scan: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/scan_shift.py $< --build $(CHECK_BUILD)/scan --threads $(CHECK_THREADS)

check-reset-x: $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/reset_x.py $< --build $(CHECK_BUILD)/reset_x

# the check must fail on a netlist with one chain cut and one scan enable held low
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
