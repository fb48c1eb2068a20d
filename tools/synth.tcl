set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The slow corner comes first, since its file sets the units, and the macros last.
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# CELLS
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity so that the sign-off RTL check and the equivalence check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Synchronizers stay modules, so nothing is merged into them and the scan stitch finds their stages.
set_keep_hierarchy nuc_sync nuc_reset_sync

# Inferred gates have the scan enable pin that the scan stitch ties to test_scan_en.
set_clock_gating -cells sg13g2_slgcp_1

# DESIGN
read_rtl -top $::env(DESIGN_TOP) $::env(RTL_FILES)
read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
