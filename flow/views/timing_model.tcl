# One corner a session: with several loaded, the fast model would get the slow clock-to-output times.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] $::env(LIBERTY_FILE)
