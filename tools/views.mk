# HAND-OFF VIEWS
# laypnr writes every view from the final routed database, KLayout checks and merges the GDS, and OpenSTA (sta)
# reads the timing views back. Each session takes NUM_CORES threads, so the targets below build one rule at a time.
STA = sta
FINAL_RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/eco
# Each part's views stand in its own build folder, named by its top (build/views/nuc.lef,
# build/compact/views/nuc_compact.lef).
VIEWS_BUILD = $(PART_BUILD)/views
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

# SPEED GRADES
# Every mode has its constraints at each grade. The base grade's views keep the plain names, and those of another
# grade carry it (nuc_120_func.sdc, nuc_120_func_slow.lib). Scan shift times alike at every grade, so its models are
# written once, at the base grade, and serve every grade. A part with one grade shares nothing.
VIEW_BASE_GRADE = $(firstword $(GRADES))
SHARED_MODEL_MODES = $(if $(word 2,$(GRADES)),shift)
VIEW_SHIFT_PERIOD = 40
view_base = $(filter $(VIEW_BASE_GRADE),$(1))
view_name = $(DESIGN)$(if $(call view_base,$(1)),,_$(1))
view_readback = $(VIEWS_READBACK)$(if $(call view_base,$(1)),,/$(1))
view_sdc = $(VIEWS_BUILD)/$(call view_name,$(1))_$(2).sdc
view_model_modes = $(if $(call view_base,$(1)),$(MODEL_MODES),$(filter-out $(SHARED_MODEL_MODES),$(MODEL_MODES)))
view_model = $(VIEWS_BUILD)/$(call view_name,$(if $(filter $(SHARED_MODEL_MODES),$(2)),$(VIEW_BASE_GRADE),$(1)))_$(2)_$(3).lib
view_clock_period = $(if $(filter shift,$(2)),$(VIEW_SHIFT_PERIOD),$(GRADE_PERIOD_$(1)))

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
VIEW_SDCS = $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(call view_sdc,$(grade),$(mode))))
VIEW_MODELS = $(foreach grade,$(GRADES),$(foreach mode,$(call view_model_modes,$(grade)),$(foreach corner,$(VIEW_CORNERS),\
	$(call view_model,$(grade),$(mode),$(corner)))))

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
# Each mode at each grade as the chip reads it, one file of plain commands with the port budgets counted from the
# register whose clock arrives nearest the mean. The rule names the grade, since the flow's own grade is exported to
# every recipe, and the written file must give the core clock that grade's period. The models are written from a
# copy without the input drivers, whose delay would otherwise count into every arc.
# view_period SDC PERIOD: the core clock of the constraint view SDC must have the period PERIOD.
view_period = awk -v period=$(2) '$$1 == "create_clock" && $$3 == "clk" { found = $$5 } \
	END { printf "%s: clk period %s ns, %s ns wanted\n", "$(notdir $(1))", found, period; exit (found == "" || found + 0 != period + 0) }' $(1)

define constraint_rule
$(call view_sdc,$(1),$(2)): $(call view_source,$(VIEW_ODB)) $(VIEW_SPEFS) flow/views/constraints.tcl $(wildcard constraints/*.sdc)
	mkdir -p $$(VIEWS_WORK)
	NUC_GRADE=$(1) MODE=$(2) ODB_FILE=$$(VIEW_ODB) SDC_FILE=$$@ \
		$$(foreach corner,$$(VIEW_CORNERS),LIB_FILES_$$(corner)="$$(call view_libs,$$(corner))" \
		SPEF_FILE_$$(corner)=$$(VIEWS_BUILD)/$$(DESIGN)_$$(corner).spef) \
		$$(VIEW_LAYPNR) flow/views/constraints.tcl > $$(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 \
		|| (tail -20 $$(VIEWS_WORK)/sdc_$(1)_$(2).log; rm -f $$@; exit 1)
	$$(call view_period,$$@,$(call view_clock_period,$(1),$(2))) || (rm -f $$@; exit 1)
	grep -c "^set_input_delay\|^set_output_delay" $$@ | sed 's/^/$$(notdir $$@): port delays /'
endef
$(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(eval $(call constraint_rule,$(grade),$(mode)))))

$(VIEWS_WORK)/$(DESIGN)_%_model.sdc: $(VIEWS_BUILD)/$(DESIGN)_%.sdc
	grep -v "^set_driving_cell" $< > $@

# SHARED MODELS
# The shift constraints of the grades differ in the reset bound alone, one core period, which never applies while
# shift holds both resets by case analysis. The shared models wait for this comparison, which fails on any other
# difference.
# view_grade_difference BASE OTHER: the differing lines, and a failure unless each is the reset bound's value. A
# diff that cannot compare the two prints a line that fails too.
view_grade_difference = test -s $(1) && test -s $(2) && { diff $(1) $(2); test $$? -le 1 || echo "diff failed"; } \
	| grep "^[<>]\|^diff failed" | awk '{ print } !/get_ports \{rst_n\}\]\] [0-9.]+$$/ { other++ } END { exit (other > 0) }'

$(VIEWS_WORK)/$(DESIGN)_%_grades.txt: $(foreach grade,$(GRADES),$(call view_sdc,$(grade),%))
	rm -f $@ $@.part
	for other in $(wordlist 2,$(words $^),$^); do \
		echo "$< against $$other" >> $@.part; \
		$(call view_grade_difference,$<,$$other) >> $@.part \
			|| { cat $@.part; echo "FAIL $*: $$other differs from $< in more than the reset bound"; exit 1; }; \
	done
	mv $@.part $@
	cat $@

# TIMING MODELS
# One session a grade, mode and corner.
define model_rule
$(call view_model,$(1),$(2),$(3)): $(call view_source,$(VIEW_ODB)) $(VIEWS_BUILD)/$(DESIGN)_$(3).spef \
		$(VIEWS_WORK)/$(call view_name,$(1))_$(2)_model.sdc flow/views/timing_model.tcl \
		$(if $(filter $(SHARED_MODEL_MODES),$(2)),$(VIEWS_WORK)/$(DESIGN)_$(2)_grades.txt)
	ODB_FILE=$$(VIEW_ODB) SPEF_FILE=$$(VIEWS_BUILD)/$$(DESIGN)_$(3).spef SDC_FILE=$$(VIEWS_WORK)/$(call view_name,$(1))_$(2)_model.sdc \
		LIB_FILES="$$(call view_libs,$(3))" LIBRARY_NAME=$(call view_name,$(1))_$(2)_$$(VIEW_PVT_$(3)) LIBERTY_FILE=$$@ \
		$$(VIEW_LAYPNR) flow/views/timing_model.tcl > $$(VIEWS_WORK)/model_$(1)_$(2)_$(3).log 2>&1 \
		|| (tail -20 $$(VIEWS_WORK)/model_$(1)_$(2)_$(3).log; rm -f $$@; exit 1)
	grep -E "WARNING|ERROR" $$(VIEWS_WORK)/model_$(1)_$(2)_$(3).log || true
endef
$(foreach grade,$(GRADES),$(foreach mode,$(call view_model_modes,$(grade)),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call model_rule,$(grade),$(mode),$(corner))))))

# READ-BACK
# laypnr reads the abstract and the DEF and routes the abstract in a test top, and KLayout holds the pin channels
# against the GDS. At each grade, sta reads both netlists, the parasitics and every mode's constraints at each
# corner, then each model that the grade uses as one instance, timed against the same budgets as the block's own
# netlist. The shared shift models are timed against the shift constraints of every grade. A missing or unreadable
# view fails. The base grade's logs stand in the read-back folder and those of another grade in a folder of its own.
view_compare_sdcs = $(foreach mode,$(MODEL_MODES),$(VIEWS_WORK)/$(call view_name,$(1))_$(mode)_compare.sdc)
VIEW_READBACK_LOGS = $(VIEWS_READBACK)/layout.log \
	$(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),$(call view_readback,$(grade))/timing_$(corner).log) \
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_readback,$(grade))/model_$(mode)_$(corner).log)))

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
$(call view_readback,$(1))/timing_$(2).log: $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) $(VIEWS_BUILD)/$(DESIGN)_$(2).spef \
		$(foreach mode,$(VIEW_MODES),$(call view_sdc,$(1),$(mode))) $(call view_compare_sdcs,$(1)) flow/views/read_timing.tcl
	mkdir -p $(call view_readback,$(1))/tables
	CORNER=$(2) DESIGN=$$(DESIGN) LIB_FILES="$$(call view_libs,$(2))" NETLIST_FILE=$$(VIEW_NETLIST) \
		PHYSICAL_NETLIST_FILE=$$(VIEW_PHYSICAL_NETLIST) SPEF_FILE=$$(VIEWS_BUILD)/$$(DESIGN)_$(2).spef \
		SDC_FILES="$(foreach mode,$(VIEW_MODES),$(mode) $(call view_sdc,$(1),$(mode)))" \
		COMPARE_SDC_FILES="$(foreach mode,$(MODEL_MODES),compare_$(mode) $(VIEWS_WORK)/$(call view_name,$(1))_$(mode)_compare.sdc)" \
		TABLE_DIR=$(call view_readback,$(1))/tables $$(VIEW_STA) flow/views/read_timing.tcl > $$@.part 2>&1 \
		|| (grep -E "FAIL|Error" $$@.part; exit 1)
	mv $$@.part $$@
	grep -E "netlist:|^parasitics|^constraints|READ-BACK" $$@ | sed 's/^/grade $(1): /'
	grep -c "^Warning" $$@ | sed 's/^/grade $(1): warnings: /'
endef
$(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_readback_rule,$(grade),$(corner)))))

define model_readback_rule
$(call view_readback,$(1))/model_$(2)_$(3).log: $(call view_model,$(1),$(2),$(3)) $(VIEW_NETLIST) \
		$(VIEWS_WORK)/$(call view_name,$(1))_$(2)_compare_model.sdc $(call view_readback,$(1))/timing_$(3).log \
		flow/views/compare_model.tcl
	DESIGN=$$(DESIGN) MODEL_FILE=$(call view_model,$(1),$(2),$(3)) NETLIST_FILE=$$(VIEW_NETLIST) \
		SDC_FILE=$(VIEWS_WORK)/$(call view_name,$(1))_$(2)_compare_model.sdc \
		BLOCK_TABLE=$(call view_readback,$(1))/tables/compare_$(2)_$(3).txt \
		WORK_DIR=$(call view_readback,$(1)) $$(VIEW_STA) flow/views/compare_model.tcl > $$@.part 2>&1 \
		|| (grep -E "FAIL|Error" $$@.part; exit 1)
	mv $$@.part $$@
	grep -E "^model|largest|READ-BACK" $$@ | sed 's/^/grade $(1): /'
	grep -c "^Warning" $$@ | sed 's/^/grade $(1): warnings: /'
endef
$(foreach grade,$(GRADES),$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call model_readback_rule,$(grade),$(mode),$(corner))))))

# MODEL FIGURES
# The setup, hold and clock-to-output figures of each mode's models at the three corners, for the integration
# notes. Every clock-to-output arc must grow from the fast to the typical to the slow corner, which a model written
# with another corner's libraries in its session would break.
VIEW_FIGURES = $(foreach grade,$(GRADES),$(foreach mode,$(call view_model_modes,$(grade)),\
	$(call view_readback,$(grade))/figures_$(mode).txt))

define model_figures_rule
$(call view_readback,$(1))/figures_$(2).txt: $(foreach corner,$(VIEW_CORNERS),$(call view_model,$(1),$(2),$(corner))) \
		flow/views/model_figures.py
	mkdir -p $(call view_readback,$(1))
	python3 flow/views/model_figures.py $(foreach corner,$(VIEW_CORNERS),--$(corner) $(call view_model,$(1),$(2),$(corner))) \
		> $$@.part || (cat $$@.part; rm -f $$@.part; exit 1)
	mv $$@.part $$@
	tail -1 $$@ | sed 's/^/grade $(1), $(2): /'
endef
$(foreach grade,$(GRADES),$(foreach mode,$(call view_model_modes,$(grade)),$(eval $(call model_figures_rule,$(grade),$(mode)))))

views-readback: $(VIEW_READBACK_LOGS) $(VIEW_FIGURES)

# FAULT
# The layout read-back on a copy of the abstract cut off halfway must fail, and so must the pin channel check on
# channels widened by 3 um, which then take in the neighbouring pixel inputs' metal, the routing trial on the stock
# abstract, whose obstructions fill the notch, the model read-back when the model is missing, and the model figures
# with the slow func model standing in for the fast one. Of the grades, the period check must refuse the last
# grade's func constraints against a period that is not theirs: the base grade's where there are two grades, else
# the shift period. With two grades the shift comparison must also refuse a copy of the faster grade's shift
# constraints whose clk has the core period.
VIEWS_FAULT = $(VIEWS_BUILD)/fault
VIEW_FAULT_GRADE = $(lastword $(GRADES))
VIEW_FAULT_PERIOD = $(if $(word 2,$(GRADES)),$(GRADE_PERIOD_$(VIEW_BASE_GRADE)),$(VIEW_SHIFT_PERIOD))

views-fault: $(VIEW_LEF) $(VIEW_PINS) $(VIEW_DEF) $(VIEW_GDS) $(VIEW_NETLIST) $(VIEWS_WORK)/$(DESIGN)_func_compare_model.sdc \
		$(VIEWS_READBACK)/timing_slow.log $(call view_sdc,$(VIEW_FAULT_GRADE),func) \
		$(foreach grade,$(GRADES),$(call view_sdc,$(grade),shift)) \
		$(foreach corner,slow typ,$(call view_model,$(VIEW_BASE_GRADE),func,$(corner))) flow/views/model_figures.py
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
	python3 flow/views/model_figures.py --slow $(call view_model,$(VIEW_BASE_GRADE),func,slow) \
		--typ $(call view_model,$(VIEW_BASE_GRADE),func,typ) --fast $(call view_model,$(VIEW_BASE_GRADE),func,slow) \
		> $(VIEWS_FAULT)/corners.log; \
		status=$$?; \
		grep "^FAIL" $(VIEWS_FAULT)/corners.log; \
		test $$status -eq 1 && grep -q "^FAIL model corners: [0-9]* of [0-9]* clock-to-output arcs" $(VIEWS_FAULT)/corners.log
	$(call view_period,$(call view_sdc,$(VIEW_FAULT_GRADE),func),$(VIEW_FAULT_PERIOD)); \
		status=$$?; \
		echo "period check of $(notdir $(call view_sdc,$(VIEW_FAULT_GRADE),func)) against $(VIEW_FAULT_PERIOD) ns: exit $$status, 1 wanted"; \
		test $$status -eq 1
ifneq ($(word 2,$(GRADES)),)
	sed 's/^\(create_clock -name clk -period\) [0-9.]*/\1 $(GRADE_PERIOD_$(VIEW_FAULT_GRADE))/' \
		$(call view_sdc,$(VIEW_FAULT_GRADE),shift) > $(VIEWS_FAULT)/$(DESIGN)_core_period_shift.sdc
	! cmp -s $(call view_sdc,$(VIEW_FAULT_GRADE),shift) $(VIEWS_FAULT)/$(DESIGN)_core_period_shift.sdc
	$(call view_grade_difference,$(call view_sdc,$(VIEW_BASE_GRADE),shift),$(VIEWS_FAULT)/$(DESIGN)_core_period_shift.sdc) \
		> $(VIEWS_FAULT)/shift_grades.log; \
		status=$$?; \
		cat $(VIEWS_FAULT)/shift_grades.log; \
		echo "shift comparison against a shift clock of the core period: exit $$status, 1 wanted"; \
		test $$status -eq 1 && grep -q "^> create_clock -name clk" $(VIEWS_FAULT)/shift_grades.log
endif

clean-views:
	rm -rf $(VIEWS_BUILD)
