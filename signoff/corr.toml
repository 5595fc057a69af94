include = "signoff/corr.limits.toml"
design = "designs/corr.json"

# the bench run whose activity gives power; the idle-power check sets test=idle
[vars]
power_run = "test=workload,seed=1"

[files]
synth = "build/corr/synth.v"
def = "build/corr/final.def"
gds = "build/corr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/corr/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr/shift.sdc"]

# partition port budgets: the top keeps 5.0 ns of each port path and the
# partition 3.33 ns, from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift: half the scan period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/sram/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "$power_run"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
