include flow/config.mk

# DESIGN
# The derivative nuc_compact wraps nuc with six 2048x64 offset banks and is built at 103 MHz only.
export DESIGN_NAME = nuc_compact
export DESIGN_NICKNAME = nuc_compact

# FLOORPLAN
# The outline is derived from the derivative's own netlist: the cells and macros fill 54% of the L at the floorplan.
export OUTLINE_HEIGHT =
export OUTLINE_UTILIZATION = 54
# The six banks stand in two rows of three, facing each other across the middle channel.
export OFFSET_BANKS = 6
export BANK_COLUMNS = 3
# The ring and test pins and the ring node's region keep nuc's share of the width (its logic column, 421.44 of
# 3770.88 um), so the top-edge pins stand at nuc's places scaled to the outline, within the wider logic column.
export RING_SPAN_SHARE = 0.11176

# CLOCK TREE
# The derivative's register tree is about 0.2 ns shorter than nuc's, while the SRAM trunk reaches its macros as
# late, so nuc's ten buffers at the register root left the even and odd line buffers, the motion macro and bank 2
# up to 0.28 ns below the window of the SRAM clock lead at the slow corner and 0.08 ns at fast. Fourteen buffers add
# about 0.42 ns at slow and 0.18 ns at fast.
export REGISTER_ROOT_BUFFERS = 14

# The tree builder put an sg13g2_buf_1 at the root of the SRAM trunk's tree, which drives an sg13g2_buf_16 and an
# sg13g2_buf_4 over about 300 um between the bank rows, and its output slew was 0.400 ns at the slow corner against
# the clock-path limit of 0.38 ns. The tree's root is therefore an sg13g2_buf_8, as is the trunk's buffer at the port.
export SRAM_TRUNK_ROOT_BUFFER = sg13g2_buf_8
