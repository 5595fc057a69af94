include = ["signoff/brachium.limits.toml", "signoff/brachium.base.toml"]

# the bench run whose activity gives power, which the idle-power check sets
# to test=idle, and the core clock period that the bench runs it at
[vars]
power_run = "test=workload,seed=1"
power_period = "+period_ns=8.333"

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
