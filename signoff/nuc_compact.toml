# The sign-off configuration of the derivative, whose offset table sits in six 2048x64 banks, at 103 MHz. It is
# built from the same sources as nuc with the derivative's parameters (rtl/nuc_compact.sv), so every instance
# name starts with u_nuc.
include = ["signoff/nuc_compact.limits.toml"]
design = "design_compact.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { NUC_GRADE = "103" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { NUC_GRADE = "103" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { NUC_GRADE = "103" }

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "latch"
names = ["u_nuc.scan_lockup_*"]
reason = "the lockup latch on the last scan chain holds the core's bit for half a cycle where the chain passes into the ring node's registers, whose clock in shift comes through the ring clock mux"

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the chain outputs are tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_nuc.u_reset_sync_core.first_stage", "u_nuc.u_reset_sync_core.second_stage", "u_nuc.u_cdc.u_core_reset_sync.first_stage"]
reason = "the core reset is released through its own reset synchronizer, and reaches the ring domain only through a two-stage synchronizer there"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_nuc.u_reset_sync_ring.first_stage", "u_nuc.u_reset_sync_ring.second_stage", "u_nuc.u_cdc.u_ring_reset_sync.first_stage"]
reason = "the ring reset is released through its own reset synchronizer, and reaches the core only through a two-stage synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["u_nuc.u_cdc.config_request", "u_nuc.u_cdc.config_ack", "u_nuc.u_cdc.table_request", "u_nuc.u_cdc.table_ack", "u_nuc.u_cdc.response_request", "u_nuc.u_cdc.response_ack", "u_nuc.u_cdc.status_request", "u_nuc.u_cdc.status_ack"]
reason = "request and acknowledge toggles of the four handshakes of the clock-domain bridge, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_nuc.u_cdc.config_hold", "u_nuc.u_cdc.table_hold", "u_nuc.u_cdc.response_hold", "u_nuc.u_cdc.status_hold"]
reason = "each handshake's held word is taken on the other side only when the synchronized request shows that it has settled"

[files]
synth = "build/compact/flow/synth/nuc_compact.v"
def = "build/compact/flow/results/ihp-sg13g2/nuc_compact/eco/6_final.def"
gds = "build/compact/flow/results/ihp-sg13g2/nuc_compact/eco/6_final.gds"

[[fault]]
patch = "tests/faults/compact_bank5_read_bit_stuck.patch"
fails = "bench:run/test=bist"

[power]
mode = "func"
workload = "test=workload +period_ns=9.708"
