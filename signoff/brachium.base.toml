# Brachium-2SB top level: what both speed grades share. The configurations
# brachium.toml (120 MHz) and brachium-140.toml (140 MHz) include it with
# their own limits and read the same build; each names the partition run
# of its grade. The top's settings that the ECO levels share with it are in
# brachium.common.toml.
design = "design.json"

# the power window, and in a case beside the workload each partition's power,
# from the file that power_case names
include = ["$power_case", "signoff/brachium.common.toml"]

[files]
synth = "build/brachium/synth.v"
def = "build/brachium/final.def"
gds = "build/brachium/final.gds"
