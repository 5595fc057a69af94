# Brachium-2SB top level with ECO eco1: what both speed grades share. The
# ECO is taken on release 1.5's routed top, which the released sources
# rebuild, and the configurations brachium-eco1.toml (120 MHz) and
# brachium-eco1-140.toml (140 MHz) include it with their own limits.
design = "designs/brachium-eco1.json"

include = ["$power_case", "signoff/brachium.common.toml"]

[files]
synth = "build/brachium-eco1/synth.v"
def = "build/brachium-eco1/final.def"
gds = "build/brachium-eco1/final.gds"

# cases of the clock gating change that the release-1.0 bench leaves out,
# with the new bits of CTRL and STATUS
[[extra_bench]]
top = "brachium_gating_tb"
files = ["model/brachium_model.sv", "tb/sram_fault_pkg.sv", "build/eco1/tests/brachium_gating_tb.sv"]
plusargs = ["+test=gaps +seed=11", "+test=ahb +seed=12", "+test=dump_read +seed=13", "+test=mbist_after_dump +seed=14"]


[frozen]
start = "build/brachium/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "fill cells were taken out where the ECO's cells now stand; the check counts no fill, so they are no change to it and need no exception, and the ECO stage lists each with its place in eco1_changes.txt"

# the ECO's own bounds: a few gates on a frozen layout
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
