ECO_TARGETS := eco-source eco-synth eco-final eco-views eco-signoff mask-diff eco-paths

.PHONY: $(ECO_TARGETS)

ifeq ($(ECO),)

$(ECO_TARGETS):
	@echo "$@: name the change, as in make $@ ECO=NAME"; exit 1

else

ECO_DIR := eco/$(ECO)
ECO_SOURCE := $(FLOW_BUILD)/src
ECO_RTL_PATCH := $(wildcard $(ECO_DIR)/rtl.patch)
ECO_MASK_BOX ?=
SIGNOFF_CONFIG := signoff/gimpo_rake_$(ECO).toml

eco-source: $(ECO_SOURCE)/patched $(FLOW_BUILD)/design.json
eco-synth: synth
eco-final: final
eco-views: views
eco-signoff: signoff

# the frozen database
# a make of its own rebuilds it from this checkout's sources and scripts, and leaves it as it is when
# their stamps are unchanged
$(FLOW_FROZEN)/final.odb: FORCE
	$(MAKE) final ECO= FLOW_BUILD=$(FLOW_FROZEN)

# sources of the change
# the copy holds rtl/ and tests/ alone, so a patch that names any other file fails here
inputs_source := $(sort $(wildcard rtl/*) $(shell find tests -type f)) $(ECO_RTL_PATCH)

$(ECO_SOURCE)/patched: $(STAMPS)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tests $(ECO_SOURCE)
ifneq ($(ECO_RTL_PATCH),)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$(ECO_RTL_PATCH) \
		> $(FLOW_BUILD)/source_patch.log 2>&1 || (cat $(FLOW_BUILD)/source_patch.log; exit 1)
	cat $(FLOW_BUILD)/source_patch.log
	test -z "$$(find $(ECO_SOURCE) -mindepth 1 -maxdepth 1 ! -name rtl ! -name tests)" \
		|| (echo "$(ECO_RTL_PATCH) names files outside rtl/ and tests/"; exit 1)
endif
	touch $@

$(STAMPS)/synth.inputs: $(ECO_SOURCE)/patched

# the design file of the change's sign-off, with the RTL of the copy
$(FLOW_BUILD)/design.json: $(ECO_SOURCE)/patched $(DESIGN)
	sed 's#"rtl/#"$(ECO_SOURCE)/rtl/#' $(DESIGN) > $@

synth: $(FLOW_BUILD)/design.json

# spare cells reconnected by the patch file
# with ECO_FROZEN_DIGESTS naming the release run's digests, the frozen folder's databases, netlists
# and report are checked against them first. The GDS and SPEF carry dates and the views are not
# rebuilt here, so they are left out.
ECO_FROZEN_DIGESTS ?=
inputs_15_metal_patch := flow/metal_patch.tcl $(ECO_DIR)/patch.txt flow/setup.tcl flow/flow.mk flow/eco.mk

$(FLOW_BUILD)/15_metal_patch.odb: $(FLOW_FROZEN)/final.odb $(STAMPS)/15_metal_patch.inputs
	mkdir -p $(FLOW_BUILD)
ifneq ($(ECO_FROZEN_DIGESTS),)
	grep -E '^[0-9a-f]{64}  ' $(ECO_FROZEN_DIGESTS) | grep -v -E '  views/|\.(gds|spef)$$' > $(FLOW_BUILD)/frozen_digests.txt
	test -s $(FLOW_BUILD)/frozen_digests.txt || (echo "$(ECO_FROZEN_DIGESTS): no digests read"; exit 1)
	cd $(FLOW_FROZEN) && sha256sum -c $(CURDIR)/$(FLOW_BUILD)/frozen_digests.txt
endif
	FLOW_METAL_START=$< FLOW_METAL_PATCH=$(ECO_DIR)/patch.txt \
		$(OPENROAD) flow/metal_patch.tcl > $(FLOW_BUILD)/15_metal_patch.log 2>&1 || (tail -20 $(FLOW_BUILD)/15_metal_patch.log; exit 1)

# changed nets routed on the lower metals with every other wire held
# the routing stage keeps its own thread count, so that its routing repeats whatever THREADS is
export FLOW_METAL_BOTTOM_LAYER := Metal1
export FLOW_METAL_TOP_LAYER := Metal3
export FLOW_METAL_ROUTE_ITERATIONS := 20
export FLOW_METAL_THREADS := 8
inputs_16_metal_route := flow/metal_route.tcl flow/metal_splice.py flow/eco.mk $(FLOW_SCRIPTS)

$(FLOW_BUILD)/16_metal_route.odb: $(FLOW_BUILD)/15_metal_patch.odb $(STAMPS)/16_metal_route.inputs
	FLOW_METAL_START=15_metal_patch FLOW_METAL_STAGE=16_metal_route FLOW_METAL_NETS=$(FLOW_BUILD)/15_metal_patch.nets \
		$(OPENROAD) flow/metal_route.tcl > $(FLOW_BUILD)/16_metal_route.log 2>&1 || (tail -20 $(FLOW_BUILD)/16_metal_route.log; exit 1)

# checks of the change
# the own checks of make signoff read the change's netlist, and put their files in its folder
CHECK_NETLIST := $(FLOW_BUILD)/final.v
CHECK_BUILD := $(FLOW_BUILD)/checks
CHECK_RTL := $(ECO_SOURCE)/rtl

check-meeting check-meeting-bad: $(ECO_SOURCE)/patched

# every layer of the stream compared with the frozen one's, with a picture of the changed shapes
# inside ECO_MASK_BOX (um, x and y of two corners), or of the whole die when it is empty
mask-diff: $(FLOW_BUILD)/final.odb $(FLOW_FROZEN)/final.odb
	MASK_BEFORE=$(FLOW_FROZEN)/final.gds MASK_AFTER=$(FLOW_BUILD)/final.gds MASK_TOP=$(FLOW_TOP) \
		MASK_REPORT=$(FLOW_BUILD)/mask_diff.txt MASK_PNG=$(FLOW_BUILD)/layout_change.png MASK_BOX="$(ECO_MASK_BOX)" \
		klayout -zz -r flow/mask_diff.py

# setup and hold slack through every changed net, on the frozen layout and on the change's
eco-paths: $(FLOW_BUILD)/final.odb $(FLOW_FROZEN)/final.odb
	ECO_PATHS_BUILD=$(FLOW_FROZEN) ECO_PATHS_NETS=$(FLOW_BUILD)/15_metal_patch.nets \
		ECO_PATHS_REPORT=$(FLOW_BUILD)/eco_paths/frozen.txt $(OPENROAD) flow/eco_paths.tcl > $(FLOW_BUILD)/eco_paths_frozen.log 2>&1
	ECO_PATHS_BUILD=$(FLOW_BUILD) ECO_PATHS_NETS=$(FLOW_BUILD)/15_metal_patch.nets \
		ECO_PATHS_REPORT=$(FLOW_BUILD)/eco_paths/$(ECO).txt $(OPENROAD) flow/eco_paths.tcl > $(FLOW_BUILD)/eco_paths_$(ECO).log 2>&1
	paste -d' ' $(FLOW_BUILD)/eco_paths/frozen.txt $(FLOW_BUILD)/eco_paths/$(ECO).txt

endif
