# Every corner is loaded, so that each port budget is counted from a register whose clock arrives near the mean at
# all three.
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SPEF_FILE_$corner)
}

# The mode's own files are read as at sign-off, with the clock tree built, and written out as one file of plain
# commands.
set ::clock_tree_built 1
source constraints/$::env(MODE).sdc
write_sdc -digits 4 $::env(SDC_FILE)

# With several corners loaded the writer names the first corner's library in each driving cell, which a session at
# another corner cannot find. The cell's name alone, as in the committed constraints, holds at every corner.
set sdc [open $::env(SDC_FILE)]
set text [read $sdc]
close $sdc
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set sdc [open $::env(SDC_FILE) w]
puts -nonewline $sdc $text
close $sdc
puts "Driving cells: $count written without a library"
