# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = nuc
export DESIGN_NICKNAME = nuc
export SDC_FILE = constraints/nuc.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast

# FLOORPLAN
# Release 1.1's netlist filled 54% of the L at the floorplan with H = 2513.70 um. Later revisions keep that
# outline, so the chip's floorplan, pins and pin order stay as they are, and the floorplan hook reports the
# utilization.
export OUTLINE_HEIGHT = 2513.70
export PRE_FLOORPLAN_TCL = flow/outline.tcl
# The twelve offset banks stand in four columns of the top bar.
export OFFSET_BANKS = 12
export BANK_COLUMNS = 4
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_taps.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Repairs keep a fifth of each capacitance and slew limit in hand for what routing adds.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl

# CLOCK TREE
# The tree is built in the hook before the stock step, which then keeps it (tools/). The cells' fanout limit of 8
# binds the tree too. The distance is the longest wire between two cells of the tree: at 1000 um the tree
# had the least latency (2.2 ns against 3.0 at 200 to 400 um).
export PRE_CTS_TCL = flow/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 1000
# Registers on port paths must stay near the mean arrival, so the tree's skew is bounded (ns).
export CLOCK_SKEW_BOUND = 0.15
# The register tree starts behind this many sg13g2_buf_2 at the port, which the SRAMs' own trunk does not pass, so
# each SRAM's clock leads its registers by the window of the specification (SRAM clock lead). Six buffers, release
# 1.3's chain, left the faster grade's layout 0.1 ns short of the window's lower bound at the fast corner (bank 3
# and the even line buffer), and ten buffers (about 1.2 ns at the slow corner) clear it by 0.06 ns there
# (runs/release_1_4.rst).
export REGISTER_ROOT_BUFFERS = 10
# Longest way between two buffers from an SRAM clock gate copy to its macro (um).
export SRAM_CLOCK_REPEAT = 1500
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export LAYOUT_SDC = constraints/nuc.sdc

# ROUTING
# Hold and limits are repaired once, on the routed design, by the ECO stage, whose extraction reads hold within
# a few picoseconds of sign-off's. Repair on global-route estimates is left out.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Decoupling cells go into free rows before detailed routing, which keeps rule M1.b clean. Each cell's capacitance
# (pF) between the rails is from the kit's transistor netlist; the total is derived in the integration notes.
export PRE_DETAIL_ROUTE_TCL = flow/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 0.03545 sg13g2_decap_4 0.01791
export DECAP_TARGET_CAP = 3540

# FINISH
# Plain fill cells only: the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
