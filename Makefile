DESIGN = nuc
NUM_CORES = 4
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# ==============================================================================
# LAYOUT FLOW
# ==============================================================================

FLOW_BUILD = build/flow
SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN).v
PLACED_DEF = $(FLOW_BUILD)/$(DESIGN)_placed.def
PLACED_IMAGE = $(FLOW_BUILD)/$(DESIGN)_placed.png

include tools/tools.mk

.PHONY: synth floorplan place place-timing placed-def image check-targets check-targets-fault early clean-flow

synth: $(SYNTH_NETLIST)

# The stock flow does not see its hooks change, so a change to them or to the constraints starts it afresh.
LAYOUT_HOOKS = $(filter-out flow/check_% flow/save_image.tcl flow/report_timing.tcl flow/write_def.tcl,$(wildcard flow/*.tcl))

$(FLOW_BUILD)/layout.stamp: $(LAYOUT_HOOKS) flow/config.mk $(wildcard constraints/*.sdc)
	$(ORFS) clean_all
	mkdir -p $(FLOW_BUILD)
	touch $@

floorplan: $(SYNTH_NETLIST) $(FLOW_BUILD)/layout.stamp
	$(ORFS) floorplan

# Placement through the stock steps (global, repair, detailed), then every mode's constraints against it.
$(LAYOUT_RESULTS)/3_place.odb: $(SYNTH_NETLIST) $(FLOW_BUILD)/layout.stamp
	$(ORFS) $@

place: $(LAYOUT_RESULTS)/3_place.odb
	$(CONSTRAINT_CHECK)

place-timing: $(LAYOUT_RESULTS)/3_place.odb
	$(TIMING_REPORT) > $(FLOW_BUILD)/place_timing.rpt
	grep -A12 "^tns" $(FLOW_BUILD)/place_timing.rpt

placed-def: $(PLACED_DEF)

image: $(PLACED_IMAGE)

$(PLACED_IMAGE): $(PLACED_DEF) flow/save_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE)

check-targets: $(PLACED_DEF)
	DEF_FILE=$< $(TARGET_CHECK)

# The same check on a copy of the placed design with one offset bank turned upside down must fail.
check-targets-fault: $(PLACED_DEF)
	sed -E '0,/RM_IHPSG13_1P_1024x64_c2_bm_bist \+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) N/s//RM_IHPSG13_1P_1024x64_c2_bm_bist + \1 ( \2 \3 ) S/' \
		$< > $(FLOW_BUILD)/$(DESIGN)_turned.def
	! DEF_FILE=$(FLOW_BUILD)/$(DESIGN)_turned.def $(TARGET_CHECK)

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $<

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_BUILD)/synth
	rm -f $(FLOW_BUILD)/layout.stamp $(PLACED_DEF) $(PLACED_IMAGE)
