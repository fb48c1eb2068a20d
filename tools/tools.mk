# TOOLS
# gatesyn synthesizes, laypnr places and routes (it drives the stock flow in place of openroad), poppy
# simulates and eqcheck proves equivalence. Plain openroad only draws the layout picture.
GATESYN = gatesyn
LAYPNR = laypnr
OPENROAD = openroad

# SYNTHESIS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	mkdir -p $(dir $@)
	NUM_CORES=$(NUM_CORES) \
	DESIGN_TOP=$(DESIGN) \
	RTL_FILES="$(RTL_FILES)" \
	SDC_FILE=constraints/nuc.sdc \
	STDCELL_SLOW_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	MACRO_SLOW_LIBS="$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	MACRO_LEFS="$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@ \
	$(GATESYN) tools/synth.tcl > $(FLOW_BUILD)/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^area|worst slack" $(FLOW_BUILD)/synth.log

# PLACE AND ROUTE
# The stock flow takes the netlist as it is and runs every layout step in laypnr. Its tree step keeps the tree
# that the hook before it built with laypnr's own builder.
TREE_HOOKS = tools/clock_tree_build.tcl
LAYOUT_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/base
LAYOUT_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/$(DESIGN)/base

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_BUILD) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	NUM_CORES=$(NUM_CORES) \
	MACROS="$(MACROS)" \
	CTS_ARGS=-keep_tree \
	CLOCK_TREE_BUILD_TCL=tools/clock_tree_build.tcl

# The flow's synthesis step only copies the netlist and the constraints, but it runs again on every call and
# makes every later stage run again too. Its copies are held as old here, and the stage rules of the Makefile
# run that step only when the layout starts afresh.
ORFS = $(ORFS_SYNTH) -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# ECO
ECO_HOOKS = tools/eco_repair.tcl
# laypnr repairs the routed design on its own extraction and routes the change.
ECO_STAGE = SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)" \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	RCX_RULES_SLOW=$(ECO_RULES)/slow.rules RCX_RULES_FAST=$(ECO_RULES)/fast.rules \
	ROUTED_ODB=$(LAYOUT_RESULTS)/5_route.odb FUNC_SDC=constraints/func.sdc BIST_SDC=constraints/bist.sdc SHIFT_SDC=constraints/shift.sdc \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REPAIR_TCL=tools/eco_repair.tcl ECO_CHANGES=$(ECO_RESULTS)/eco_changes.txt ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	|| (tail -30 $(ECO_LOGS)/eco.log; exit 1)

# LAYOUT REPORTS
ROUTE_SUMMARY = python3 tools/route_summary.py $(FLOW_BUILD)/logs/ihp-sg13g2/$(DESIGN)
CELL_REPORT = ODB_FILE=$(FINAL_ODB) $(LAYPNR) -exit flow/report_cells.tcl
BUFFER_REPORT = LIB_FILE=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LAYPNR) -exit flow/report_buffers.tcl
MACRO_OUTPUT_REPORT = ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) \
	LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/report_macro_outputs.tcl

# Other tools cannot read the database of laypnr, so they get the placed design as DEF.
$(PLACED_DEF): $(LAYOUT_RESULTS)/3_place.odb flow/write_def.tcl
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_BUILD)/write_def.log 2>&1 || (tail -20 $(FLOW_BUILD)/write_def.log; exit 1)

# Any stage's database as DEF.
STAGE_DEF = ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

# constraint_check MODE SDC: one mode's constraints against the placed design. laypnr exits 1 on a fault.
constraint_check = MODE=$(1) SDC_FILE=$(2) ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb \
	LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	$(LAYPNR) -exit flow/check_constraints.tcl

TIMING_SETUP = ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	$(LAYPNR) -exit flow/report_timing.tcl
TIMING_REPORT = MODE=func $(TIMING_SETUP)
# timing_report MODE LEAD: the same report in one mode, with every SRAM clock LEAD ns ahead of the ideal clock.
timing_report = MODE=$(1) SRAM_CLOCK_LEAD=$(2) $(TIMING_SETUP)

TARGET_CHECK = LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	CONFIG=$(FLOW_CONFIG) NETLIST=$(SYNTH_NETLIST) \
	$(OPENROAD) -no_init -exit flow/check_targets.tcl

PICTURE = LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/save_image.tcl

# PATHS BY GROUP
# laypnr times one mode at the slow corner and lists the endpoints under SLACK_MAX.
PATH_RANKING = PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	$(LAYPNR) -threads $(NUM_CORES) -exit flow/rank_paths.tcl
