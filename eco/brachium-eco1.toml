include = ["signoff/brachium-eco1.limits.toml", "signoff/brachium-eco1.base.toml"]

# the bench run whose activity gives power; the idle and IR case runs set
# their own run and power_case
[vars]
power_run = "test=workload,seed=1"
power_case = "signoff/power_workload.toml"

# sign-off gives the bench the period of design.json's first clock, so the
# grade's period is passed after the run, where it takes precedence
power_plusargs = "+period_ns=8.333"

[[mode]]
name = "func"
sdc = ["constraints/brachium/func.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "mbist"
sdc = ["constraints/brachium/mbist.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/brachium/shift.sdc"]
vars = { GRADE = "120" }

# the partition, signed off at this grade
[[macro]]
name = "corr"
lef = "build/corr/corr.lef"
gds = "build/corr/final.gds"
lib = { slow = "build/corr/corr_slow.lib", typical = "build/corr/corr_typ.lib", fast = "build/corr/corr_fast.lib" }
report = "build/signoff/corr/report.json"
