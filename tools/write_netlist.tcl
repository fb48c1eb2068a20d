read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)

# EQUIVALENCE COPY
# The RTL ties the chain outputs low, so the copy for the equivalence check leaves them out.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "test_scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIVALENCE_NETLIST_FILE)
