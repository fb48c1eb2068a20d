# The sign-off configuration of the block at its faster grade, 120 MHz, on the same layout as nuc.toml. The shared
# part is in nuc_common.toml; this file adds the grade's locked limits, its modes with NUC_GRADE = 120, which the
# constraints read, and the power workload at its clock, so that power and static drop are judged at 120 MHz.
include = ["signoff/nuc_120.limits.toml", "signoff/nuc_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { NUC_GRADE = "120" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { NUC_GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { NUC_GRADE = "120" }

# The workload's run at the grade's period.
[power]
mode = "func"
workload = "test=workload +period_ns=8.333"
