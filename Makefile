# PARTS
# PART=compact builds the derivative nuc_compact, from design_compact.json, into build/compact (DERIVATIVE below).
PART = nuc
ifeq ($(PART),nuc)
DESIGN = nuc
DESIGN_FILE = design.json
else ifeq ($(PART),compact)
DESIGN = nuc_compact
DESIGN_FILE = design_compact.json
else
$(error PART is $(PART), not nuc or compact)
endif
NUM_CORES = 4
DESIGN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
RTL_FILES = $(DESIGN_RTL_FILES)
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')

# SPEED GRADES
# One layout, built to the faster grade, is signed off at both (specification, Speed grades). The constraints read
# the grade from NUC_GRADE and have no default: synthesis, the layout flow and the ECO stage take the layout's
# grade, and each check that reads the constraints names its grade.
LAYOUT_GRADE = 120
GRADES = 103 120
GRADE_PERIOD_103 = 9.708
GRADE_PERIOD_120 = 8.333
export NUC_GRADE = $(LAYOUT_GRADE)

# The grade of a check that reads the constraints or clocks the bench. own-checks runs each such check at every
# grade, each into a folder of its grade.
CHECK_GRADE = $(LAYOUT_GRADE)
CHECK_PERIOD = $(GRADE_PERIOD_$(CHECK_GRADE))

# DERIVATIVE
# nuc_compact is built at 103 MHz only, with the flow settings of flow/compact.mk. Its instance names start with
# u_nuc., the instance of nuc in its top, and the flow's scripts take that prefix from INSTANCE_PREFIX.
ifeq ($(PART),compact)
LAYOUT_GRADE = 103
GRADES = 103
PART_BUILD = build/compact
FLOW_CONFIG = flow/compact.mk
BANK_MACRO = RM_IHPSG13_1P_2048x64_c2_bm_bist
EARLY_BUILD = build/compact
export INSTANCE_PREFIX = u_nuc.
else
PART_BUILD = build
FLOW_CONFIG = flow/config.mk
BANK_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
EARLY_BUILD = build/signoff
endif

# ==============================================================================
# LAYOUT FLOW
# ==============================================================================

FLOW_BUILD = $(PART_BUILD)/flow
SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN).v
PLACED_DEF = $(FLOW_BUILD)/$(DESIGN)_placed.def
PLACED_IMAGE = $(FLOW_BUILD)/$(DESIGN)_placed.png
ROUTED_IMAGE = $(FLOW_BUILD)/$(DESIGN)_routed.png

include tools/tools.mk

# The ECO stage works on the routed design and writes its results as a variant of its own, whose final
# report and GDS the stock steps make.
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/$(DESIGN)/eco
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_DEF = $(FINAL_RESULTS)/6_final.def
FINAL_GDS = $(FINAL_RESULTS)/6_final.gds
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef

include tools/views.mk

.PHONY: synth floorplan place cts grt route timing-eco finish gds layout-reports route-summary doc-picture image routed-image place-timing placed-def \
	check-targets check-targets-fault constraint-check-fault early signoff extra-rules clean-flow

synth: $(SYNTH_NETLIST)

# STAGES
# A change to a stage's scripts removes the results of that stage and of every later one, so the next call
# starts from there. The netlist, the settings and the constraints start the layout afresh.
FLOORPLAN_HOOKS = flow/outline.tcl flow/figures.tcl flow/geometry.tcl flow/clock_sinks.tcl flow/post_floorplan.tcl flow/notch.tcl flow/pins.tcl flow/scan.tcl \
	flow/scan_swap.tcl flow/region.tcl flow/macros.tcl flow/macro_regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_taps.tcl \
	flow/tracks.tcl flow/floorplan_report.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/post_global_place.tcl flow/spares.tcl flow/check_placed.tcl
CTS_HOOKS = flow/clock_tree.tcl flow/post_cts.tcl $(TREE_HOOKS)
ROUTE_HOOKS = flow/fastroute.tcl flow/decap.tcl

$(FLOW_BUILD)/floorplan.stamp: $(SYNTH_NETLIST) $(FLOORPLAN_HOOKS) flow/config.mk $(FLOW_CONFIG) $(wildcard constraints/*.sdc)
	$(ORFS_SYNTH) clean_all
	$(ORFS_SYNTH) synth
	touch $@

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.stamp $(PLACE_HOOKS)
	$(ORFS) clean_place clean_cts clean_route clean_finish
	touch $@

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp $(CTS_HOOKS)
	$(ORFS) clean_cts clean_route clean_finish
	touch $@

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.stamp $(ROUTE_HOOKS)
	$(ORFS) clean_route clean_finish
	touch $@

$(LAYOUT_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(ORFS) $@

$(LAYOUT_RESULTS)/3_place.odb: $(FLOW_BUILD)/place.stamp $(LAYOUT_RESULTS)/2_floorplan.odb
	$(ORFS) $@

$(LAYOUT_RESULTS)/4_cts.odb: $(FLOW_BUILD)/cts.stamp $(LAYOUT_RESULTS)/3_place.odb
	$(ORFS) $@

$(LAYOUT_RESULTS)/5_1_grt.odb: $(FLOW_BUILD)/route.stamp $(LAYOUT_RESULTS)/4_cts.odb
	$(ORFS) $@

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(ORFS) $@

$(LAYOUT_RESULTS)/5_route.sdc: $(LAYOUT_RESULTS)/5_route.odb
	$(ORFS) $@

# ECO
# Hold, electrical and setup repair on the extracted routed design, in every mode at both corners, then
# incremental routing. The stage runs on every build and says in its log when it has nothing to change. It times
# the layout's grade. Hold is repaired to 0.04 ns, the target of 0.026 ns with the few picoseconds by which the
# stage's extraction reads hold better than sign-off's and room for what the router changes after it. Setup is
# repaired to 0.1 ns at 120 MHz, room for the same differences at the slow corner.
ECO_HOLD_MARGIN = 0.04
ECO_SETUP_MARGIN = 0.1

# Before the repairs, each clock pin above 0.36 ns at the slow corner, the limit of 0.38 ns less room for what
# the router and sign-off's extraction add, gets a repeater halfway along its wire (flow/eco.tcl). Fill cells give
# way to the repeaters and are laid again from the flow's list.
export ECO_CLOCK_SLEW = 0.36
export ECO_CLOCK_REPEATER = sg13g2_buf_8
export ECO_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)

# Sign-off extracts once with the kit's rules, and times the slow corner with every capacitance 1.12 times the
# extracted one and the fast corner with 0.88 times. The stage extracts each corner with a copy of the rules whose
# capacitance tables are scaled so. Resistance tables (RESOVER) stay as they are.
KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAP_SCALE_slow = 1.12
CAP_SCALE_fast = 0.88
ECO_RULES = $(FLOW_BUILD)/rules

$(ECO_RULES)/%.rules: $(KIT_RCX_RULES)
	mkdir -p $(ECO_RULES)
	awk -v scale=$(CAP_SCALE_$*) '/^Metal [0-9]+ / { capacitance = ($$3 != "RESOVER") } \
		capacitance && NF == 4 && $$1 ~ /^[0-9.e-]+$$/ { $$2 = sprintf("%.6g", $$2 * scale); $$3 = sprintf("%.6g", $$3 * scale) } \
		{ print }' $< > $@.part
	test "$$(wc -l < $@.part)" -eq "$$(wc -l < $<)"
	mv $@.part $@

$(ECO_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc flow/eco.tcl $(ECO_HOOKS) $(wildcard constraints/*.sdc) \
		$(ECO_RULES)/slow.rules $(ECO_RULES)/fast.rules
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(LAYOUT_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_STAGE)
	grep -E "^ECO|^(slow|fast|bist_slow|bist_fast|shift_slow|shift_fast) " $(ECO_LOGS)/eco.log

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_ODB) &: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) FLOW_VARIANT=eco do-gds

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

# Placement through the stock steps (global, repair, detailed), then every mode's constraints against it. Each
# mode's report is kept in CONSTRAINT_LOGS, and the check's own status decides.
MODE_SDC_DIR = constraints
CONSTRAINT_LOGS = $(FLOW_BUILD)/constraints

place: $(LAYOUT_RESULTS)/3_place.odb
	mkdir -p $(CONSTRAINT_LOGS)
	for mode in func bist shift; do \
		$(call constraint_check,$$mode,$(MODE_SDC_DIR)/$$mode.sdc) > $(CONSTRAINT_LOGS)/$$mode.log 2>&1; \
		status=$$?; \
		sed -n '/^Constraint check/,$$p' $(CONSTRAINT_LOGS)/$$mode.log; \
		test $$status -eq 0 && grep -q "^Constraint check, mode $$mode: clean$$" $(CONSTRAINT_LOGS)/$$mode.log \
			|| { tail -5 $(CONSTRAINT_LOGS)/$$mode.log; echo "FAIL constraint check, mode $$mode: status $$status"; exit 1; }; \
	done

# The same checks, with a copy of the functional constraints that names test_scan_enable for test_scan_en, must fail
# the placement step.
CONSTRAINT_FAULT = $(FLOW_BUILD)/constraint_fault

constraint-check-fault: $(LAYOUT_RESULTS)/3_place.odb
	rm -rf $(CONSTRAINT_FAULT)
	mkdir -p $(CONSTRAINT_FAULT)
	cp constraints/bist.sdc constraints/shift.sdc $(CONSTRAINT_FAULT)
	sed 's/get_ports test_scan_en\]/get_ports test_scan_enable]/' constraints/func.sdc > $(CONSTRAINT_FAULT)/func.sdc
	! cmp -s constraints/func.sdc $(CONSTRAINT_FAULT)/func.sdc
	$(MAKE) --no-print-directory place MODE_SDC_DIR=$(CONSTRAINT_FAULT) CONSTRAINT_LOGS=$(CONSTRAINT_FAULT)/logs \
		> $(CONSTRAINT_FAULT)/place.log 2>&1; \
		status=$$?; \
		grep -E "test_scan_enable|^FAIL" $(CONSTRAINT_FAULT)/place.log | head -3; \
		test $$status -ne 0 && grep -q "^FAIL constraint check, mode func" $(CONSTRAINT_FAULT)/place.log

cts: $(LAYOUT_RESULTS)/4_cts.odb

grt: $(LAYOUT_RESULTS)/5_1_grt.odb

route: $(LAYOUT_RESULTS)/5_route.odb

timing-eco: $(ECO_RESULTS)/6_1_fill.odb

finish: $(FINAL_DEF)

gds: $(FINAL_GDS)

# VIEWS AND CHECKS
# PATHS BY GROUP
# Setup endpoints under RANK_SLACK at the slow corner in func and bist, ranked by group with the count under
# RANK_LIMIT: on the placed design with ideal clocks and wires from placement, and on the final layout with its
# tree and parasitics, at each grade.
RANK_BUILD = $(PART_BUILD)/rank
RANK_SLACK = 3.0
RANK_LIMIT = 1.0
RANK_PLACED_ODB = $(LAYOUT_RESULTS)/3_place.odb
RANK_FINAL_ODB = $(FINAL_ODB)
RANK_FINAL_SPEF = $(FINAL_SPEF)
RANK_FINAL_LABEL = Final layout

.PHONY: rank-paths

rank-paths:
	mkdir -p $(RANK_BUILD)
	for grade in $(GRADES); do \
		for mode in func bist; do \
			NUC_GRADE=$$grade MODE=$$mode ODB_FILE=$(RANK_PLACED_ODB) SPEF_FILE= PROPAGATED=0 SLACK_MAX=$(RANK_SLACK) \
				PATH_COUNT=100000 REPORT_FILE=$(RANK_BUILD)/placed_$${grade}_$$mode.txt $(PATH_RANKING) \
				> $(RANK_BUILD)/placed_$${grade}_$$mode.log 2>&1 || { tail -5 $(RANK_BUILD)/placed_$${grade}_$$mode.log; exit 1; }; \
			NUC_GRADE=$$grade MODE=$$mode ODB_FILE=$(RANK_FINAL_ODB) SPEF_FILE=$(RANK_FINAL_SPEF) PROPAGATED=1 \
				SLACK_MAX=$(RANK_SLACK) PATH_COUNT=100000 REPORT_FILE=$(RANK_BUILD)/final_$${grade}_$$mode.txt $(PATH_RANKING) \
				> $(RANK_BUILD)/final_$${grade}_$$mode.log 2>&1 || { tail -5 $(RANK_BUILD)/final_$${grade}_$$mode.log; exit 1; }; \
		done; \
		echo "Placed, ideal clocks, $$grade MHz:"; \
		python3 flow/rank_paths.py $(RANK_LIMIT) $(RANK_BUILD)/placed_$${grade}_func.txt $(RANK_BUILD)/placed_$${grade}_bist.txt || exit 1; \
		echo "$(RANK_FINAL_LABEL), $$grade MHz:"; \
		python3 flow/rank_paths.py $(RANK_LIMIT) $(RANK_BUILD)/final_$${grade}_func.txt $(RANK_BUILD)/final_$${grade}_bist.txt || exit 1; \
	done > $(RANK_BUILD)/ranking.txt.part; \
		status=$$?; \
		cat $(RANK_BUILD)/ranking.txt.part; \
		test $$status -eq 0 && mv $(RANK_BUILD)/ranking.txt.part $(RANK_BUILD)/ranking.txt

place-timing: $(LAYOUT_RESULTS)/3_place.odb
	$(TIMING_REPORT) > $(FLOW_BUILD)/place_timing.rpt
	grep -A12 "^tns" $(FLOW_BUILD)/place_timing.rpt

# PLACED TIMING BY MODE
# Setup at the slow corner in func and bist on the placed design, first with ideal clocks, under which every SRAM
# is clocked with its registers, then with the SRAMs' clock pins PLANNED_SRAM_LEAD ahead, as the trunk and the
# register root chain will clock them after the tree (release 1.4's least lead at the slow corner).
PLANNED_SRAM_LEAD = 1.378

.PHONY: place-timing-modes floorplan-def floorplan-image cts-def cts-image route-def

place-timing-modes: $(LAYOUT_RESULTS)/3_place.odb
	for mode in func bist; do \
		for lead in 0 $(PLANNED_SRAM_LEAD); do \
			$(call timing_report,$$mode,$$lead) > $(FLOW_BUILD)/place_timing_$${mode}_$$lead.rpt || exit 1; \
			echo "$$mode, SRAM clocks $$lead ns ahead:"; \
			grep -A3 "^tns" $(FLOW_BUILD)/place_timing_$${mode}_$$lead.rpt; \
			sed -n '/^SRAM read/,/slack/p' $(FLOW_BUILD)/place_timing_$${mode}_$$lead.rpt | tail -1; \
		done; \
	done

# STAGES AS DEF AND PICTURES
FLOORPLAN_DEF = $(FLOW_BUILD)/$(DESIGN)_floorplan.def
CTS_DEF = $(FLOW_BUILD)/$(DESIGN)_cts.def
ROUTE_DEF = $(FLOW_BUILD)/$(DESIGN)_route.def

$(FLOORPLAN_DEF): $(LAYOUT_RESULTS)/2_floorplan.odb flow/write_def.tcl
	$(STAGE_DEF)

$(CTS_DEF): $(LAYOUT_RESULTS)/4_cts.odb flow/write_def.tcl
	$(STAGE_DEF)

$(ROUTE_DEF): $(LAYOUT_RESULTS)/5_route.odb flow/write_def.tcl
	$(STAGE_DEF)

$(FLOW_BUILD)/$(DESIGN)_%.png: $(FLOW_BUILD)/$(DESIGN)_%.def flow/save_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE)

floorplan-def: $(FLOORPLAN_DEF)

floorplan-image: $(FLOW_BUILD)/$(DESIGN)_floorplan.png

cts-def: $(CTS_DEF)

cts-image: $(FLOW_BUILD)/$(DESIGN)_cts.png

route-def: $(ROUTE_DEF)

# The derivative's targets by name, such as compact-place for make PART=compact place.
compact-%:
	$(MAKE) --no-print-directory PART=compact $*

placed-def: $(PLACED_DEF)

image: $(PLACED_IMAGE)

routed-image: $(ROUTED_IMAGE)

$(PLACED_IMAGE): $(PLACED_DEF) flow/save_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE)

$(ROUTED_IMAGE): $(FINAL_DEF) flow/save_image.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE)

# Placed cells by kind and hold buffers by endpoint, buffers by cause against the fanout floors of the trees,
# each macro's longest output wire and worst output load at the slow corner, on the final layout, and the run's
# overflow and router violations.
layout-reports: $(FLOW_BUILD)/cells.rpt $(FLOW_BUILD)/buffers.rpt $(FLOW_BUILD)/macro_outputs.rpt $(FLOW_BUILD)/route_summary.txt

route-summary: $(FLOW_BUILD)/route_summary.txt

# Global route overflow and the detailed router's violations, read from the run's logs.
$(FLOW_BUILD)/route_summary.txt: $(FINAL_ODB)
	$(ROUTE_SUMMARY) > $@.part
	mv $@.part $@
	cat $@

$(FLOW_BUILD)/cells.rpt: $(FINAL_ODB) flow/report_cells.tcl flow/cell_kinds.tcl
	$(CELL_REPORT) > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	sed -n '/^Cells by kind/,$$p' $@.log > $@
	cat $@

# BUFFERS BY CAUSE
# Hold and repair buffers by cause and the fanout floors of the clock, scan-enable and reset trees. The same run
# writes the power group of every instance.
$(FLOW_BUILD)/buffers.rpt: $(FINAL_ODB) flow/report_buffers.tcl flow/cell_kinds.tcl
	ODB_FILE=$(FINAL_ODB) GROUP_FILE=$(FLOW_BUILD)/power_groups.txt $(BUFFER_REPORT) > $@.log 2>&1 \
		|| (tail -20 $@.log; exit 1)
	sed -n '/^Hold buffers by endpoint/,$$p' $@.log > $@.part
	grep -q "^Instances by power group" $@.part || (tail -20 $@.log; rm -f $@.part; exit 1)
	mv $@.part $@
	cat $@

# BUFFER TARGETS
# Hold buffers and other repair buffers of the final layout against release 1.3's targets. The derivative holds
# its hold buffers to release 1.4's count.
HOLD_BUFFER_TARGET = $(if $(filter compact,$(PART)),585,1400)
REPAIR_BUFFER_TARGET = 3100

.PHONY: buffer-targets buffer-targets-fault

buffer-targets: $(FLOW_BUILD)/cells.rpt checks/buffer_targets.py
	python3 checks/buffer_targets.py $< --hold $(HOLD_BUFFER_TARGET) --repair $(REPAIR_BUFFER_TARGET)

# The same check on a copy of the report whose hold buffers are one over the target must fail.
buffer-targets-fault: $(FLOW_BUILD)/cells.rpt checks/buffer_targets.py
	awk '/^hold buffers / { $$0 = sprintf("%-32s %7d", "hold buffers", $(HOLD_BUFFER_TARGET) + 1) } 1' $< \
		> $(FLOW_BUILD)/cells_over.rpt
	python3 checks/buffer_targets.py $(FLOW_BUILD)/cells_over.rpt --hold $(HOLD_BUFFER_TARGET) \
		--repair $(REPAIR_BUFFER_TARGET) > $(FLOW_BUILD)/buffer_targets_fault.log; \
		status=$$?; \
		cat $(FLOW_BUILD)/buffer_targets_fault.log; \
		test $$status -eq 1 && grep -q "^FAIL hold buffers" $(FLOW_BUILD)/buffer_targets_fault.log

# DERIVATIVE TARGETS
# nuc_compact's own targets on its final layout: placed standard cells as sign-off counts them, hold buffers with
# none on SRAM inputs, other repair buffers, full-load standard-cell power at 103 MHz (release 1.4's), the least
# distance of any SRAM's clock lead to a bound of its window at each corner, and the die's bounding box. The lead
# figures are read from make PART=compact sram-lead, which must have run on the same layout.
COMPACT_CELL_TARGET = 31537
COMPACT_POWER_TARGET_MW = 25.506
COMPACT_LEAD_MARGIN = 0.10
COMPACT_AREA_TARGET = 9000000
COMPACT_TARGETS_FAULT = $(PART_BUILD)/targets_fault

# compact_buffer_check REPORT and compact_part_check DEF POWER LEAD: the two scripts on these files.
compact_buffer_check = python3 checks/buffer_targets.py $(1) --hold $(HOLD_BUFFER_TARGET) --repair $(REPAIR_BUFFER_TARGET) \
	--cells $(COMPACT_CELL_TARGET) --no-sram-hold
compact_part_check = python3 checks/part_targets.py --def $(1) --power $(2) --power-max $(COMPACT_POWER_TARGET_MW) \
	--lead $(3) --lead-margin $(COMPACT_LEAD_MARGIN) --grade $(LAYOUT_GRADE) --area-max $(COMPACT_AREA_TARGET)

# compact_fault NAME TEXT CHECK: CHECK on the copy NAME must fail with TEXT.
# compact_count_copy KIND COUNT NAME: a copy NAME.rpt of the cell report with COUNT cells of KIND, its total moved by
# as much, and for hold buffers its first endpoint too.
compact_fault = $(3) > $(COMPACT_TARGETS_FAULT)/$(1).log; \
	status=$$?; \
	grep "^FAIL" $(COMPACT_TARGETS_FAULT)/$(1).log; \
	test $$status -eq 1 && grep -q "^FAIL $(2)" $(COMPACT_TARGETS_FAULT)/$(1).log
compact_count_copy = awk -v kind="$(1)" -v count=$$(($(2))) '/^Hold buffers by endpoint/ { endpoints = 1; print; next } \
	!endpoints && index($$0, kind " ") == 1 { delta = count - $$NF; $$NF = count } \
	!endpoints && /^total without physical cells / { $$NF += delta } \
	endpoints && kind == "hold buffers" && !moved { $$NF += delta; moved = 1 } 1' \
	$(FLOW_BUILD)/cells.rpt > $(COMPACT_TARGETS_FAULT)/$(3).rpt

# The power window is set further down, so it is made from the recipe.
COMPACT_TARGET_INPUTS = $(FLOW_BUILD)/cells.rpt checks/buffer_targets.py checks/part_targets.py

.PHONY: compact-targets compact-targets-fault

ifeq ($(PART),compact)
compact-targets: $(COMPACT_TARGET_INPUTS)
	$(MAKE) --no-print-directory $(POWER_BUILD)/full.power
	status=0; \
	$(call compact_buffer_check,$(FLOW_BUILD)/cells.rpt) || status=1; \
	$(call compact_part_check,$(FINAL_DEF),$(POWER_BUILD)/full.power,$(SRAM_LEAD_BUILD)/sram_lead.txt) || status=1; \
	exit $$status

# The checks must fail on copies of the cell report with one hold buffer or repair buffer over its target, with
# more synthesized logic alone than the cell target, or with the first endpoint of the hold buffers an SRAM input;
# on a copy of the power whose standard cells draw 1 uW over the target; on a copy of the lead report whose first
# typical row leads by 0.05 ns over its lower bound; and on a copy of the layout whose die is widened to 1 um over
# the area target.
compact-targets-fault: $(COMPACT_TARGET_INPUTS)
	$(MAKE) --no-print-directory $(POWER_BUILD)/full.power
	rm -rf $(COMPACT_TARGETS_FAULT)
	mkdir -p $(COMPACT_TARGETS_FAULT)
	$(call compact_count_copy,hold buffers,$(HOLD_BUFFER_TARGET) + 1,hold_over)
	$(call compact_fault,hold_over,hold buffers: [0-9]*$(comma) target,$(call compact_buffer_check,$(COMPACT_TARGETS_FAULT)/hold_over.rpt))
	$(call compact_count_copy,other repair buffers,$(REPAIR_BUFFER_TARGET) + 1,repair_over)
	$(call compact_fault,repair_over,other repair buffers: ,$(call compact_buffer_check,$(COMPACT_TARGETS_FAULT)/repair_over.rpt))
	$(call compact_count_copy,synthesized logic,$(COMPACT_CELL_TARGET) + 1,cells_over)
	$(call compact_fault,cells_over,placed standard cells: [0-9]*$(comma) target,$(call compact_buffer_check,$(COMPACT_TARGETS_FAULT)/cells_over.rpt))
	awk 'endpoint && !done { $$0 = sprintf("%-32s %7d", "SRAM inputs", $$NF); done = 1 } /^Hold buffers by endpoint/ { endpoint = 1 } 1' \
		$(FLOW_BUILD)/cells.rpt > $(COMPACT_TARGETS_FAULT)/sram_hold.rpt
	! cmp -s $(FLOW_BUILD)/cells.rpt $(COMPACT_TARGETS_FAULT)/sram_hold.rpt
	$(call compact_fault,sram_hold,hold buffers on SRAM inputs: [1-9],$(call compact_buffer_check,$(COMPACT_TARGETS_FAULT)/sram_hold.rpt))
	awk '$$1 == "cells_mw" { $$2 = sprintf("%.4f", $(COMPACT_POWER_TARGET_MW) + 0.001) } 1' $(POWER_BUILD)/full.power \
		> $(COMPACT_TARGETS_FAULT)/full_over.power
	$(call compact_fault,full_over,full-load standard-cell power: ,$(call compact_part_check,$(FINAL_DEF),$(COMPACT_TARGETS_FAULT)/full_over.power,$(SRAM_LEAD_BUILD)/sram_lead.txt))
	awk '$$2 == "typ" && !done { for (field = 5; field < NF; field += 2) if ($$field == "lower") lower = $$(field + 1); \
		for (field = 5; field < NF; field += 2) if ($$field == "lead_low") $$(field + 1) = sprintf("%.4f", lower + 0.05); done = 1 } 1' \
		$(SRAM_LEAD_BUILD)/sram_lead.txt > $(COMPACT_TARGETS_FAULT)/lead_close.txt
	! cmp -s $(SRAM_LEAD_BUILD)/sram_lead.txt $(COMPACT_TARGETS_FAULT)/lead_close.txt
	$(call compact_fault,lead_close,SRAM lead margin at typ: ,$(call compact_part_check,$(FINAL_DEF),$(POWER_BUILD)/full.power,$(COMPACT_TARGETS_FAULT)/lead_close.txt))
	awk -v limit=$(COMPACT_AREA_TARGET) '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ && !done { points = 0; \
		for (field = 2; field < NF; field++) if ($$field == "(") { x = $$(field + 1) + 0; y = $$(field + 2) + 0; \
			if (!points || x < left) left = x; if (!points || x > right) right = x; \
			if (!points || y < bottom) bottom = y; if (!points || y > top) top = y; points++ } \
		wide = left + int(limit * units * units / (top - bottom)) + units; \
		for (field = 2; field < NF; field++) if ($$field == "(" && $$(field + 1) + 0 == right) $$(field + 1) = wide; done = 1 } 1' \
		$(FINAL_DEF) > $(COMPACT_TARGETS_FAULT)/wide.def
	! cmp -s $(FINAL_DEF) $(COMPACT_TARGETS_FAULT)/wide.def
	touch -r $(FINAL_DEF) $(COMPACT_TARGETS_FAULT)/wide.def
	$(call compact_fault,wide,die area: ,$(call compact_part_check,$(COMPACT_TARGETS_FAULT)/wide.def,$(POWER_BUILD)/full.power,$(SRAM_LEAD_BUILD)/sram_lead.txt))
else
compact-targets compact-targets-fault:
	$(MAKE) --no-print-directory PART=compact $@
endif

$(FLOW_BUILD)/macro_outputs.rpt: $(FINAL_ODB) $(FINAL_SPEF) flow/report_macro_outputs.tcl
	$(MACRO_OUTPUT_REPORT) > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	sed -n '/^Macro outputs/,$$p' $@.log > $@
	cat $@

# The README's picture of the routed layout, 800 pixels wide, and the derivative's for its integration notes.
doc-picture: $(ROUTED_IMAGE)
	convert $< -resize 800x $(if $(filter compact,$(PART)),doc/layout_compact.png,doc/layout.png)

check-targets: $(PLACED_DEF)
	DEF_FILE=$< $(TARGET_CHECK)

# The same check on a copy of the placed design with one offset bank turned upside down must fail.
check-targets-fault: $(PLACED_DEF)
	sed -E '0,/$(BANK_MACRO) \+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) N/s//$(BANK_MACRO) + \1 ( \2 \3 ) S/' \
		$< > $(FLOW_BUILD)/$(DESIGN)_turned.def
	! DEF_FILE=$(FLOW_BUILD)/$(DESIGN)_turned.def $(TARGET_CHECK)

early: $(PLACED_DEF)
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml --early $< --out $(EARLY_BUILD)/early_$$config -j $(NUM_CORES) || exit 1; \
	done

# SIGN-OFF
# From a clean build: each part's synthesis and layout to GDS, its own checks, their faults and the hand-off views,
# the two parts side by side at NUM_CORES threads each, then the sign-off of each configuration, one after the other
# and with nothing else running. All of them run; the target fails if any of them or a sign-off run fails. Run beside
# the checks and a CI run, sign-off's proof of the final netlist against the RTL ran at a lower effort and left the
# SRAM clock pins unmatched (runs/release_1_4.rst). SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs.
SIGNOFF_ARGS =
SIGNOFF_PARTS = nuc compact
SIGNOFF_LOGS = build/signoff_logs

# A target check whose miss stands in signoff/pending under its name is reported as open and does not fail the
# target, as in CI. Every other check must pass. nuc's one layout is signed off at each grade, one configuration
# after the other. The comparisons with older releases and the model concern nuc alone.
PART_CHECKS = checks own-checks views extra-rules scan-check-fault scan-chains-fault clock-slew-fault sram-lead-fault \
	buffer-targets-fault reset-check-fault clock-gating-fault power-fault power-groups-fault ir-drop-fault tm2-spacing-fault \
	constraint-check-fault $(if $(filter nuc,$(PART)),model-check release-diff revision-diff current-diff macro-reset-fault,compact-targets-fault)
TARGET_CHECKS = $(if $(filter nuc,$(PART)),buffer-targets,compact-targets)
SIGNOFF_CONFIGS = $(DESIGN) $(if $(filter 120,$(GRADES)),$(DESIGN)_120)
SIGNOFF_STATUS = $(FLOW_BUILD)/own_checks.status $(FLOW_BUILD)/target_checks.status \
	$(foreach config,$(SIGNOFF_CONFIGS),$(FLOW_BUILD)/signoff_$(config).status)

.PHONY: signoff-layout signoff-runs signoff-status

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory PART=$$part signoff-layout > $(SIGNOFF_LOGS)/$$part.log 2>&1 & \
	done; \
	wait
	for part in $(SIGNOFF_PARTS); do \
		grep -E "^(PASS|FAIL|OPEN|MISS)|^make.*Error" $(SIGNOFF_LOGS)/$$part.log | sed "s/^/$$part: /"; \
	done
	for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory PART=$$part signoff-runs; \
	done
	status=0; \
	for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory PART=$$part signoff-status || status=1; \
	done; \
	exit $$status

# One part: its layout from a clean build, its checks and its target checks.
signoff-layout:
	$(MAKE) clean-flow clean-checks clean-power
	rm -f $(SIGNOFF_STATUS)
	$(MAKE) gds routed-image layout-reports
	$(MAKE) -k $(PART_CHECKS); echo $$? > $(FLOW_BUILD)/own_checks.status
	status=0; \
	for check in $(TARGET_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(FLOW_BUILD)/$$check.log 2>&1 && continue; \
		row=$$(grep -E "^$$check([[:space:]]|$$)" signoff/pending); \
		if test -n "$$row"; then echo "OPEN $$check: $$row"; else echo "FAIL $$check"; status=1; fi; \
		grep "^FAIL" $(FLOW_BUILD)/$$check.log; \
	done; \
	echo $$status > $(FLOW_BUILD)/target_checks.status

signoff-runs:
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(NUM_CORES) $(SIGNOFF_ARGS); echo $$? > $(FLOW_BUILD)/signoff_$$config.status; \
	done

# A status file that a run never wrote counts as a failure.
signoff-status:
	for status in $(SIGNOFF_STATUS); do \
		echo "$$status: $$(cat $$status 2> /dev/null || echo missing)"; \
	done
	test "$$(cat $(SIGNOFF_STATUS) | tr -d '\n')" = "$$(printf '0%.0s' $(SIGNOFF_STATUS))"

# The kit's extra DRC rules on the final layout, in a run of their own.
extra-rules: $(FINAL_GDS)
	signoff run signoff/$(DESIGN)_extra_rules.toml --only drc --out $(PART_BUILD)/signoff/extra_rules -j $(NUM_CORES)

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_BUILD)/synth
	rm -f $(FLOW_BUILD)/*.stamp $(PLACED_DEF) $(PLACED_IMAGE) $(ROUTED_IMAGE)

# ==============================================================================
# LOGIC DIFFERENCES BETWEEN RELEASES
# ==============================================================================

# Release 1.2 changed the function on release 1.1's masks, and commit 8c1de00 carried that change into the
# sources. Release 1.3 then clocks the motion unit's block sums through a gate of their own, and its RTL stands
# through release 1.5. Release 1.6 keeps the macros' pins still through a reset. Each pair of sources, older ones
# taken from their commits, is synthesized as the current RTL is and compared register by register, and must
# differ exactly at its list: release-diff from release 1.1 to the folded sources, revision-diff from those to
# release 1.5, current-diff from release 1.5 to the current RTL.
RELEASE_1_1 = 66bae5f
FOLDED_SOURCES = 8c1de00
RELEASE_1_5 = 2cd3c70
REVISIONS_BUILD = build/revisions
DIFF_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
revision_netlist = $(REVISIONS_BUILD)/$(1)/flow/synth/$(DESIGN).v

.PHONY: release-diff release-diff-fault revision-diff current-diff

.PRECIOUS: $(REVISIONS_BUILD)/%/src/design.json $(REVISIONS_BUILD)/%/flow/synth/$(DESIGN).v

$(REVISIONS_BUILD)/%/src/design.json:
	rm -rf $(REVISIONS_BUILD)/$*/src
	mkdir -p $(REVISIONS_BUILD)/$*/src
	git archive -o $(REVISIONS_BUILD)/$*/src.tar $* design.json rtl
	tar -x -f $(REVISIONS_BUILD)/$*/src.tar -C $(REVISIONS_BUILD)/$*/src

ifeq ($(filter $(REVISIONS_BUILD)/%,$(FLOW_BUILD)),)
$(REVISIONS_BUILD)/%/flow/synth/$(DESIGN).v: $(REVISIONS_BUILD)/%/src/design.json tools/synth.tcl $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(REVISIONS_BUILD)/$*/flow \
		RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
		$(REVISIONS_BUILD)/$*/src/design.json $(REVISIONS_BUILD)/$*/src)"
endif

release-diff: $(REVISIONS_BUILD)/release_1_2.txt

revision-diff: $(REVISIONS_BUILD)/release_1_3.txt

current-diff: $(REVISIONS_BUILD)/release_1_6.txt

$(REVISIONS_BUILD)/release_1_2.txt: $(call revision_netlist,$(RELEASE_1_1)) $(call revision_netlist,$(FOLDED_SOURCES)) \
		checks/logic_diff.py checks/release_1_2_difference.txt
	python3 checks/logic_diff.py $(call revision_netlist,$(RELEASE_1_1)) $(call revision_netlist,$(FOLDED_SOURCES)) \
		$(DIFF_LIB) --work $(REVISIONS_BUILD)/release_1_2 --report $@.part --expect checks/release_1_2_difference.txt
	mv $@.part $@

$(REVISIONS_BUILD)/release_1_3.txt: $(call revision_netlist,$(FOLDED_SOURCES)) $(call revision_netlist,$(RELEASE_1_5)) \
		checks/logic_diff.py checks/release_1_3_difference.txt
	python3 checks/logic_diff.py $(call revision_netlist,$(FOLDED_SOURCES)) $(call revision_netlist,$(RELEASE_1_5)) \
		$(DIFF_LIB) --work $(REVISIONS_BUILD)/release_1_3 --report $@.part --expect checks/release_1_3_difference.txt
	mv $@.part $@

$(REVISIONS_BUILD)/release_1_6.txt: $(call revision_netlist,$(RELEASE_1_5)) $(SYNTH_NETLIST) \
		checks/logic_diff.py checks/release_1_6_difference.txt
	python3 checks/logic_diff.py $(call revision_netlist,$(RELEASE_1_5)) $(SYNTH_NETLIST) \
		$(DIFF_LIB) --work $(REVISIONS_BUILD)/release_1_6 --report $@.part --expect checks/release_1_6_difference.txt
	mv $@.part $@

# The first comparison with a copy of the folded netlist whose first nand2 is a nor2 must fail.
release-diff-fault: $(call revision_netlist,$(RELEASE_1_1)) $(call revision_netlist,$(FOLDED_SOURCES)) \
		checks/logic_diff.py checks/release_1_2_difference.txt
	mkdir -p $(REVISIONS_BUILD)/diff_fault
	awk '!changed && /^ *sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); changed = 1 } 1' \
		$(call revision_netlist,$(FOLDED_SOURCES)) > $(REVISIONS_BUILD)/diff_fault/$(DESIGN).v
	! cmp -s $(call revision_netlist,$(FOLDED_SOURCES)) $(REVISIONS_BUILD)/diff_fault/$(DESIGN).v
	python3 checks/logic_diff.py $(call revision_netlist,$(RELEASE_1_1)) $(REVISIONS_BUILD)/diff_fault/$(DESIGN).v \
		$(DIFF_LIB) --work $(REVISIONS_BUILD)/diff_fault/work --expect checks/release_1_2_difference.txt \
		> $(REVISIONS_BUILD)/diff_fault/diff.log; \
		status=$$?; \
		grep "^FAIL" $(REVISIONS_BUILD)/diff_fault/diff.log | head -3; \
		test $$status -eq 1 && grep -q "^FAIL not in checks/release_1_2_difference.txt" $(REVISIONS_BUILD)/diff_fault/diff.log

# THE BENCH ON THE FINAL NETLIST
# Every run of the part's design file in the simulator, on the final netlist with its standard-cell models, under
# the part's defines. Each run must pass.
BENCH_BUILD = $(PART_BUILD)/bench/$(CHECK_GRADE)
BENCH_NETLIST = $(FINAL_NETLIST)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=")[1].split()[0] for a in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')

.PHONY: bench-final

bench-final: $(BENCH_NETLIST)
	mkdir -p $(BENCH_BUILD)
	for run in $(BENCH_RUNS); do \
		$(SIMULATE) $(BENCH_NETLIST) $(BENCH_FILES) --top nuc_tb +test=$$run +period_ns=$(CHECK_PERIOD) \
			> $(BENCH_BUILD)/$$run.log 2>&1; \
		echo "$$run: exit $$?, $$(grep -c -E 'FAIL|rror' $(BENCH_BUILD)/$$run.log) failure lines, $$(grep -c '^BENCH PASS' $(BENCH_BUILD)/$$run.log) pass lines"; \
	done | tee $(BENCH_BUILD)/summary.txt
	! grep -v -E ": exit 0, 0 failure lines, 1 pass lines$$" $(BENCH_BUILD)/summary.txt

# ==============================================================================
# CHECKS AND CI
# ==============================================================================

CHECKS_BUILD = $(PART_BUILD)/checks
PLACED_NETLIST = $(CHECKS_BUILD)/$(DESIGN)_placed.v

include tools/verify.mk

.PHONY: checks equivalence equivalence-fault reset-check reset-check-fault scan-check scan-check-fault \
	clock-gating clock-gating-fault macro-reset macro-reset-final macro-reset-fault clean-checks

checks: equivalence reset-check scan-check clock-gating macro-reset-final

# MACRO INPUTS AND RESETS
# No register with an asynchronous reset may reach a macro input through logic, clock buffers or clock gates alone,
# so that a reset changes the macros' pins only at clock edges (specification, Resets).
MACRO_RESET_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

macro-reset: $(PLACED_NETLIST) checks/macro_reset.py
	python3 checks/macro_reset.py $< $(DESIGN) $(MACRO_RESET_LIBS)

# The final netlist also holds the clock tree's SRAM gate copies.
macro-reset-final: $(FINAL_NETLIST) checks/macro_reset.py
	python3 checks/macro_reset.py $< $(DESIGN) $(MACRO_RESET_LIBS)

# Release 1.5's RTL, whose bank tiles cleared their access registers asynchronously, must fail.
macro-reset-fault: $(call revision_netlist,$(RELEASE_1_5)) checks/macro_reset.py
	mkdir -p $(CHECKS_BUILD)
	python3 checks/macro_reset.py $< $(DESIGN) $(MACRO_RESET_LIBS) > $(CHECKS_BUILD)/macro_reset_fault.log; \
		status=$$?; \
		grep "^FAIL" $(CHECKS_BUILD)/macro_reset_fault.log; \
		test $$status -eq 1 && grep -q "^  g_bank\[0\]\.u_bank\.access_address\[\*\]: 10$$" \
			$(CHECKS_BUILD)/macro_reset_fault.log

clock-gating: $(PLACED_NETLIST)
	python3 checks/clock_gating.py $<

# The same count on a copy of the netlist whose flops all take clk straight from the port must fail.
clock-gating-fault: $(PLACED_NETLIST)
	sed -E 's/\.CLK\([^)]*\)/.CLK(clk)/' $< > $(CHECKS_BUILD)/$(DESIGN)_ungated.v
	python3 checks/clock_gating.py $(CHECKS_BUILD)/$(DESIGN)_ungated.v > $(CHECKS_BUILD)/clock_gating_fault.log; \
		status=$$?; \
		tail -2 $(CHECKS_BUILD)/clock_gating_fault.log; \
		test $$status -eq 1 && grep -q "^FAIL clock-gated flop share" $(CHECKS_BUILD)/clock_gating_fault.log

clean-checks:
	rm -rf $(CHECKS_BUILD)

# ==============================================================================
# OWN CHECKS
# ==============================================================================

# Power from testbench activity, static drop and TopMetal2 spacing, on the routed design. POWER_STAGE=place
# takes the placed design instead, with parasitics estimated from placement. Each part's results go under its own
# build folder.
POWER_STAGE = route
POWER_BUILD = $(PART_BUILD)/power/$(POWER_STAGE)/$(CHECK_GRADE)

POWER_ROUTED_NETLIST = $(FINAL_NETLIST)
POWER_ROUTED_SPEF = $(FINAL_SPEF)

ifeq ($(POWER_STAGE),place)
POWER_NETLIST = $(PLACED_NETLIST)
POWER_DEF = $(PLACED_DEF)
POWER_SPEF =
POWER_LAYOUT = $(PLACED_DEF)
else
POWER_NETLIST = $(POWER_ROUTED_NETLIST)
POWER_DEF = $(FINAL_DEF)
POWER_SPEF = $(POWER_ROUTED_SPEF)
POWER_LAYOUT = $(FINAL_GDS)
endif

POWER_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
POWER_MACRO_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(POWER_MACRO_LIBS)

# WINDOWS
# Full load is 16 lines of the second back-to-back frame of the workload run, partial load 16 lines of the
# partial run's first frame, whose update is off. Idle starts 2,000 cycles after the idle run's first frame has
# left. The fill window starts once a table fill has held the input off for 512 cycles, and the BIST window
# 256 cycles into the memory test, in its first pair of offset banks. Each is 4,096 cycles.
POWER_WINDOWS = full idle partial fill bist
POWER_RUN_full = +test=workload +window=lines +frame=2 +first_line=8 +lines=16 +period_ns=$(CHECK_PERIOD)
POWER_RUN_idle = +test=idle +window=gap +frame=1 +delay=2000 +cycles=4096 +period_ns=$(CHECK_PERIOD)
POWER_RUN_partial = +test=partial +window=lines +frame=1 +first_line=8 +lines=16 +period_ns=$(CHECK_PERIOD)
POWER_RUN_fill = +test=workload +window=fill +delay=512 +cycles=4096 +period_ns=$(CHECK_PERIOD)
POWER_RUN_bist = +test=bist +window=bist +delay=256 +cycles=4096 +period_ns=$(CHECK_PERIOD)
POWER_SDC = $(if $(filter bist,$*),constraints/bist.sdc,constraints/func.sdc)

include tools/power.mk

.PHONY: own-checks power power-fault ir-drop ir-drop-fault tm2-spacing tm2-spacing-fault clean-power
.PRECIOUS: $(POWER_BUILD)/%.vcd $(POWER_BUILD)/%.ids.vcd $(POWER_BUILD)/%.access $(POWER_BUILD)/%.power

# Every check that reads the constraints or clocks the bench runs at each grade, one grade after the other.
GRADE_CHECKS = power power-groups ir-drop clock-slew sram-lead

.PHONY: grade-checks

own-checks: tm2-spacing
	status=0; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory -k grade-checks CHECK_GRADE=$$grade || status=1; \
	done; \
	exit $$status

grade-checks: $(GRADE_CHECKS)

# POWER
$(POWER_BUILD)/%.access: $(POWER_BUILD)/%.vcd checks/macro_access.py
	python3 checks/macro_access.py $(POWER_BUILD)/$*.log $@ $(POWER_MACRO_LIBS) || (rm -f $@; exit 1)

# The power tool's activity reader takes a value change whose identifier code starts with '#' for a time stamp
# and stops. Such codes are legal, and on a vector or real variable they stand after a space, so each is renamed
# before the reader sees the dump.
$(POWER_BUILD)/%.ids.vcd: $(POWER_BUILD)/%.vcd checks/vcd_ids.py
	python3 checks/vcd_ids.py $< $@.part && mv $@.part $@

LAYOUT_SETUP = LEF_FILES="$(POWER_LEFS)" DEF_FILE=$(POWER_DEF)
POWER_SETUP = NUC_GRADE=$(CHECK_GRADE) $(LAYOUT_SETUP) LIB_FILES="$(POWER_LIBS)" SPEF_FILE=$(POWER_SPEF) RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	ACTIVITY_SCOPE=power_window_tb/bench/dut MIN_ANNOTATED_PCT=95

$(POWER_BUILD)/%.power: $(POWER_BUILD)/%.access $(POWER_BUILD)/%.ids.vcd $(POWER_DEF) $(POWER_SPEF) checks/power_report.tcl
	$(POWER_SETUP) WINDOW=$* SDC_FILE=$(POWER_SDC) ACTIVITY_FILE=$(POWER_BUILD)/$*.ids.vcd ACCESS_FILE=$< REPORT_FILE=$@ \
		INSTANCE_FILE=$(POWER_BUILD)/$*.instances \
		$(OPENROAD) -no_init -threads $(NUM_CORES) -exit checks/power_report.tcl > $(POWER_BUILD)/$*.power.log 2>&1 \
		|| (grep -E "^FAIL|^Error" $(POWER_BUILD)/$*.power.log; rm -f $@; exit 1)
	grep -E "^Annotated pins|^Standard cells" $(POWER_BUILD)/$*.power.log

# The derivative holds its full-load standard cells to release 1.4's at 103 MHz, nuc to release 1.2's.
POWER_TARGET_DESIGN = $(if $(filter compact,$(PART)),--design $(DESIGN))

power: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).power)
	python3 checks/power_targets.py $(POWER_BUILD) --grade $(CHECK_GRADE) $(POWER_TARGET_DESIGN)

# A window that never opens (a fourth frame of the partial run, which has three) must stop the simulation's
# rule and leave a log that the access count refuses. The power of the full-load window read under a scope
# that matches no pin must fail, and so must the targets on a copy of the figures whose idle window is the
# full-load one, and on a copy whose full-load standard cells draw 28.2 mW, over 95% of release 1.2's (for the
# derivative 25.6 mW, over release 1.4's 25.506 mW).
POWER_FAULT = $(POWER_BUILD)/fault
POWER_FULL_CELLS_FAULT_MW = $(if $(filter compact,$(PART)),25.6,28.2)
POWER_FULL_CELLS_REFERENCE = $(if $(filter compact,$(PART)),release 1.4's at 103 MHz,release 1.2's)
POWER_RUN_late = +test=partial +window=lines +frame=4 +first_line=8 +lines=16 +period_ns=$(CHECK_PERIOD)

power-fault: $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).power)
	mkdir -p $(POWER_FAULT)
	! $(MAKE) --no-print-directory $(POWER_BUILD)/late.vcd > $(POWER_FAULT)/late.log 2>&1
	grep "^POWER WINDOW FAIL" $(POWER_BUILD)/late.log
	! python3 checks/macro_access.py $(POWER_BUILD)/late.log $(POWER_FAULT)/late.access $(POWER_MACRO_LIBS)
	$(POWER_SETUP) ACTIVITY_SCOPE=power_window_tb/bench WINDOW=full SDC_FILE=constraints/func.sdc \
		ACTIVITY_FILE=$(POWER_BUILD)/full.ids.vcd ACCESS_FILE=$(POWER_BUILD)/full.access REPORT_FILE=$(POWER_FAULT)/scope.power \
		INSTANCE_FILE=$(POWER_FAULT)/scope.instances \
		$(OPENROAD) -no_init -threads $(NUM_CORES) -exit checks/power_report.tcl > $(POWER_FAULT)/scope.log 2>&1; \
		status=$$?; \
		grep "^FAIL" $(POWER_FAULT)/scope.log; \
		test $$status -ne 0 && grep -q "^FAIL activity" $(POWER_FAULT)/scope.log
	cp $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).power) $(POWER_FAULT)
	cp $(POWER_BUILD)/full.power $(POWER_FAULT)/idle.power
	python3 checks/power_targets.py $(POWER_FAULT) --grade $(CHECK_GRADE) $(POWER_TARGET_DESIGN) > $(POWER_FAULT)/targets.log; \
		status=$$?; \
		grep "idle" $(POWER_FAULT)/targets.log; \
		test $$status -eq 1 && grep -q "^FAIL idle standard cells" $(POWER_FAULT)/targets.log
	cp $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).power) $(POWER_FAULT)
	awk '$$1 == "cells_mw" { $$2 = "$(POWER_FULL_CELLS_FAULT_MW)" } 1' $(POWER_BUILD)/full.power > $(POWER_FAULT)/full.power
	python3 checks/power_targets.py $(POWER_FAULT) --grade 103 $(POWER_TARGET_DESIGN) > $(POWER_FAULT)/recovered.log; \
		status=$$?; \
		grep "$(POWER_FULL_CELLS_REFERENCE)" $(POWER_FAULT)/recovered.log; \
		test $$status -eq 1 && grep -q "^FAIL full load standard cells / $(POWER_FULL_CELLS_REFERENCE)" $(POWER_FAULT)/recovered.log

# POWER BY GROUP
# Each window's standard-cell power split into the groups that the buffer report gives every instance, from the
# same layout as the window's power. The groups must add up to the window's own figure.
POWER_GROUP_WINDOWS = full idle partial
GROUP_ODB = $(if $(filter place,$(POWER_STAGE)),$(LAYOUT_RESULTS)/3_place.odb,$(FINAL_ODB))

.PHONY: power-groups power-groups-fault

$(POWER_BUILD)/groups.txt: $(GROUP_ODB) flow/report_buffers.tcl flow/cell_kinds.tcl
	mkdir -p $(POWER_BUILD)
	ODB_FILE=$(GROUP_ODB) GROUP_FILE=$@.part $(BUFFER_REPORT) > $(POWER_BUILD)/groups.log 2>&1 \
		|| (tail -20 $(POWER_BUILD)/groups.log; rm -f $@.part; exit 1)
	mv $@.part $@

$(POWER_BUILD)/%.groups: $(POWER_BUILD)/groups.txt $(POWER_BUILD)/%.power checks/power_groups.py
	python3 checks/power_groups.py $< $(POWER_BUILD)/$*.instances $(POWER_BUILD)/$*.power > $@.part \
		|| (cat $@.part; rm -f $@.part; exit 1)
	mv $@.part $@
	cat $@

power-groups: $(foreach window,$(POWER_GROUP_WINDOWS),$(POWER_BUILD)/$(window).groups)

# The table from a copy of the groups without the first instance of the full-load window must fail, and so must
# the table against a copy of the window's figures whose cells_mw is 1 mW higher.
power-groups-fault: $(POWER_BUILD)/groups.txt $(POWER_BUILD)/full.power checks/power_groups.py
	mkdir -p $(POWER_FAULT)
	awk 'NR == FNR { if (FNR == 1) first = $$2; next } $$1 != first' $(POWER_BUILD)/full.instances $< \
		> $(POWER_FAULT)/groups_short.txt
	! cmp -s $< $(POWER_FAULT)/groups_short.txt
	python3 checks/power_groups.py $(POWER_FAULT)/groups_short.txt $(POWER_BUILD)/full.instances \
		$(POWER_BUILD)/full.power > $(POWER_FAULT)/groups_short.log; \
		status=$$?; \
		grep "^FAIL" $(POWER_FAULT)/groups_short.log; \
		test $$status -eq 1 && grep -q "^FAIL power groups: instances of .* without a group: 1," $(POWER_FAULT)/groups_short.log
	awk '$$1 == "cells_mw" { $$2 = sprintf("%.4f", $$2 + 1) } 1' $(POWER_BUILD)/full.power > $(POWER_FAULT)/high.power
	python3 checks/power_groups.py $< $(POWER_BUILD)/full.instances $(POWER_FAULT)/high.power \
		> $(POWER_FAULT)/groups_high.log; \
		status=$$?; \
		grep "^FAIL" $(POWER_FAULT)/groups_high.log; \
		test $$status -eq 1 && grep -q "^FAIL power groups: the groups add up to" $(POWER_FAULT)/groups_high.log

# STATIC DROP
# Each rail at 1.25 times the power of full load, of the table fill and of the memory BIST, cell by cell as
# the window's power report found it, fed at its five TopMetal2 taps. The specification allows 2% of 1.2 V
# for the chip, and the block keeps to its share of 1.6%, leaving 0.4% to the chip grid up to the taps.
IR_SETUP = POWER_SCALE=1.25 LIMIT_PCT=1.6 SUPPLY_VOLTS=1.2

$(POWER_BUILD)/%.ir: $(POWER_BUILD)/%.power checks/ir_drop.tcl
	mkdir -p $(POWER_BUILD)/ir_$*
	$(LAYOUT_SETUP) $(IR_SETUP) WINDOW=$* INSTANCE_FILE=$(POWER_BUILD)/$*.instances \
		OUTPUT_DIR=$(POWER_BUILD)/ir_$* REPORT_FILE=$@ \
		$(OPENROAD) -no_init -threads $(NUM_CORES) -exit checks/ir_drop.tcl > $(POWER_BUILD)/$*.ir.log 2>&1; \
		status=$$?; \
		grep -E "^Power for the grid|taps:|worst drop|^FAIL|^Error" $(POWER_BUILD)/$*.ir.log; \
		if test $$status -ne 0; then rm -f $@; exit 1; fi

ir-drop: $(POWER_BUILD)/full.ir $(POWER_BUILD)/fill.ir $(POWER_BUILD)/bist.ir

# The same analysis must fail on a copy of the layout without the VDD pins, and on one whose VDD straps on
# TopMetal1 and TopMetal2 are a twentieth of their width.
ir-drop-fault: $(POWER_BUILD)/full.power
	mkdir -p $(POWER_FAULT)/untapped $(POWER_FAULT)/thin
	awk '/^ *- VDD \+ NET VDD / { skip = 1; next } skip && /^ *- / { skip = 0 } !skip' $(POWER_DEF) \
		> $(POWER_FAULT)/untapped.def
	! cmp -s $(POWER_DEF) $(POWER_FAULT)/untapped.def
	$(LAYOUT_SETUP) $(IR_SETUP) DEF_FILE=$(POWER_FAULT)/untapped.def WINDOW=full \
		INSTANCE_FILE=$(POWER_BUILD)/full.instances OUTPUT_DIR=$(POWER_FAULT)/untapped \
		REPORT_FILE=$(POWER_FAULT)/untapped.ir \
		$(OPENROAD) -no_init -threads $(NUM_CORES) -exit checks/ir_drop.tcl > $(POWER_FAULT)/untapped.log 2>&1; \
		status=$$?; \
		grep "^FAIL" $(POWER_FAULT)/untapped.log; \
		test $$status -ne 0 && grep -q "^FAIL VDD taps" $(POWER_FAULT)/untapped.log
	awk '/^ *- VDD \(/ { vdd = 1 } /^ *- VSS \(/ { vdd = 0 } \
		vdd { sub(/TopMetal2 8000/, "TopMetal2 400"); sub(/TopMetal1 6000/, "TopMetal1 300") } 1' $(POWER_DEF) \
		> $(POWER_FAULT)/thin.def
	! cmp -s $(POWER_DEF) $(POWER_FAULT)/thin.def
	$(LAYOUT_SETUP) $(IR_SETUP) DEF_FILE=$(POWER_FAULT)/thin.def WINDOW=full \
		INSTANCE_FILE=$(POWER_BUILD)/full.instances OUTPUT_DIR=$(POWER_FAULT)/thin \
		REPORT_FILE=$(POWER_FAULT)/thin.ir \
		$(OPENROAD) -no_init -threads $(NUM_CORES) -exit checks/ir_drop.tcl > $(POWER_FAULT)/thin.log 2>&1; \
		status=$$?; \
		grep "worst drop" $(POWER_FAULT)/thin.log; \
		test $$status -eq 1 && grep -q "^FAIL VDD: worst drop" $(POWER_FAULT)/thin.log

# TOPMETAL2 SPACING
TM2_SETUP = LEF_FILES="$(POWER_LEFS)" LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map

tm2-spacing: $(POWER_LAYOUT)
	$(TM2_SETUP) $(PYTHON_EXE) checks/tm2_spacing.py $<

# The same check on a copy of the layout with one strap moved to 4 um from its neighbour must fail.
tm2-spacing-fault: $(POWER_LAYOUT)
	mkdir -p $(POWER_FAULT)
	$(TM2_SETUP) $(PYTHON_EXE) tests/tm2_moved_strap.py $< $(POWER_FAULT)/moved_strap.gds
	$(TM2_SETUP) $(PYTHON_EXE) checks/tm2_spacing.py $(POWER_FAULT)/moved_strap.gds > $(POWER_FAULT)/moved_strap.log; \
		status=$$?; \
		cat $(POWER_FAULT)/moved_strap.log; \
		test $$status -eq 1 && grep -q "^FAIL TopMetal2 spacing" $(POWER_FAULT)/moved_strap.log

# CLOCK-PIN SLEW
# The slew at every pin of the clock network of the final layout, in each mode and at each corner, against the
# clock-path limit that the constraints set. Each mode's session extracts the layout with the kit's rules, as
# sign-off does. The rules are nominal, so the slow corner takes 12% more capacitance and the fast corner 12%
# less, the spread that sign-off applies. The corners take their Liberty files as the integration figures do.
# No target here depends on the layout files, so CLOCK_SLEW_DEF may name a layout built elsewhere.
CLOCK_SLEW_BUILD = $(PART_BUILD)/clock_slew/$(CHECK_GRADE)
CLOCK_SLEW_DEF = $(FINAL_DEF)
CLOCK_SLEW_MODES = func bist shift
CLOCK_SLEW_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
CLOCK_SLEW_SETUP = LEF_FILES="$(CLOCK_SLEW_LEFS)" CORNERS="slow typ fast" \
	LIB_FILES_slow="$(call figures_libs,slow)" LIB_FILES_typ="$(call figures_libs,typ)" \
	LIB_FILES_fast="$(call figures_libs,fast)" CAP_SCALE_slow=1.12 CAP_SCALE_typ=1.0 CAP_SCALE_fast=0.88 \
	RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# clock_slew_run DEF MODE ROOT NAME: one mode's check of the layout DEF with the constraints under ROOT, into
# NAME.txt and NAME.log.
clock_slew_run = NUC_GRADE=$(CHECK_GRADE) $(CLOCK_SLEW_SETUP) DEF_FILE=$(1) MODE=$(2) SDC_ROOT=$(3) SDC_FILE=constraints/$(2).sdc \
	WORK_DIR=$(dir $(4)) REPORT_FILE=$(4).txt \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit checks/clock_slew.tcl > $(4).log 2>&1

.PHONY: clock-slew clock-slew-fault

clock-slew:
	mkdir -p $(CLOCK_SLEW_BUILD)
	rm -f $(CLOCK_SLEW_BUILD)/*.txt
	status=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
		$(call clock_slew_run,$(CLOCK_SLEW_DEF),$$mode,.,$(CLOCK_SLEW_BUILD)/$$mode); \
		mode_status=$$?; \
		sed -n '/^Clock network/,/^Run time/p' $(CLOCK_SLEW_BUILD)/$$mode.log; \
		grep -E "^FAIL|^Error" $(CLOCK_SLEW_BUILD)/$$mode.log; \
		if test $$mode_status -ne 0 || ! test -s $(CLOCK_SLEW_BUILD)/$$mode.txt; then \
			grep -q "^FAIL clock slew" $(CLOCK_SLEW_BUILD)/$$mode.log || \
				echo "FAIL clock slew: the $$mode session stopped with status $$mode_status ($(CLOCK_SLEW_BUILD)/$$mode.log)"; \
			status=1; \
		fi; \
	done; \
	cat $(foreach mode,$(CLOCK_SLEW_MODES),$(CLOCK_SLEW_BUILD)/$(mode).txt) > $(CLOCK_SLEW_BUILD)/clock_slew.txt; \
	exit $$status

# The same check must fail on a copy of the layout whose clk input net carries a 9 mm detour of its first routed
# layer, which holds the port above the limit at the slow corner, and on a copy of the constraints without the
# clock-path limit.
CLOCK_SLEW_FAULT = $(CLOCK_SLEW_BUILD)/fault

clock-slew-fault:
	rm -rf $(CLOCK_SLEW_FAULT)
	mkdir -p $(CLOCK_SLEW_FAULT)/unlimited
	awk '/^NETS / { nets = 1 } nets && $$1 == "-" { net = $$2 } \
		net == "clk" && $$2 == "ROUTED" && !done && match($$0, /\( [0-9]+ [0-9]+ \)/) { \
		split(substr($$0, RSTART + 2, RLENGTH - 4), point, " "); line = $$0; closed = sub(/ *;$$/, "", line); print line; \
		print "      NEW " $$3 " ( " point[1] " " point[2] " ) ( * " point[2] + 1400000 " ) ( " point[1] - 1790000 " * )" \
			" ( * " point[2] + 100000 " ) ( " point[1] + 1810000 " * ) ( * " point[2] + 1400000 " )" (closed ? " ;" : ""); \
		done = 1; next } 1' $(CLOCK_SLEW_DEF) > $(CLOCK_SLEW_FAULT)/long_input.def
	! cmp -s $(CLOCK_SLEW_DEF) $(CLOCK_SLEW_FAULT)/long_input.def
	$(call clock_slew_run,$(CLOCK_SLEW_FAULT)/long_input.def,func,.,$(CLOCK_SLEW_FAULT)/long_input); \
		status=$$?; \
		grep -E "^FAIL|ns: clk$$" $(CLOCK_SLEW_FAULT)/long_input.log; \
		test $$status -eq 1 && grep -q "^FAIL clock slew: func slow: " $(CLOCK_SLEW_FAULT)/long_input.log \
			&& grep -q "^  over [0-9.]* ns against [0-9.]* ns: clk$$" $(CLOCK_SLEW_FAULT)/long_input.log
	grep -q "set_max_transition.*-clock_path" constraints/*.sdc
	cp -r constraints $(CLOCK_SLEW_FAULT)/unlimited/
	sed -i '/set_max_transition.*-clock_path/d' $(CLOCK_SLEW_FAULT)/unlimited/constraints/*.sdc
	$(call clock_slew_run,$(CLOCK_SLEW_DEF),func,$(CLOCK_SLEW_FAULT)/unlimited,$(CLOCK_SLEW_FAULT)/unlimited); \
		status=$$?; \
		grep "^FAIL" $(CLOCK_SLEW_FAULT)/unlimited.log; \
		test $$status -eq 1 && grep -q "^FAIL clock slew: .* sets no set_max_transition -clock_path for clock clk" \
			$(CLOCK_SLEW_FAULT)/unlimited.log

# SRAM CLOCK LEAD
# Each SRAM's clock must lead the registers on its read and write paths by the window that the specification
# derives for its macro type, corner and grade (SRAM clock lead), kept in checks/sram_lead_window.txt. Each mode is
# checked on the final layout, extracted as for the clock-slew check, at the check's grade. One session takes all
# three corners, which give the same arrivals as a session of each corner alone.
SRAM_LEAD_BUILD = $(PART_BUILD)/sram_lead/$(CHECK_GRADE)
SRAM_LEAD_DEF = $(FINAL_DEF)
SRAM_LEAD_MODES = func bist shift
SRAM_LEAD_WINDOW = $(if $(filter compact,$(PART)),checks/sram_lead_window_compact.txt,checks/sram_lead_window.txt)

# sram_lead_run DEF MODE GRADE WINDOW NAME: one mode's check of the layout DEF at one grade, into NAME.txt and
# NAME.log.
sram_lead_run = $(CLOCK_SLEW_SETUP) DEF_FILE=$(1) MODE=$(2) NUC_GRADE=$(3) WINDOW_FILE=$(4) \
	SDC_FILE=constraints/$(2).sdc WORK_DIR=$(dir $(5)) REPORT_FILE=$(5).txt \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit checks/sram_lead.tcl > $(5).log 2>&1

.PHONY: sram-lead sram-lead-fault

sram-lead:
	mkdir -p $(SRAM_LEAD_BUILD)
	rm -f $(SRAM_LEAD_BUILD)/*.txt
	status=0; \
	for mode in $(SRAM_LEAD_MODES); do \
		$(call sram_lead_run,$(SRAM_LEAD_DEF),$$mode,$(CHECK_GRADE),$(SRAM_LEAD_WINDOW),$(SRAM_LEAD_BUILD)/$$mode); \
		run_status=$$?; \
		sed -n '/^SRAM clock lead/,/^Run time/p' $(SRAM_LEAD_BUILD)/$$mode.log; \
		grep -E "^FAIL|^Error" $(SRAM_LEAD_BUILD)/$$mode.log; \
		if test $$run_status -ne 0 || ! test -s $(SRAM_LEAD_BUILD)/$$mode.txt; then \
			grep -q "^FAIL sram lead" $(SRAM_LEAD_BUILD)/$$mode.log || \
				echo "FAIL sram lead: the $$mode session at grade $(CHECK_GRADE) stopped with status $$run_status ($(SRAM_LEAD_BUILD)/$$mode.log)"; \
			status=1; \
		fi; \
	done; \
	cat $(foreach mode,$(SRAM_LEAD_MODES),$(SRAM_LEAD_BUILD)/$(mode).txt) > $(SRAM_LEAD_BUILD)/sram_lead.txt; \
	exit $$status

# The same check must fail on a copy of the layout in which the clock pins of bank 0's macro hang on the leaf net
# of its own read-data registers, so that it leads them by nothing, and on a copy of the window without the rows of
# the base grade, and on a copy of the window whose longest input path for the offset banks at the slow corner
# lies 1 ns below the layout's longest. The banks are named as the part's layout names them.
SRAM_LEAD_FAULT = $(PART_BUILD)/sram_lead/fault
SRAM_LEAD_BANKS = $(if $(filter compact,$(PART)),$(INSTANCE_PREFIX)g_bank_2048.)g_bank
SRAM_LEAD_BANKS_PATTERN = $(subst .,\.,$(SRAM_LEAD_BANKS))

sram-lead-fault:
	rm -rf $(SRAM_LEAD_FAULT)
	mkdir -p $(SRAM_LEAD_FAULT)
	net=$$(awk '/^NETS / { nets = 1 } nets && $$1 == "-" { net = $$2 } \
		nets && index($$0, "( $(SRAM_LEAD_BANKS)\\[0\\].u_bank.u_sram.read_data\\[0\\]$$_DFF_P_ CLK )") { print net; exit }' \
		$(SRAM_LEAD_DEF)); \
	test -n "$$net" && awk -v late="$$net" 'BEGIN { macro = "$(SRAM_LEAD_BANKS)\\[0\\].u_bank.u_sram.u_macro" } \
		/^NETS / { nets = 1 } \
		nets { for (pin = 1; pin <= 2; pin++) { text = "( " macro (pin == 1 ? " A_CLK" : " A_BIST_CLK") " ) "; \
			at = index($$0, text); if (at) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(text)); moved++ } } } \
		nets && $$1 == "-" && $$2 == late { at = index($$0, " " late " "); \
			$$0 = substr($$0, 1, at + length(late)) " ( " macro " A_CLK ) ( " macro " A_BIST_CLK )" \
				substr($$0, at + length(late) + 1) } \
		{ print } END { if (moved != 2) exit 1 }' $(SRAM_LEAD_DEF) > $(SRAM_LEAD_FAULT)/late_clock.def
	$(call sram_lead_run,$(SRAM_LEAD_FAULT)/late_clock.def,func,$(LAYOUT_GRADE),$(SRAM_LEAD_WINDOW),$(SRAM_LEAD_FAULT)/late_clock); \
		status=$$?; \
		grep -E "^FAIL|$(SRAM_LEAD_BANKS_PATTERN)\[0\]" $(SRAM_LEAD_FAULT)/late_clock.log; \
		test $$status -eq 1 && grep -q "^FAIL sram lead: func fast: $(SRAM_LEAD_BANKS_PATTERN)\[0\]\.u_bank\.u_sram\.u_macro leads its registers by" \
			$(SRAM_LEAD_FAULT)/late_clock.log
	grep -v "^lead 103 " $(SRAM_LEAD_WINDOW) > $(SRAM_LEAD_FAULT)/one_grade.txt
	$(call sram_lead_run,$(SRAM_LEAD_DEF),func,103,$(SRAM_LEAD_FAULT)/one_grade.txt,$(SRAM_LEAD_FAULT)/one_grade); \
		status=$$?; \
		grep "^FAIL" $(SRAM_LEAD_FAULT)/one_grade.log; \
		test $$status -eq 1 && grep -q "^FAIL sram lead: .* has no window for grade 103" $(SRAM_LEAD_FAULT)/one_grade.log
	$(call sram_lead_run,$(SRAM_LEAD_DEF),func,$(LAYOUT_GRADE),$(SRAM_LEAD_WINDOW),$(SRAM_LEAD_FAULT)/layout); \
		status=$$?; \
		test $$status -le 1 && test -s $(SRAM_LEAD_FAULT)/layout.txt || { grep "^FAIL" $(SRAM_LEAD_FAULT)/layout.log; exit 1; }
	limit=$$(awk '$$2 == "slow" && $$4 == "$(BANK_MACRO)" { for (field = 5; field < NF; field++) \
		if ($$field == "longest" && $$(field + 1) > longest) longest = $$(field + 1) } \
		END { if (longest > 1) printf "%.3f", longest - 1 }' $(SRAM_LEAD_FAULT)/layout.txt); \
	test -n "$$limit" && awk -v limit="$$limit" \
		'$$1 == "paths" && $$2 == "$(BANK_MACRO)" && $$3 == "slow" { $$5 = limit; changed++ } \
		{ print } END { if (changed != 1) exit 1 }' $(SRAM_LEAD_WINDOW) > $(SRAM_LEAD_FAULT)/tight_longest.txt
	$(call sram_lead_run,$(SRAM_LEAD_DEF),func,$(LAYOUT_GRADE),$(SRAM_LEAD_FAULT)/tight_longest.txt,$(SRAM_LEAD_FAULT)/tight_longest); \
		status=$$?; \
		grep "^FAIL" $(SRAM_LEAD_FAULT)/tight_longest.log; \
		test $$status -eq 1 && grep -q "^FAIL sram lead: func slow: $(SRAM_LEAD_BANKS_PATTERN)\[[0-9]*\]\.u_bank\.u_sram\.u_macro has a longest input path of [0-9.]* ns, over its allowance of" \
			$(SRAM_LEAD_FAULT)/tight_longest.log

clean-power:
	rm -rf $(POWER_BUILD)

# ==============================================================================
# INTEGRATION
# ==============================================================================

INTEGRATION_BUILD = $(PART_BUILD)/integration

.PHONY: pin-table pin-table-fault power-table power-table-fault

# PIN TABLE
# The pin order of the final layout, committed as doc/pins.rst, and as doc/pins_compact.rst for the derivative.
# PIN_TABLE_SOURCE names the build that the DEF comes from.
PIN_TABLE_DEF = $(FINAL_DEF)
PIN_TABLE_DOC = $(if $(filter compact,$(PART)),doc/pins_compact.rst,doc/pins.rst)
PIN_TABLE_SOURCE = the routed build of commit $(shell git rev-parse --short HEAD)

pin-table: $(PIN_TABLE_DEF) checks/pin_table.py
	python3 checks/pin_table.py $(PIN_TABLE_DEF) $(PIN_TABLE_DOC) --source "$(PIN_TABLE_SOURCE)"

# The same table from a copy of the pins whose clk stands 10 um inside the notch's top edge must fail.
pin-table-fault: $(PIN_TABLE_DEF) checks/pin_table.py
	mkdir -p $(INTEGRATION_BUILD)
	awk '/^PINS / { pins = 1 } pins && /^ *- clk / { moved = 1 } moved && /FIXED/ { $$5 += 10000; moved = 0 } \
		{ print } /^END PINS/ { exit }' $(PIN_TABLE_DEF) > $(INTEGRATION_BUILD)/moved_clk.def
	python3 checks/pin_table.py $(INTEGRATION_BUILD)/moved_clk.def $(INTEGRATION_BUILD)/moved_clk.rst \
		> $(INTEGRATION_BUILD)/moved_clk.log; \
		status=$$?; \
		cat $(INTEGRATION_BUILD)/moved_clk.log; \
		test $$status -eq 1 && grep -q "^FAIL pin table: clk " $(INTEGRATION_BUILD)/moved_clk.log

# POWER TABLE
# The power windows, the targets, the static drop and the sign-off power check of the same layout, committed
# as doc/power.rst. POWER_COMMIT names the commit that the layout was built from.
POWER_COMMIT = $(shell git rev-parse --short HEAD)
GRADE_CONFIG_103 = $(DESIGN)
GRADE_CONFIG_120 = $(DESIGN)_120
POWER_DOC_103 = doc/power.rst
POWER_DOC_120 = doc/power_120.rst
SIGNOFF_BUILD = build/signoff/$(GRADE_CONFIG_$(CHECK_GRADE))
POWER_TABLE_INPUTS = $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).power) \
	$(POWER_BUILD)/full.ir $(POWER_BUILD)/fill.ir $(POWER_BUILD)/bist.ir $(POWER_BUILD)/full.groups
POWER_TABLE_SETUP = --commit $(POWER_COMMIT) $(foreach window,$(POWER_WINDOWS),--run "$(window)=$(POWER_RUN_$(window))") \
	--signoff $(SIGNOFF_BUILD) --config signoff/$(GRADE_CONFIG_$(CHECK_GRADE)).toml --def $(POWER_DEF) \
	--grade $(CHECK_GRADE) --groups $(POWER_BUILD)/full.groups --groups-before "release 1.3=runs/power_groups_1_3.txt"

# One table for each grade.
power-table:
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory power-table-grade CHECK_GRADE=$$grade || exit 1; \
	done

.PHONY: power-table-grade

power-table-grade: $(POWER_TABLE_INPUTS) checks/power_table.py checks/power_targets.py
	python3 checks/power_table.py $(POWER_BUILD) $(POWER_DOC_$(CHECK_GRADE)) $(POWER_TABLE_SETUP)

# The same table from a copy of the figures whose full-load log is the idle run's must fail.
power-table-fault: $(POWER_TABLE_INPUTS) checks/power_table.py
	mkdir -p $(INTEGRATION_BUILD)/swapped_log
	cp $(POWER_TABLE_INPUTS) $(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/$(window).log) $(INTEGRATION_BUILD)/swapped_log
	cp $(POWER_BUILD)/idle.log $(INTEGRATION_BUILD)/swapped_log/full.log
	python3 checks/power_table.py $(INTEGRATION_BUILD)/swapped_log $(INTEGRATION_BUILD)/swapped_log/power.rst \
		$(POWER_TABLE_SETUP) > $(INTEGRATION_BUILD)/swapped_log.log; \
		status=$$?; \
		cat $(INTEGRATION_BUILD)/swapped_log.log; \
		test $$status -eq 1 && grep -q "^FAIL power table: the full window's log" $(INTEGRATION_BUILD)/swapped_log.log

include checks/integration.mk
