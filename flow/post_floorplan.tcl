source flow/notch.tcl
source flow/pins.tcl
source flow/scan_swap.tcl
source flow/region.tcl
