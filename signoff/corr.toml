include = ["signoff/corr.limits.toml", "signoff/corr.base.toml"]

# the bench run whose activity gives power, which the idle-power check sets
# to test=idle, and the core clock period that the bench runs it at
[vars]
power_run = "test=workload,seed=1"
power_period = "+period_ns=8.333"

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
