# Brachium-2SB top level: what both speed grades share. The configurations
# brachium.toml (120 MHz) and brachium-140.toml (140 MHz) include it with
# their own limits and read the same build; each names the partition run
# of its grade.
design = "design.json"

# the power window, and in a case beside the workload each partition's power,
# from the file that power_case names
include = ["$power_case", "signoff/brachium.common.toml"]

[files]
synth = "build/brachium/synth.v"
def = "build/brachium/final.def"
gds = "build/brachium/final.gds"

# cases of the clock gating change that the release-1.0 bench leaves out
[[extra_bench]]
top = "brachium_gating_tb"
files = ["model/brachium_model.sv", "tb/sram_fault_pkg.sv", "tests/brachium_gating_tb.sv"]
plusargs = ["+test=gaps +seed=11", "+test=ahb +seed=12", "+test=dump_read +seed=13", "+test=mbist_after_dump +seed=14"]

# fabric resets of the host bridge with core_clk stopped, and one fabric edge long
[[extra_bench]]
top = "brachium_reset_tb"
files = ["model/brachium_model.sv", "tb/sram_fault_pkg.sv", "tests/brachium_reset_tb.sv"]
plusargs = ["+test=bist_stop +seed=21", "+test=seq_stop +seed=22", "+test=step_stop +seed=23", "+test=edge_ready +seed=24", "+test=edge_cal +seed=25", "+test=fab_race +seed=26", "+test=core_race +seed=27"]
