# POWER WINDOWS
# poppy runs one testbench run on the netlist under test, with the window harness as its top. The harness
# dumps the block's activity over one window of the run and counts the macros' clock edges in it, then ends
# the run, so the bench's own verdict is not reached and is not read. The bench is the part's, under the part's
# defines.
POWER_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
POWER_HARNESS = tests/power_access_count.sv tests/power_window_tb.sv

$(POWER_BUILD)/%.vcd: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_HARNESS)
	mkdir -p $(dir $@)
	$(SIMULATE) $(POWER_NETLIST) $(POWER_BENCH) $(POWER_HARNESS) --top power_window_tb $(POWER_RUN_$*) \
		+activity=$@ > $(POWER_BUILD)/$*.log 2>&1; \
		status=$$?; \
		grep -E "^POWER WINDOW|^BENCH FAIL" $(POWER_BUILD)/$*.log | head -5; \
		if test $$status -ne 0 || grep -qE "^POWER WINDOW FAIL|^BENCH FAIL" $(POWER_BUILD)/$*.log \
			|| ! grep -q "^POWER WINDOW .* from" $(POWER_BUILD)/$*.log; then rm -f $@; exit 1; fi
