# The sign-off configuration of the block at its base grade, 103 MHz. The shared part is in nuc_common.toml; this
# file adds the grade's locked limits, its modes with NUC_GRADE = 103, which the constraints read, and the power
# workload at its clock. nuc_120.toml signs off the same layout at 120 MHz, and nuc_extra_rules.toml runs the kit's
# extra DRC rules on it.
include = ["signoff/nuc.limits.toml", "signoff/nuc_common.toml"]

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

# The workload's run at the grade's period.
[power]
mode = "func"
workload = "test=workload +period_ns=9.708"
