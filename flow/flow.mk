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
# the layout is built for the faster speed grade, 153.6 MHz, and signed off at both (Gimpo-RAKE
# specification, Speed grades)
export FLOW_SDC := constraints/func_153p6mhz.sdc

# synthesis
export FLOW_ABC_DELAY_PS := 3500

# floorplan
# the outline frozen with the RTL: 3:2 at 53% starting utilization on the netlist of the freeze
export FLOW_UTILIZATION := 0.53
export FLOW_DIE_WIDTH := 2247.84
export FLOW_DIE_HEIGHT := 1498.56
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
export FLOW_ACC_ENTRIES := u_acc.*entry_*
export FLOW_ACC_PLACE_MARGIN := 0.8
export FLOW_ACC_REGION_CENTER := 920 750
export FLOW_ACC_REGION_DENSITY := 0.60
export FLOW_ACC_REGION_ASPECT := 1.5
export FLOW_ACC_REGION_TYPE := EXCLUSIVE

# spare cells
# a group at each point of a 10 by 7 grid over the core, left out where it would reach the keep-out,
# a macro or its halo
export FLOW_SPARE_ROWS := 7
export FLOW_SPARE_COLUMNS := 10
export FLOW_SPARE_MARGIN := 10
export FLOW_SPARE_GROUP := sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_dfrbpq_1 1
export FLOW_SPARE_TIE := sg13g2_tielo/L_LO
export FLOW_SPARE_CLOCK := clk

# clock tree
export FLOW_TRUNK_BUFFER := sg13g2_buf_16
export FLOW_TRUNK_SPACING := 250
export FLOW_CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export FLOW_CTS_TREE_BUFFER := sg13g2_buf_8
export FLOW_CTS_SINK_BUFFER := sg13g2_buf_4
export FLOW_GATE_BUFFER := sg13g2_buf_4
export FLOW_CTS_CLUSTER_DIAMETER := 60
export FLOW_CTS_BUFFER_DISTANCE := 100
export FLOW_CTS_INSERTION_DELAY := 0
export FLOW_CLOCK_RC_LAYER := Metal5
export FLOW_ACC_BRANCH := 1
export FLOW_ACC_FLATTEN := 1
export FLOW_ACC_GATES := u_acc.*u_gate.u_cell
export FLOW_ACC_ROOT_BUFFER := sg13g2_buf_16
export FLOW_ACC_DRIVE_BUFFER := sg13g2_buf_16
export FLOW_ACC_LEAF_BUFFER := sg13g2_buf_8
export FLOW_ACC_INPUTS := u_acc.select_* u_acc.write_* u_acc.leaky* u_acc.update* u_acc.carry_in* u_acc.addend_*
export FLOW_ACC_GATE_STAND_IN := sg13g2_buf_2
export FLOW_SKEW_ROUNDS := 3
export FLOW_SKEW_TOLERANCE := 0.04
export FLOW_TAP_DELAY := 0.2
export FLOW_SETUP_MARGIN := 0.1
export FLOW_SLEW_MARGIN := 20
export FLOW_CAP_MARGIN := 20
export FLOW_HOLD_MARGIN := 0.1

# routing
export FLOW_CLOCK_LAYERS := Metal4-TopMetal1
export FLOW_ADJUST_METAL2 := 0.4
export FLOW_ADJUST_METAL3 := 0.3
export FLOW_ADJUST_UPPER := 0.15
export FLOW_ROUTE_ITERATIONS := 6

# final database
# release 1.2 is a full-layer revision, so the final stage starts from the routed-database ECO
FLOW_FINAL_START := 14_eco

# routed-database ECO
export FLOW_ECO_MOVE_DISTANCE := 30
export FLOW_ECO_SETUP_MARGIN := 0.05
export FLOW_ECO_HOLD_MARGIN := 0.05
export FLOW_ECO_SLEW_MARGIN := 10
export FLOW_ECO_CAP_MARGIN := 10
export FLOW_ECO_ANTENNA_ROUNDS := 2

# clock skew on the routed layout
# the tap and buffer delays and the wire delay per micron are those measured at the slow corner on a
# trial round on r31's routed database, where a tap on a net 680 um away added 0.34 ns and each
# buffer ahead of an early leaf 0.13 ns on average
export FLOW_ECO_SKEW := 0
export FLOW_ECO_SKEW_TOLERANCE := 0.25
export FLOW_ECO_SKEW_WIRE_DELAY := 0.0003
export FLOW_ECO_SKEW_TAP_DELAY := 0.25
export FLOW_ECO_SKEW_BUFFER_DELAY := 0.13

# checks
export FLOW_SYNC_FIRST_STAGES := *stage1*

# metal-only change
# ECO=NAME builds the change in eco/NAME in build/eco/NAME, on the final database of this checkout's
# own flow, and synthesizes the copy of rtl/ that the change patches. Its stages are in flow/eco.mk,
# which no stage of the frozen design reads, so that editing them rebuilds nothing of that design.
FLOW_FROZEN := build/flow
ifneq ($(ECO),)
FLOW_BUILD := build/eco/$(ECO)
FLOW_FILES := $(addprefix $(FLOW_BUILD)/src/,$(FLOW_FILES))
FLOW_FINAL_START := 16_metal_route
endif

OPENROAD := openroad -no_init -no_splash -exit
FLOW_SCRIPTS := flow/setup.tcl flow/flow.mk $(FLOW_SDC)

.PHONY: synth floorplan place cts route eco final views feed-points check-floorplan check-floorplan-bad picture picture-routed

synth: $(FLOW_BUILD)/synth.v
cts: $(FLOW_BUILD)/8_cts.odb
route: $(FLOW_BUILD)/10_detail_route.odb
eco: $(FLOW_BUILD)/14_eco.odb
final: $(FLOW_BUILD)/final.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/7_detail_place.odb check-floorplan

# stage inputs
# each stage depends on a stamp of its scripts' contents rather than on their dates
STAMPS := $(FLOW_BUILD)/stamps
inputs_synth := flow/synth.tcl flow/flow.mk $(DESIGN) $(FLOW_FILES)
inputs_2_floorplan := flow/floorplan.tcl $(FLOW_SCRIPTS)
inputs_3_scan := flow/scan.tcl $(FLOW_SCRIPTS)
inputs_4_pdn := flow/pdn.tcl $(FLOW_SCRIPTS)
inputs_5_global_place := flow/global_place.tcl flow/regions.tcl $(FLOW_SCRIPTS)
inputs_6_repair := flow/repair.tcl $(FLOW_SCRIPTS)
inputs_7_detail_place := flow/detail_place.tcl flow/regions.tcl flow/spare.tcl $(FLOW_SCRIPTS)
inputs_8_cts := flow/cts.tcl flow/skew.tcl flow/clocks.tcl flow/rebuffer.tcl flow/corner_rc.tcl $(FLOW_SCRIPTS)
inputs_9_global_route := flow/global_route.tcl flow/clocks.tcl flow/rebuffer.tcl flow/corner_rc.tcl $(FLOW_SCRIPTS)
inputs_10_detail_route := flow/detail_route.tcl flow/clocks.tcl $(FLOW_SCRIPTS)
inputs_11_eco := flow/eco.tcl flow/eco_skew.tcl flow/skew.tcl flow/clocks.tcl flow/corner_rc.tcl $(FLOW_SCRIPTS)
inputs_12_eco := $(inputs_11_eco)
inputs_13_eco := flow/eco_electrical.tcl $(inputs_11_eco)
inputs_14_eco := $(inputs_13_eco)
inputs_final := flow/final.tcl flow/clocks.tcl flow/corner_rc.tcl flow/stream.py $(FLOW_SCRIPTS)

.PHONY: FORCE
FORCE:

$(STAMPS)/%.inputs: FORCE
	@flow/stamp.sh $@ $(inputs_$*)

$(FLOW_BUILD)/synth.v: $(STAMPS)/synth.inputs
	mkdir -p $(FLOW_BUILD)
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_BUILD)/1_synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/1_synth.log; exit 1)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/synth.v $(STAMPS)/2_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/2_floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/2_floorplan.log; exit 1)
	FLOW_CHECK_DB=$@ FLOW_CHECK_STAGE=floorplan $(OPENROAD) flow/check_floorplan.tcl || (rm -f $@; exit 1)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb $(STAMPS)/3_scan.inputs
	$(OPENROAD) flow/scan.tcl > $(FLOW_BUILD)/3_scan.log 2>&1 || (tail -20 $(FLOW_BUILD)/3_scan.log; exit 1)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb $(STAMPS)/4_pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/4_pdn.log 2>&1 || (tail -20 $(FLOW_BUILD)/4_pdn.log; exit 1)

$(FLOW_BUILD)/5_global_place.odb: $(FLOW_BUILD)/4_pdn.odb $(STAMPS)/5_global_place.inputs
	$(OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/5_global_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/5_global_place.log; exit 1)

$(FLOW_BUILD)/6_repair.odb: $(FLOW_BUILD)/5_global_place.odb $(STAMPS)/6_repair.inputs
	$(OPENROAD) flow/repair.tcl > $(FLOW_BUILD)/6_repair.log 2>&1 || (tail -20 $(FLOW_BUILD)/6_repair.log; exit 1)

$(FLOW_BUILD)/7_detail_place.odb: $(FLOW_BUILD)/6_repair.odb $(STAMPS)/7_detail_place.inputs
	$(OPENROAD) flow/detail_place.tcl > $(FLOW_BUILD)/7_detail_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/7_detail_place.log; exit 1)

$(FLOW_BUILD)/8_cts.odb: $(FLOW_BUILD)/7_detail_place.odb $(STAMPS)/8_cts.inputs
	$(OPENROAD) flow/cts.tcl > $(FLOW_BUILD)/8_cts.log 2>&1 || (tail -20 $(FLOW_BUILD)/8_cts.log; exit 1)

$(FLOW_BUILD)/9_global_route.odb: $(FLOW_BUILD)/8_cts.odb $(STAMPS)/9_global_route.inputs
	$(OPENROAD) flow/global_route.tcl > $(FLOW_BUILD)/9_global_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/9_global_route.log; exit 1)

$(FLOW_BUILD)/10_detail_route.odb: $(FLOW_BUILD)/9_global_route.odb $(STAMPS)/10_detail_route.inputs
	$(OPENROAD) flow/detail_route.tcl > $(FLOW_BUILD)/10_detail_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/10_detail_route.log; exit 1)

# two rounds on the routed database, each of which first corrects the clock skew on the extracted
# layout, the second with the buffers of the worst paths moved to their drivers first
$(FLOW_BUILD)/11_eco.odb: $(FLOW_BUILD)/10_detail_route.odb $(STAMPS)/11_eco.inputs
	FLOW_ECO_START=10_detail_route FLOW_ECO_STAGE=11_eco FLOW_ECO_MOVE_PATHS=0 FLOW_ECO_SKEW=1 \
		$(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/11_eco.log 2>&1 || (tail -20 $(FLOW_BUILD)/11_eco.log; exit 1)

$(FLOW_BUILD)/12_eco.odb: $(FLOW_BUILD)/11_eco.odb $(STAMPS)/12_eco.inputs
	FLOW_ECO_START=11_eco FLOW_ECO_STAGE=12_eco FLOW_ECO_MOVE_PATHS=500 FLOW_ECO_SKEW=1 \
		$(OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/12_eco.log 2>&1 || (tail -20 $(FLOW_BUILD)/12_eco.log; exit 1)

# two electrical rounds, each on the layout extracted after the round before it; a round that finds
# no slew or capacitance miss passes the database on
$(FLOW_BUILD)/13_eco.odb: $(FLOW_BUILD)/12_eco.odb $(STAMPS)/13_eco.inputs
	FLOW_ECO_START=12_eco FLOW_ECO_STAGE=13_eco \
		$(OPENROAD) flow/eco_electrical.tcl > $(FLOW_BUILD)/13_eco.log 2>&1 || (tail -20 $(FLOW_BUILD)/13_eco.log; exit 1)

$(FLOW_BUILD)/14_eco.odb: $(FLOW_BUILD)/13_eco.odb $(STAMPS)/14_eco.inputs
	FLOW_ECO_START=13_eco FLOW_ECO_STAGE=14_eco \
		$(OPENROAD) flow/eco_electrical.tcl > $(FLOW_BUILD)/14_eco.log 2>&1 || (tail -20 $(FLOW_BUILD)/14_eco.log; exit 1)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/$(FLOW_FINAL_START).odb $(STAMPS)/final.inputs
	FLOW_FINAL_START=$(FLOW_FINAL_START) $(OPENROAD) flow/final.tcl > $(FLOW_BUILD)/final.log 2>&1 || (tail -20 $(FLOW_BUILD)/final.log; exit 1)
	STREAM_BUILD=$(FLOW_BUILD) STREAM_TOP=$(FLOW_TOP) STREAM_MACROS="$(FLOW_MACROS)" klayout -zz -r flow/stream.py > $(FLOW_BUILD)/stream.log 2>&1 || (tail -20 $(FLOW_BUILD)/stream.log; exit 1)

# hand-off views: GDS, LEF, Liberty at both corners, netlists, SPEF, SDC by mode and corner and the pin order
VIEWS := $(FLOW_BUILD)/views
VIEW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_LEFS := $(VIEW_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(VIEW_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(FLOW_MACROS),$(VIEW_KIT)/sg13g2_sram/lef/$(macro).lef)
VIEW_FILES := $(addprefix $(VIEWS)/$(FLOW_TOP),.gds .lef _pins.txt .v _physical.v _slow.lib _fast.lib \
	_func_slow.sdc _func_fast.sdc _func_153p6mhz_slow.sdc _func_153p6mhz_fast.sdc _scan_shift_slow.sdc _scan_shift_fast.sdc \
	_slow.spef _fast.spef)

views: $(VIEW_FILES)
	ls -l $(VIEWS)

$(VIEWS)/$(FLOW_TOP).gds: $(FLOW_BUILD)/final.odb flow/views_gds.py
	mkdir -p $(VIEWS)
	STREAM_BUILD=$(FLOW_BUILD) STREAM_TOP=$(FLOW_TOP) STREAM_MACROS="$(FLOW_MACROS)" klayout -zz -r flow/views_gds.py \
		> $(FLOW_BUILD)/views_gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_gds.log; exit 1)

$(VIEWS)/$(FLOW_TOP).lef: $(FLOW_BUILD)/final.odb flow/views_lef.py
	mkdir -p $(VIEWS)
	$(PYTHON) flow/views_lef.py --def $(FLOW_BUILD)/final.def --lef $(VIEW_LEFS) --output $@ \
		> $(FLOW_BUILD)/views_lef.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_lef.log; exit 1)

$(VIEWS)/$(FLOW_TOP)_pins.txt: $(FLOW_BUILD)/final.odb flow/views_pins.py
	mkdir -p $(VIEWS)
	$(PYTHON) flow/views_pins.py --def $(FLOW_BUILD)/final.def --output $@ \
		> $(FLOW_BUILD)/views_pins.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_pins.log; exit 1)

$(VIEWS)/$(FLOW_TOP).v $(VIEWS)/$(FLOW_TOP)_physical.v &: $(FLOW_BUILD)/final.odb flow/views_netlist.tcl
	$(OPENROAD) flow/views_netlist.tcl > $(FLOW_BUILD)/views_netlist.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_netlist.log; exit 1)

# one session for each corner
$(VIEWS)/$(FLOW_TOP)_%.lib: $(FLOW_BUILD)/final.odb flow/views.tcl $(FLOW_SDC)
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(FLOW_BUILD)/views_$*.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_$*.log; exit 1)

# one session for each mode and corner
$(VIEWS)/$(FLOW_TOP)_%_slow.sdc: $(FLOW_BUILD)/final.odb flow/views_sdc.tcl constraints/%.sdc
	VIEW_MODE=$* VIEW_CORNER=slow $(OPENROAD) flow/views_sdc.tcl > $(FLOW_BUILD)/views_sdc_$*_slow.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_sdc_$*_slow.log; exit 1)

$(VIEWS)/$(FLOW_TOP)_%_fast.sdc: $(FLOW_BUILD)/final.odb flow/views_sdc.tcl constraints/%.sdc
	VIEW_MODE=$* VIEW_CORNER=fast $(OPENROAD) flow/views_sdc.tcl > $(FLOW_BUILD)/views_sdc_$*_fast.log 2>&1 || (tail -20 $(FLOW_BUILD)/views_sdc_$*_fast.log; exit 1)

$(VIEWS)/$(FLOW_TOP)_%.spef: $(FLOW_BUILD)/final.odb
	mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/final_$*.spef $@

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

# feed points of the static IR-drop analysis, from the power grid
feed-points: $(FLOW_BUILD)/4_pdn.odb flow/feed_points.tcl
	FEED_POINTS=signoff/feed_points.toml $(OPENROAD) flow/feed_points.tcl

# layout picture of the routed design, routing layers only
picture-routed: $(FLOW_BUILD)/final.odb
	PICTURE_GDS=$(FLOW_BUILD)/final.gds PICTURE_PNG=$(FLOW_BUILD)/layout_routed.png klayout -zz -r flow/picture_routed.py
