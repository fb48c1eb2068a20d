# GLOBAL CONNECTIONS
# The block has one supply pair, so the SRAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps through narrow via stacks, so that Metal2 to Metal4 keep their tracks.
# A Metal5 strap pair (VSS, then VDD one row higher) repeats every 20 rows. Each strap is centred on a row, between
# its two rails, so the rail stacks pass beside it; a strap over a rail would block the stacks of the rails next to
# it, and the grid builder could not join them.
# TopMetal2 straps are 8 um wide and a pair of them stands 17 um apart, above the 5 um that a line wider than
# 5 um needs from its neighbours.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 2.18 -pitch 75.6 -offset 9.45 -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.0 -offset 10.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 50.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 straps cross each SRAM's upright Metal4 supply pins. At a 24 um pitch a VDD strap also crosses the
# short VDD! pins, which reach only 39 to 47 um into the macro from its pin edge.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
