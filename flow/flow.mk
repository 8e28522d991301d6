THREADS ?= 4
DESIGN ?= design.json
PYTHON ?= python3
FLOW_BUILD ?= build/flow

design_field = $(if $(wildcard $(DESIGN)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))$(1)))"))

# design
export FLOW_DIR := flow
export FLOW_BUILD
export FLOW_THREADS := $(THREADS)
export FLOW_TOP := $(call design_field,['top'].split())
export FLOW_FILES := $(call design_field,['files'])
export FLOW_INCLUDES := $(call design_field,['inc'])
export FLOW_MACROS := $(call design_field,['macros'])
export FLOW_SDC := constraints/func.sdc

# synthesis
export FLOW_PERIOD_PS := 7234

# floorplan
# an empty die width lets the floorplan size the 3:2 outline from the synthesized area
export FLOW_UTILIZATION := 0.53
export FLOW_DIE_WIDTH ?=
export FLOW_CORE_MARGIN := 10.08
export FLOW_MACRO_HALO := 20
export FLOW_BANK_CHANNEL := 100
export FLOW_PIN_SPAN := 80
export FLOW_MIN_LAYER := Metal2
export FLOW_MAX_LAYER := TopMetal1

# power grid
export FLOW_STRAP_WIDTH := 2.2
export FLOW_STRAP_PITCH := 75.6
export FLOW_STRAP_OFFSET := 13.6

# placement
export FLOW_PLACE_DENSITY := 0.62
export FLOW_MAX_UTILIZATION := 70
export FLOW_MACRO_CLOCK_ADVANCE := 0.8

# checks
export FLOW_SYNC_FIRST_STAGES := *stage1*

OPENROAD := openroad -no_init -no_splash -exit
FLOW_SCRIPTS := flow/setup.tcl $(FLOW_SDC)

.PHONY: synth floorplan place check-floorplan check-floorplan-bad picture

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/7_detail_place.odb check-floorplan

$(FLOW_BUILD)/synth.v: flow/synth.tcl $(DESIGN) $(FLOW_FILES)
	mkdir -p $(FLOW_BUILD)
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_BUILD)/1_synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/1_synth.log; exit 1)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/2_floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/2_floorplan.log; exit 1)
	FLOW_CHECK_DB=$@ FLOW_CHECK_STAGE=floorplan $(OPENROAD) flow/check_floorplan.tcl || (rm -f $@; exit 1)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb flow/scan.tcl
	$(OPENROAD) flow/scan.tcl > $(FLOW_BUILD)/3_scan.log 2>&1 || (tail -20 $(FLOW_BUILD)/3_scan.log; exit 1)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/4_pdn.log 2>&1 || (tail -20 $(FLOW_BUILD)/4_pdn.log; exit 1)

$(FLOW_BUILD)/5_global_place.odb: $(FLOW_BUILD)/4_pdn.odb flow/global_place.tcl
	$(OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/5_global_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/5_global_place.log; exit 1)

$(FLOW_BUILD)/6_repair.odb: $(FLOW_BUILD)/5_global_place.odb flow/repair.tcl
	$(OPENROAD) flow/repair.tcl > $(FLOW_BUILD)/6_repair.log 2>&1 || (tail -20 $(FLOW_BUILD)/6_repair.log; exit 1)

$(FLOW_BUILD)/7_detail_place.odb: $(FLOW_BUILD)/6_repair.odb flow/detail_place.tcl
	$(OPENROAD) flow/detail_place.tcl > $(FLOW_BUILD)/7_detail_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/7_detail_place.log; exit 1)

check-floorplan: $(FLOW_BUILD)/7_detail_place.odb
	FLOW_CHECK_DB=$< FLOW_CHECK_STAGE=placed $(OPENROAD) flow/check_floorplan.tcl

# the check must fail on a placed design with one macro rotated and the clock pin moved into the
# keep-out
check-floorplan-bad: $(FLOW_BUILD)/7_detail_place.odb
	$(OPENROAD) flow/damage.tcl > $(FLOW_BUILD)/damaged.log 2>&1 || (tail -20 $(FLOW_BUILD)/damaged.log; exit 1)
	! FLOW_CHECK_DB=$(FLOW_BUILD)/damaged.odb FLOW_CHECK_STAGE=placed $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_bad.log 2>&1
	grep -q "orientation" $(FLOW_BUILD)/check_bad.log
	grep -q "keep-out" $(FLOW_BUILD)/check_bad.log

# layout picture of the placed design, flip-flops coloured by unit
picture: $(FLOW_BUILD)/7_detail_place.odb
	echo "read_db $<; write_def $(FLOW_BUILD)/7_detail_place.def" > $(FLOW_BUILD)/picture.tcl
	$(OPENROAD) $(FLOW_BUILD)/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	PICTURE_DEF=$(FLOW_BUILD)/7_detail_place.def PICTURE_PNG=$(FLOW_BUILD)/layout_placed.png klayout -zz -r flow/picture.py
