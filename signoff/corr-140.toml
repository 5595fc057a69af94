include = ["signoff/corr-140.limits.toml", "signoff/corr.base.toml"]

# the bench run whose activity gives power; the idle and IR case runs set
# their own run and power_case
[vars]
power_run = "test=workload,seed=1"
power_case = "signoff/power_workload.toml"

# sign-off gives the bench the period of design.json's first clock, so the
# grade's period is passed after the run, where it takes precedence
power_plusargs = "+period_ns=7.143"

[[mode]]
name = "func"
sdc = ["constraints/corr/func.sdc"]
vars = { GRADE = "140" }

[[mode]]
name = "mbist"
sdc = ["constraints/corr/mbist.sdc"]
vars = { GRADE = "140" }

[[mode]]
name = "shift"
sdc = ["constraints/corr/shift.sdc"]
vars = { GRADE = "140" }

# partition port budgets at 140 MHz: the top keeps 4.29 ns of each port
# path and the partition the rest, 2.85 ns, from the mean clock arrival, the
# split of 120 MHz
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.29]
output_ns = [-0.05, 4.29]
driver = "sg13g2_buf_4"
load_ff = 10
