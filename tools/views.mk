# HAND-OFF VIEWS
# laypnr writes every view from the final routed database, KLayout checks and merges the GDS, and OpenSTA (sta)
# reads the timing views back. Each session takes NUM_CORES threads, so the targets below build one rule at a time.
STA = sta
FINAL_RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/eco
VIEWS_BUILD = build/views
VIEWS_WORK = $(VIEWS_BUILD)/work
VIEWS_READBACK = $(VIEWS_BUILD)/readback

# SOURCE
# The final routed database and its DEF and GDS. A results folder outside the flow's build, such as a snapshot, is
# read as it is and is no prerequisite, so that the flow's rules never remake it in place.
VIEW_ODB = $(FINAL_RESULTS)/6_final.odb
VIEW_SOURCE_DEF = $(FINAL_RESULTS)/6_final.def
VIEW_SOURCE_GDS = $(FINAL_RESULTS)/6_final.gds
view_source = $(if $(filter $(FLOW_BUILD)/%,$(FINAL_RESULTS)),$(1))

# CORNERS
# Cells and SRAMs at each corner, where the SRAMs' fast view is at -55 C. The platform's extraction rules are nominal
# only, so the slow corner takes 1.12 and the fast one 0.88 times the extracted capacitance, the spread of the kit's
# minimum and maximum rule sets, as sign-off does.
VIEW_CORNERS = slow typ fast
VIEW_PVT_slow = slow_1p08V_125C
VIEW_PVT_typ = typ_1p20V_25C
VIEW_PVT_fast = fast_1p32V_m40C
VIEW_SRAM_PVT_slow = slow_1p08V_125C
VIEW_SRAM_PVT_typ = typ_1p20V_25C
VIEW_SRAM_PVT_fast = fast_1p32V_m55C
VIEW_RC_SCALE_slow = 1.12
VIEW_RC_SCALE_typ = 1
VIEW_RC_SCALE_fast = 0.88
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(VIEW_PVT_$(1)).lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(VIEW_SRAM_PVT_$(1)).lib)

# MODES
# The chip times the block in func. shift gets a model too, since its clocks, ports and chains differ from func.
# bist needs none, because its only own port (test_bist_en) is static and its other ports time as in func or shorter.
VIEW_MODES = func bist shift
MODEL_MODES = func shift

VIEW_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
VIEW_MACRO_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

VIEW_GDS = $(VIEWS_BUILD)/$(DESIGN).gds
VIEW_LEF = $(VIEWS_BUILD)/$(DESIGN).lef
VIEW_PINS = $(VIEWS_BUILD)/$(DESIGN)_pins.csv
VIEW_DEF = $(VIEWS_BUILD)/$(DESIGN).def
VIEW_NETLIST = $(VIEWS_BUILD)/$(DESIGN).v
VIEW_PHYSICAL_NETLIST = $(VIEWS_BUILD)/$(DESIGN)_physical.v
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(DESIGN)_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_BUILD)/$(DESIGN)_$(mode).sdc)
VIEW_MODELS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(DESIGN)_$(mode)_$(corner).lib))

VIEW_LAYPNR = $(LAYPNR) -threads $(NUM_CORES) -exit
VIEW_STA = $(STA) -no_init -threads $(NUM_CORES) -exit

.PHONY: views views-readback views-fault clean-views
.NOTPARALLEL: views views-readback views-fault

views: views-readback

# GDS
# The flow's GDS when it holds the SRAM layouts, else a copy with them merged in.
$(VIEW_GDS): $(call view_source,$(VIEW_SOURCE_GDS)) flow/views/merge_gds.py
	mkdir -p $(VIEWS_WORK)
	$(PYTHON_EXE) flow/views/merge_gds.py $(VIEW_SOURCE_GDS) $@ $(VIEW_MACRO_GDS) > $(VIEWS_WORK)/gds.log 2>&1 \
		|| (cat $(VIEWS_WORK)/gds.log; rm -f $@; exit 1)
	tail -1 $(VIEWS_WORK)/gds.log

# ABSTRACT
$(VIEW_LEF) $(VIEW_PINS) &: $(call view_source,$(VIEW_ODB)) flow/views/abstract.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_FILE=$(VIEW_ODB) LEF_FILE=$(VIEW_LEF) PIN_FILE=$(VIEW_PINS) STOCK_LEF_FILE=$(VIEWS_WORK)/$(DESIGN)_stock.lef \
		$(VIEW_LAYPNR) flow/views/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/abstract.log; rm -f $(VIEW_LEF) $(VIEW_PINS); exit 1)
	grep -A8 "^Abstract:" $(VIEWS_WORK)/abstract.log

$(VIEW_DEF): $(call view_source,$(VIEW_SOURCE_DEF))
	mkdir -p $(dir $@)
	cp $(VIEW_SOURCE_DEF) $@

# NETLISTS
$(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) &: $(call view_source,$(VIEW_ODB)) flow/views/netlists.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_FILE=$(VIEW_ODB) LOGICAL_NETLIST_FILE=$(VIEW_NETLIST) PHYSICAL_NETLIST_FILE=$(VIEW_PHYSICAL_NETLIST) \
		$(VIEW_LAYPNR) flow/views/netlists.tcl > $(VIEWS_WORK)/netlists.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/netlists.log; rm -f $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST); exit 1)
	grep "^Physical-only" $(VIEWS_WORK)/netlists.log

# PARASITICS
# One nominal extraction. Each corner's file states its capacitance scale in C_UNIT, and a slash inside a flat name
# is escaped, since the divider would otherwise split it into a hierarchy.
$(VIEWS_WORK)/$(DESIGN)_nominal.spef: $(call view_source,$(VIEW_ODB)) flow/views/extract.tcl
	mkdir -p $(VIEWS_WORK)
	ODB_FILE=$(VIEW_ODB) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$@ \
		$(VIEW_LAYPNR) flow/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/extract.log; rm -f $@; exit 1)
	grep -E "ohm a cut|RCX-0045" $(VIEWS_WORK)/extract.log

$(VIEWS_BUILD)/$(DESIGN)_%.spef: $(VIEWS_WORK)/$(DESIGN)_nominal.spef
	sed -e '1,/^\*NAME_MAP/s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_RC_SCALE_$*) PF/' \
		-e '/^\*D_NET/,$$!{/^\*[0-9][0-9]* /s|\([^\\]\)/|\1\\/|g}' $< > $@
	grep -q "^\*C_UNIT $(VIEW_RC_SCALE_$*) PF$$" $@ || (rm -f $@; exit 1)

# CONSTRAINTS
# Each mode as the chip reads it, one file of plain commands with the port budgets counted from the register whose
# clock arrives nearest the mean. The models are written from a copy without the input drivers, whose delay would
# otherwise count into every arc.
$(VIEWS_BUILD)/$(DESIGN)_%.sdc: $(call view_source,$(VIEW_ODB)) $(VIEW_SPEFS) flow/views/constraints.tcl \
		$(wildcard constraints/*.sdc)
	mkdir -p $(VIEWS_WORK)
	MODE=$* ODB_FILE=$(VIEW_ODB) SDC_FILE=$@ \
		$(foreach corner,$(VIEW_CORNERS),LIB_FILES_$(corner)="$(call view_libs,$(corner))" \
		SPEF_FILE_$(corner)=$(VIEWS_BUILD)/$(DESIGN)_$(corner).spef) \
		$(VIEW_LAYPNR) flow/views/constraints.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1)
	grep -c "^set_input_delay\|^set_output_delay" $@ | sed 's/^/$(notdir $@): port delays /'

$(VIEWS_WORK)/$(DESIGN)_%_model.sdc: $(VIEWS_BUILD)/$(DESIGN)_%.sdc
	grep -v "^set_driving_cell" $< > $@

# TIMING MODELS
# One session a mode and corner.
define model_rule
$(VIEWS_BUILD)/$(DESIGN)_$(1)_$(2).lib: $(call view_source,$(VIEW_ODB)) $(VIEWS_BUILD)/$(DESIGN)_$(2).spef \
		$(VIEWS_WORK)/$(DESIGN)_$(1)_model.sdc flow/views/timing_model.tcl
	ODB_FILE=$(VIEW_ODB) SPEF_FILE=$(VIEWS_BUILD)/$(DESIGN)_$(2).spef SDC_FILE=$(VIEWS_WORK)/$(DESIGN)_$(1)_model.sdc \
		LIB_FILES="$(call view_libs,$(2))" LIBRARY_NAME=$(DESIGN)_$(1)_$(VIEW_PVT_$(2)) LIBERTY_FILE=$$@ \
		$(VIEW_LAYPNR) flow/views/timing_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 \
		|| (tail -20 $(VIEWS_WORK)/model_$(1)_$(2).log; rm -f $$@; exit 1)
	grep -E "WARNING|ERROR" $(VIEWS_WORK)/model_$(1)_$(2).log || true
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# READ-BACK
# Every view is read once. laypnr reads the abstract and the DEF and routes the abstract in a test top, and KLayout
# holds the pin channels against the GDS. sta reads both netlists, the parasitics and every mode's constraints at each
# corner, then each model as one instance, timed against the same budgets as the block's own netlist. A missing or
# unreadable view fails.
VIEW_COMPARE_SDCS = $(foreach mode,$(MODEL_MODES),$(VIEWS_WORK)/$(DESIGN)_$(mode)_compare.sdc)
VIEW_READBACK_LOGS = $(VIEWS_READBACK)/layout.log $(foreach corner,$(VIEW_CORNERS),$(VIEWS_READBACK)/timing_$(corner).log) \
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_READBACK)/model_$(mode)_$(corner).log))

# The budgets without input drivers and without reference pins, for the block and the model alike. The model's copy
# also leaves out the design's name, since there the model is one instance under a top of its own.
$(VIEWS_WORK)/$(DESIGN)_%_compare.sdc: $(VIEWS_BUILD)/$(DESIGN)_%.sdc
	sed -e '/^set_driving_cell/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@
	! grep -q "reference_pin\|set_driving_cell" $@

$(VIEWS_WORK)/$(DESIGN)_%_compare_model.sdc: $(VIEWS_WORK)/$(DESIGN)_%_compare.sdc
	sed -e '/^current_design/d' $< > $@

VIEW_LAYOUT_READ = DESIGN=$(DESIGN) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	LEF_FILES="$(filter-out %/sg13g2_tech.lef,$(VIEW_LEFS))" $(VIEW_LAYPNR) flow/views/read_layout.tcl
VIEW_ACCESS_CHECK = LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map $(PYTHON_EXE) flow/views/check_access.py
VIEW_ROUTE_TRIAL = DESIGN=$(DESIGN) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef TRACKS_TCL=$(PLATFORM_DIR)/make_tracks.tcl \
	WIRING_CHECK_TCL=tools/wiring_check.tcl $(VIEW_LAYPNR) flow/views/route_pins.tcl

$(VIEWS_READBACK)/layout.log: $(VIEW_LEF) $(VIEW_PINS) $(VIEW_DEF) $(VIEW_GDS) flow/views/read_layout.tcl \
		flow/views/check_access.py flow/views/route_pins.tcl tools/wiring_check.tcl
	mkdir -p $(VIEWS_READBACK)
	LEF_FILE=$(VIEW_LEF) PIN_FILE=$(VIEW_PINS) DEF_FILE=$(VIEW_DEF) $(VIEW_LAYOUT_READ) > $@.part 2>&1 \
		|| (grep -E "FAIL|ERROR|WARNING" $@.part; exit 1)
	$(VIEW_ACCESS_CHECK) $(VIEW_GDS) $(VIEW_PINS) >> $@.part 2>&1 || (tail -5 $@.part; exit 1)
	LEF_FILE=$(VIEW_LEF) PIN_FILE=$(VIEW_PINS) DRC_FILE=$(VIEWS_READBACK)/route_trial.drc $(VIEW_ROUTE_TRIAL) \
		>> $@.part 2>&1 || (grep -E "FAIL|ERROR" $@.part; exit 1)
	mv $@.part $@
	grep -E "^abstract|^pin|^DEF|READ-BACK|^routing trial|WARNING" $@

define timing_readback_rule
$(VIEWS_READBACK)/timing_$(1).log: $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) $(VIEWS_BUILD)/$(DESIGN)_$(1).spef $(VIEW_SDCS) \
		$(VIEW_COMPARE_SDCS) flow/views/read_timing.tcl
	mkdir -p $(VIEWS_READBACK)/tables
	CORNER=$(1) DESIGN=$(DESIGN) LIB_FILES="$(call view_libs,$(1))" NETLIST_FILE=$(VIEW_NETLIST) \
		PHYSICAL_NETLIST_FILE=$(VIEW_PHYSICAL_NETLIST) SPEF_FILE=$(VIEWS_BUILD)/$(DESIGN)_$(1).spef \
		SDC_FILES="$(foreach mode,$(VIEW_MODES),$(mode) $(VIEWS_BUILD)/$(DESIGN)_$(mode).sdc)" \
		COMPARE_SDC_FILES="$(foreach mode,$(MODEL_MODES),compare_$(mode) $(VIEWS_WORK)/$(DESIGN)_$(mode)_compare.sdc)" \
		TABLE_DIR=$(VIEWS_READBACK)/tables $(VIEW_STA) flow/views/read_timing.tcl > $$@.part 2>&1 \
		|| (grep -E "FAIL|Error" $$@.part; exit 1)
	mv $$@.part $$@
	grep -E "netlist:|^parasitics|^constraints|READ-BACK" $$@
	grep -c "^Warning" $$@ | sed 's/^/warnings: /'
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_readback_rule,$(corner))))

define model_readback_rule
$(VIEWS_READBACK)/model_$(1)_$(2).log: $(VIEWS_BUILD)/$(DESIGN)_$(1)_$(2).lib $(VIEW_NETLIST) \
		$(VIEWS_WORK)/$(DESIGN)_$(1)_compare_model.sdc $(VIEWS_READBACK)/timing_$(2).log flow/views/compare_model.tcl
	DESIGN=$(DESIGN) MODEL_FILE=$(VIEWS_BUILD)/$(DESIGN)_$(1)_$(2).lib NETLIST_FILE=$(VIEW_NETLIST) \
		SDC_FILE=$(VIEWS_WORK)/$(DESIGN)_$(1)_compare_model.sdc BLOCK_TABLE=$(VIEWS_READBACK)/tables/compare_$(1)_$(2).txt \
		WORK_DIR=$(VIEWS_READBACK) $(VIEW_STA) flow/views/compare_model.tcl > $$@.part 2>&1 \
		|| (grep -E "FAIL|Error" $$@.part; exit 1)
	mv $$@.part $$@
	grep -E "^model|largest|READ-BACK" $$@
	grep -c "^Warning" $$@ | sed 's/^/warnings: /'
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_readback_rule,$(mode),$(corner)))))

views-readback: $(VIEW_READBACK_LOGS)

# FAULT
# The layout read-back on a copy of the abstract cut off halfway must fail, and so must the pin channel check on
# channels widened by 3 um, which then take in the neighbouring pixel inputs' metal, the routing trial on the stock
# abstract, whose obstructions fill the notch, and the model read-back when the model is missing.
VIEWS_FAULT = $(VIEWS_BUILD)/fault

views-fault: $(VIEW_LEF) $(VIEW_PINS) $(VIEW_DEF) $(VIEW_GDS) $(VIEW_NETLIST) $(VIEWS_WORK)/$(DESIGN)_func_compare_model.sdc \
		$(VIEWS_READBACK)/timing_slow.log
	mkdir -p $(VIEWS_FAULT)
	head -c $$(($$(stat -c %s $(VIEW_LEF)) / 2)) $(VIEW_LEF) > $(VIEWS_FAULT)/$(DESIGN)_truncated.lef
	LEF_FILE=$(VIEWS_FAULT)/$(DESIGN)_truncated.lef PIN_FILE=$(VIEW_PINS) DEF_FILE=$(VIEW_DEF) $(VIEW_LAYOUT_READ) \
		> $(VIEWS_FAULT)/truncated.log 2>&1; \
		status=$$?; \
		grep -E "ERROR|LEFPARS" $(VIEWS_FAULT)/truncated.log; \
		echo "layout read-back of a truncated abstract: exit $$status, 1 wanted"; \
		test $$status -ne 0
	GROW=3 $(VIEW_ACCESS_CHECK) $(VIEW_GDS) $(VIEW_PINS) > $(VIEWS_FAULT)/access.log 2>&1; \
		status=$$?; \
		tail -1 $(VIEWS_FAULT)/access.log; \
		test $$status -eq 1 && grep -q "^FAIL pin access" $(VIEWS_FAULT)/access.log
	LEF_FILE=$(VIEWS_WORK)/$(DESIGN)_stock.lef PIN_FILE=$(VIEW_PINS) DRC_FILE=$(VIEWS_FAULT)/route_trial.drc \
		$(VIEW_ROUTE_TRIAL) > $(VIEWS_FAULT)/route_trial.log 2>&1; \
		status=$$?; \
		grep -E "^FAIL|ERROR" $(VIEWS_FAULT)/route_trial.log; \
		echo "routing trial on the stock abstract: exit $$status, 1 wanted"; \
		test $$status -ne 0
	DESIGN=$(DESIGN) MODEL_FILE=$(VIEWS_FAULT)/$(DESIGN)_func_slow.lib NETLIST_FILE=$(VIEW_NETLIST) \
		SDC_FILE=$(VIEWS_WORK)/$(DESIGN)_func_compare_model.sdc BLOCK_TABLE=$(VIEWS_READBACK)/tables/compare_func_slow.txt \
		WORK_DIR=$(VIEWS_FAULT) $(VIEW_STA) flow/views/compare_model.tcl > $(VIEWS_FAULT)/model.log 2>&1; \
		status=$$?; \
		grep "^FAIL" $(VIEWS_FAULT)/model.log; \
		test $$status -ne 0 && grep -q "^FAIL missing view" $(VIEWS_FAULT)/model.log

clean-views:
	rm -rf $(VIEWS_BUILD)
