source flow/spares.tcl
source flow/check_placed.tcl
