# What every configuration of the block shares: the limits, modes, macros, allowed structures, inserted scan,
# power workload and clock-domain crossings. Release 1.1 (nuc_common.toml) and the metal-only change of release
# 1.2 (nuc_eco1.toml) each add their design, files and faults.
include = "signoff/nuc.limits.toml"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[power]
mode = "func"
workload = "test=workload"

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
