# VERIFICATION TOOLS
# poppy simulates in four states and eqcheck proves equivalence. gatesyn writes the reference of the
# equivalence check and laypnr the netlist of the placed design.
POPPY = poppy
EQCHECK = eqcheck

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = -DFUNCTIONAL \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)
# The part's defines from its design file's bench (NUC_COMPACT for nuc_compact), which select the part in every
# testbench.
PART_DEFINES = $(addprefix -D,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"].get("defines", [])))'))
SIMULATE = $(POPPY) sim --threads $(NUM_CORES) -nospecify $(SIM_MODELS) $(PART_DEFINES)

SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# PLACED NETLIST
# The last netlist of the flow, scan stitched, and its copy without the chain outputs.
EQUIVALENCE = $(CHECKS_BUILD)/equivalence

$(PLACED_NETLIST) $(EQUIVALENCE)/in/net.v &: $(LAYOUT_RESULTS)/3_place.odb tools/write_netlist.tcl
	mkdir -p $(EQUIVALENCE)/in
	ODB_FILE=$< NETLIST_FILE=$(PLACED_NETLIST) EQUIVALENCE_NETLIST_FILE=$(EQUIVALENCE)/in/net.v \
		$(LAYPNR) -exit tools/write_netlist.tcl > $(CHECKS_BUILD)/write_netlist.log 2>&1 \
		|| (tail -20 $(CHECKS_BUILD)/write_netlist.log; exit 1)

# EQUIVALENCE
# The reference is the RTL without the chain outputs, and scan is held off in the netlist. Both clocks
# are listed, so the rule against pulses on clocks and clears is off and crossings are left to sign-off.
# An x of the RTL (from unique case) may take any value. eqcheck refuses a path through a link and inputs
# in its own folder, so it runs in the real folder with its inputs in in/.
comma = ,
EQUIVALENCE_LIBS = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIBS)))]

$(EQUIVALENCE)/in/ref.v: $(RTL_FILES)
	mkdir -p $(dir $@)
	$(GATESYN) ref --threads $(NUM_CORES) --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
		--remove-port test_scan_out --findings $(EQUIVALENCE)/reference.findings -o $@ $(RTL_FILES) \
		> $(EQUIVALENCE)/reference.log 2>&1 || (tail -20 $(EQUIVALENCE)/reference.log; exit 1)

$(EQUIVALENCE)/job.yaml: tools/equivalence.yaml
	mkdir -p $(dir $@)
	sed -e "s|@LIBERTY_FILES@|$(EQUIVALENCE_LIBS)|" -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@TOP@|$(DESIGN)|" $< > $@

EQUIVALENCE_INPUTS = $(EQUIVALENCE)/in/ref.v $(EQUIVALENCE)/in/net.v $(EQUIVALENCE)/job.yaml

# Only exit 0 is a proof: 1 is a difference and 2 no answer, and both fail.
equivalence: $(EQUIVALENCE_INPUTS)
	(cd "$$(realpath $(EQUIVALENCE))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; \
		grep -h "Verdict" $(EQUIVALENCE)/eqcheck.out || tail -5 $(EQUIVALENCE)/eqcheck.out; \
		echo "equivalence: exit $$status"; \
		exit $$status

# The same job on a copy of the netlist with its first nand2 made a nor2 must find the difference.
EQUIVALENCE_FAULT = $(CHECKS_BUILD)/equivalence_fault

equivalence-fault: $(EQUIVALENCE_INPUTS)
	rm -rf $(EQUIVALENCE_FAULT)
	mkdir -p $(EQUIVALENCE_FAULT)/in
	cp $(EQUIVALENCE)/job.yaml $(EQUIVALENCE_FAULT)
	cp $(EQUIVALENCE)/in/ref.v $(EQUIVALENCE)/in/ref.v.boxes $(EQUIVALENCE_FAULT)/in
	awk '!changed && /^ sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); changed = 1 } 1' \
		$(EQUIVALENCE)/in/net.v > $(EQUIVALENCE_FAULT)/in/net.v
	! cmp -s $(EQUIVALENCE)/in/net.v $(EQUIVALENCE_FAULT)/in/net.v
	(cd "$$(realpath $(EQUIVALENCE_FAULT))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; \
		grep -h "Verdict" $(EQUIVALENCE_FAULT)/eqcheck.out || tail -5 $(EQUIVALENCE_FAULT)/eqcheck.out; \
		echo "equivalence on a changed gate: exit $$status, 1 wanted"; \
		test $$status -eq 1

# RELEASE 1.4
# At its default parameters nuc in release 1.5's parameterized sources must equal release 1.4's RTL. Release 1.6
# changed the function on purpose, and current-diff holds that change to its list. Both sides are synthesized with
# every register kept by name and polarity and with the values that the language leaves open fixed as read, so that
# the two texts agree there. eqcheck takes no word-level candidate, so release 1.4 as read (its words, with
# the flip-flops of its netlist) is proved against the netlist of release 1.5's sources register by register,
# and that netlist against those sources as the netlist check does, in every mode, since it has no scan to hold
# off. Only exit 0 of both passes.
RELEASE_1_4 = 3e6a420
RELEASE_EQUIVALENCE = build/rtl_equivalence
RELEASE_SOURCES = $(RELEASE_EQUIVALENCE)/release
RELEASE_CANDIDATE = $(RELEASE_EQUIVALENCE)/candidate
RELEASE_PROOF = $(RELEASE_EQUIVALENCE)/proof
RELEASE_NETLIST_PROOF = $(RELEASE_EQUIVALENCE)/netlist
RELEASE_FAULT = $(RELEASE_EQUIVALENCE)/fault

RELEASE_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
RELEASE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(RELEASE_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
RELEASE_JOB_LIBS = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(RELEASE_LIBS)))]

# The sources of release 1.4 and of release 1.5 as their design.json lists them, read when the recipe runs.
sources_of = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	$(1)/src/design.json $(1)/src)
RELEASE_FILES = $(call sources_of,$(RELEASE_SOURCES))
CANDIDATE_FILES = $(call sources_of,$(RELEASE_CANDIDATE))

# $(1) is the prefix of the netlist, words, stages and log, $(2) the sources.
release_synthesis = $(GATESYN) -e "set_thread_count $(NUM_CORES)" "read_liberty $(RELEASE_LIBS)" \
	"set_design_rules -same_polarity" "set_register_policy keep" "set_keep_registers" \
	"read_rtl -top nuc -undefined fixed $(2)" \
	"synthesize -provable -stages $(1)_stages -words $(1)_words.v" \
	"write_netlist $(1)_net.v" > $(1)_synthesis.log 2>&1 || (tail -20 $(1)_synthesis.log; exit 1)

# $(1) is the folder of the job.
release_job = sed -e "s|@LIBERTY_FILES@|$(RELEASE_JOB_LIBS)|" -e "s|@THREADS@|$(NUM_CORES)|" \
	tools/release_equivalence.yaml > $(1)/job.yaml

.PHONY: release-equivalence release-equivalence-fault release-reference

release-reference:
	@for commit in $(RELEASE_1_4) $(RELEASE_1_5); do \
		git cat-file -e $$commit^{commit} 2> /dev/null || { \
			echo "commit $$commit is not in this checkout's history: fetch it or clone in full"; exit 1; }; \
	done
	rm -rf $(RELEASE_SOURCES) $(RELEASE_CANDIDATE)
	mkdir -p $(RELEASE_SOURCES)/src $(RELEASE_CANDIDATE)/src
	git archive -o $(RELEASE_SOURCES)/src.tar $(RELEASE_1_4) design.json rtl
	tar -x -f $(RELEASE_SOURCES)/src.tar -C $(RELEASE_SOURCES)/src
	git archive -o $(RELEASE_CANDIDATE)/src.tar $(RELEASE_1_5) design.json rtl
	tar -x -f $(RELEASE_CANDIDATE)/src.tar -C $(RELEASE_CANDIDATE)/src
	$(call release_synthesis,$(RELEASE_SOURCES)/release,$(RELEASE_FILES))

release-equivalence: release-reference
	rm -rf $(RELEASE_PROOF) $(RELEASE_NETLIST_PROOF)
	mkdir -p $(RELEASE_PROOF)/in $(RELEASE_NETLIST_PROOF)/in
	cp $(RELEASE_SOURCES)/release_words.v $(RELEASE_PROOF)/in
	$(call release_synthesis,$(RELEASE_PROOF)/in/candidate,$(CANDIDATE_FILES))
	$(call release_job,$(RELEASE_PROOF))
	(cd "$$(realpath $(RELEASE_PROOF))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; \
		grep -h "Verdict" $(RELEASE_PROOF)/eqcheck.out || tail -5 $(RELEASE_PROOF)/eqcheck.out; \
		echo "release 1.4 against release 1.5's sources: exit $$status"; \
		test $$status -eq 0
	$(GATESYN) ref --threads $(NUM_CORES) --top nuc $(addprefix --lib ,$(RELEASE_LIBS)) \
		--findings $(RELEASE_NETLIST_PROOF)/reference.findings -o $(RELEASE_NETLIST_PROOF)/in/ref.v $(CANDIDATE_FILES) \
		> $(RELEASE_NETLIST_PROOF)/reference.log 2>&1 || (tail -20 $(RELEASE_NETLIST_PROOF)/reference.log; exit 1)
	cp $(RELEASE_PROOF)/in/candidate_net.v $(RELEASE_NETLIST_PROOF)/in/net.v
	sed -e "s|@LIBERTY_FILES@|$(RELEASE_JOB_LIBS)|" -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@TOP@|nuc|" -e "/^constants:/d" \
		tools/equivalence.yaml > $(RELEASE_NETLIST_PROOF)/job.yaml
	(cd "$$(realpath $(RELEASE_NETLIST_PROOF))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; \
		grep -h "Verdict" $(RELEASE_NETLIST_PROOF)/eqcheck.out || tail -5 $(RELEASE_NETLIST_PROOF)/eqcheck.out; \
		echo "release 1.5's sources against their netlist: exit $$status"; \
		test $$status -eq 0

# The same proof on a copy of release 1.5's sources whose ring node answers another block identifier must end with
# exit 1.
release-equivalence-fault: release-reference
	rm -rf $(RELEASE_FAULT)
	mkdir -p $(RELEASE_FAULT)/in
	cp -r $(RELEASE_CANDIDATE)/src $(RELEASE_FAULT)/src
	sed "s/BLOCK_ID = 8'h4E;/BLOCK_ID = 8'h4F;/" $(RELEASE_CANDIDATE)/src/rtl/nuc_ring_node.sv > $(RELEASE_FAULT)/src/rtl/nuc_ring_node.sv
	! cmp -s $(RELEASE_CANDIDATE)/src/rtl/nuc_ring_node.sv $(RELEASE_FAULT)/src/rtl/nuc_ring_node.sv || (echo "fault not planted"; exit 1)
	cp $(RELEASE_SOURCES)/release_words.v $(RELEASE_FAULT)/in
	$(call release_synthesis,$(RELEASE_FAULT)/in/candidate,$(call sources_of,$(RELEASE_FAULT)))
	$(call release_job,$(RELEASE_FAULT))
	(cd "$$(realpath $(RELEASE_FAULT))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); \
		status=$$?; \
		grep -h "Verdict" $(RELEASE_FAULT)/eqcheck.out || tail -5 $(RELEASE_FAULT)/eqcheck.out; \
		echo "release 1.4 against sources with another block identifier: exit $$status, 1 wanted"; \
		test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT" $(RELEASE_FAULT)/eqcheck.out

# FOUR-STATE RESET
# The RTL and the final netlist after the ECO stage, each from an unknown start.
reset-check: $(FINAL_NETLIST)
	mkdir -p $(CHECKS_BUILD)
	$(SIMULATE) $(RTL_FILES) tests/reset_x_tb.sv --top reset_x_tb > $(CHECKS_BUILD)/reset_rtl.log 2>&1; \
		status=$$?; \
		tail -4 $(CHECKS_BUILD)/reset_rtl.log | sed 's/^/RTL: /'; \
		test $$status -eq 0 && grep -q "^RESET X PASS" $(CHECKS_BUILD)/reset_rtl.log
	$(SIMULATE) $(FINAL_NETLIST) tests/reset_x_tb.sv --top reset_x_tb > $(CHECKS_BUILD)/reset_netlist.log 2>&1; \
		status=$$?; \
		tail -4 $(CHECKS_BUILD)/reset_netlist.log | sed 's/^/netlist: /'; \
		test $$status -eq 0 && grep -q "^RESET X PASS" $(CHECKS_BUILD)/reset_netlist.log

# A copy of the RTL whose output stage no longer resets m_axis_tuser must fail.
RESET_FAULT = $(CHECKS_BUILD)/reset_fault

reset-check-fault:
	mkdir -p $(RESET_FAULT)
	sed "/m_axis_tuser <= 1'b0;/d" rtl/nuc_output.sv > $(RESET_FAULT)/nuc_output.sv
	! cmp -s rtl/nuc_output.sv $(RESET_FAULT)/nuc_output.sv
	$(SIMULATE) $(patsubst rtl/nuc_output.sv,$(RESET_FAULT)/nuc_output.sv,$(RTL_FILES)) tests/reset_x_tb.sv \
		--top reset_x_tb > $(RESET_FAULT)/reset.log 2>&1; \
		status=$$?; \
		grep -m1 "unknown control output" $(RESET_FAULT)/reset.log; \
		test $$status -ne 0 && grep -q "RESET X FAIL" $(RESET_FAULT)/reset.log

# SCAN SHIFT
# Every chain of the final netlist after the ECO stage in shift, and the chains' lengths against the count
# of scan flops. Spare flops stay off the chains, so they are left out of the count, and the chain check
# first finds each of them tied off with its Q open.
CHAIN_FLOPS = awk '$$1 ~ /^sg13g2_/ { spare = ($$2 ~ /^spare_/) } /\.SCD\(/ && !spare { flops++ } END { print flops + 0 }'

scan-check: $(FINAL_NETLIST)
	mkdir -p $(CHECKS_BUILD)
	python3 checks/scan_chains.py $< $(CHECKS_BUILD)/scan_chains.txt --top $(DESIGN) --chains 8 \
		> $(CHECKS_BUILD)/scan_chains.log; \
		status=$$?; \
		grep -E "^FAIL|spare flops" $(CHECKS_BUILD)/scan_chains.log; \
		test $$status -eq 0
	$(SIMULATE) $< tests/scan_shift_tb.sv --top scan_shift_tb +flops=$$($(CHAIN_FLOPS) $<) \
		> $(CHECKS_BUILD)/scan_shift.log 2>&1; \
		status=$$?; \
		grep -E "^chain|^scan chains|^the chains|SCAN SHIFT" $(CHECKS_BUILD)/scan_shift.log; \
		test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(CHECKS_BUILD)/scan_shift.log

# A copy of the netlist with the scan input of its thousandth scan flop, spares aside, cut must fail.
SCAN_FAULT = $(CHECKS_BUILD)/scan_fault

scan-check-fault: $(FINAL_NETLIST)
	mkdir -p $(SCAN_FAULT)
	awk '$$1 ~ /^sg13g2_/ { spare = ($$2 ~ /^spare_/) } /\.SCD\(/ && !spare && ++flop == 1000 { sub(/\.SCD\([^)]*\)/, ".SCD()") } 1' \
		$< > $(SCAN_FAULT)/netlist.v
	! cmp -s $< $(SCAN_FAULT)/netlist.v
	$(SIMULATE) $(SCAN_FAULT)/netlist.v tests/scan_shift_tb.sv --top scan_shift_tb \
		+flops=$$($(CHAIN_FLOPS) $<) > $(SCAN_FAULT)/scan_shift.log 2>&1; \
		status=$$?; \
		grep "did not come out" $(SCAN_FAULT)/scan_shift.log; \
		test $$status -ne 0 && grep -q "SCAN SHIFT FAIL" $(SCAN_FAULT)/scan_shift.log

# SCAN TARGETS OF THE PLACED DESIGN
# The floorplan and scan target check must fail on copies of the placed design in which the first spare
# flop has SCE and RESET_B swapped, its Q joins the first spare tie-low net, or it loses the spare prefix and
# so stands as a flop on no chain, and on one in which a scan flop has lost its scan enable.
SCAN_TARGETS_FAULT = $(CHECKS_BUILD)/scan_targets_fault

.PHONY: check-targets-scan-fault

check-targets-scan-fault: $(PLACED_DEF)
	mkdir -p $(SCAN_TARGETS_FAULT)
	flop=$$(grep -o -m1 ' spare_[a-z0-9_]*_flop_1 ' $< | tr -d ' '); \
		enable=$$(grep -o '( [^ ]* SCE )' $< | grep -v -m1 '( spare_'); \
		test -n "$$flop" -a -n "$$enable" || { echo "no spare flop or no scan enable in $<"; exit 1; }; \
		sed -e "s/( $$flop SCE )/( $$flop SWAP )/" -e "s/( $$flop RESET_B )/( $$flop SCE )/" \
			-e "s/( $$flop SWAP )/( $$flop RESET_B )/" $< > $(SCAN_TARGETS_FAULT)/spare_high.def; \
		sed -e "0,/( \(spare_[a-z0-9_]*_tie_lo_1\) L_LO )/s//( \1 L_LO ) ( $$flop Q )/" $< > $(SCAN_TARGETS_FAULT)/spare_load.def; \
		sed -e "s/ $$flop / moved_$${flop#spare_} /g" $< > $(SCAN_TARGETS_FAULT)/spare_moved.def; \
		ENABLE="$$enable" awk '!done && (at = index($$0, ENVIRON["ENABLE"])) { \
			$$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["ENABLE"])); done = 1 } 1' \
			$< > $(SCAN_TARGETS_FAULT)/enable_cut.def; \
		for case in "spare_high:scan: spare flop $$flop is on no chain and not idle: SCE not tied low" \
			"spare_load:scan: spare flop $$flop is on no chain and not idle: Q drives" \
			"spare_moved:scan: 1 scan flops on no chain, among them moved_" \
			"enable_cut:scan enable: .* not reached"; do \
			name=$${case%%:*}; \
			! cmp -s $< $(SCAN_TARGETS_FAULT)/$$name.def || { echo "$$name: the copy is unchanged"; exit 1; }; \
			DEF_FILE=$(SCAN_TARGETS_FAULT)/$$name.def $(TARGET_CHECK) > $(SCAN_TARGETS_FAULT)/$$name.log 2>&1; \
			status=$$?; \
			grep "^MISS  scan" $(SCAN_TARGETS_FAULT)/$$name.log; \
			test $$status -ne 0 && grep -q "^MISS  $${case#*:}" $(SCAN_TARGETS_FAULT)/$$name.log || exit 1; \
		done

# MODEL SELF-TEST
# The reference model alone: arithmetic corners, alternating columns at the largest rate and gain, and a
# flat scene with a fixed pattern and temporal noise over 300 frames (review R7).
MODEL_BENCH = model/nuc_model.sv tb/nuc_scene.sv tb/nuc_model_tb.sv

model-check:
	mkdir -p $(CHECKS_BUILD)
	$(POPPY) sim --threads $(NUM_CORES) --top nuc_model_tb $(MODEL_BENCH) > $(CHECKS_BUILD)/model.log 2>&1 || true
	grep -E "^model|BENCH" $(CHECKS_BUILD)/model.log
	tail -1 $(CHECKS_BUILD)/model.log | grep -q "BENCH PASS"

# The same runs on a copy of the model that truncates the scaled residual, without the LFSR's fraction,
# must fail: the flat scene then walks the table down.
model-check-fault:
	mkdir -p $(CHECKS_BUILD)/model_fault
	sed 's/(scaled + (longint.(fraction) << 12)) >>> 28/scaled >>> 28/' model/nuc_model.sv > $(CHECKS_BUILD)/model_fault/nuc_model.sv
	! cmp -s model/nuc_model.sv $(CHECKS_BUILD)/model_fault/nuc_model.sv || (echo "fault not planted"; exit 1)
	$(POPPY) sim --threads $(NUM_CORES) --top nuc_model_tb $(CHECKS_BUILD)/model_fault/nuc_model.sv tb/nuc_scene.sv \
		tb/nuc_model_tb.sv > $(CHECKS_BUILD)/model_fault.log 2>&1 || true
	grep -E "^model|BENCH" $(CHECKS_BUILD)/model_fault.log
	tail -1 $(CHECKS_BUILD)/model_fault.log | grep -q "BENCH FAIL"

# TOOLS
# The four design tools, the plain layout tool and the sign-off command must be on the path.
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD) signoff; do \
		command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
