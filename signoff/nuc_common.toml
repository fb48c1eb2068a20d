# The part of the block's sign-off configurations that both speed grades share: the design, the macros, the
# allowed latch, the inserted scan ports, the crossings, the files of the one layout, the goal and the fault.
# It includes no limits, since included files add up: nuc.toml (103 MHz) and nuc_120.toml (120 MHz) each include
# their own locked limits and give their own modes, with the grade that the constraints read, and their own power
# workload at their own clock.
design = "design.json"
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch on the last scan chain holds the core's bit for half a cycle where the chain passes into the ring node's registers, whose clock in shift comes through the ring clock mux"

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the chain outputs are tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.first_stage", "u_reset_sync_core.second_stage", "u_cdc.u_core_reset_sync.first_stage"]
reason = "the core reset is released through its own reset synchronizer, and reaches the ring domain only through a two-stage synchronizer there"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.first_stage", "u_reset_sync_ring.second_stage", "u_cdc.u_ring_reset_sync.first_stage"]
reason = "the ring reset is released through its own reset synchronizer, and reaches the core only through a two-stage synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.table_request", "u_cdc.table_ack", "u_cdc.response_request", "u_cdc.response_ack", "u_cdc.status_request", "u_cdc.status_ack"]
reason = "request and acknowledge toggles of the four handshakes of the clock-domain bridge, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold", "u_cdc.table_hold", "u_cdc.response_hold", "u_cdc.status_hold"]
reason = "each handshake's held word is taken on the other side only when the synchronized request shows that it has settled"

[files]
synth = "build/flow/synth/nuc.v"
def = "build/flow/results/ihp-sg13g2/nuc/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/nuc/eco/6_final.gds"

# Release 1.3 recovers the buffers of release 1.2's layout: at most 36,000 placed cells, spares included.
[[goal]]
figure = "placed_cells"
max = 36000

[[fault]]
patch = "tests/faults/bank5_read_bit_stuck.patch"
fails = "bench:run/test=bist"
