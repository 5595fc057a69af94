include = ["signoff/corr.limits.toml", "signoff/corr.base.toml"]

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
sdc = ["constraints/corr/func.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "mbist"
sdc = ["constraints/corr/mbist.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/corr/shift.sdc"]
vars = { GRADE = "120" }

# partition port budgets: the top keeps 5.0 ns of each port path and the
# partition 3.33 ns, from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [-0.05, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10
