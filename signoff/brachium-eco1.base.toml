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

[frozen]
start = "build/brachium/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO's cells stand on sites that held fill cells in the start, and these fill cells were taken out for them; the ECO stage lists each with its place (eco1_changes.txt in its build folder)"
except = [
  "FILLER_107_3559",
  "FILLER_107_3567",
  "FILLER_107_3575",
  "FILLER_107_3583",
  "FILLER_107_3591",
  "FILLER_107_3593",
  "FILLER_104_3570",
  "FILLER_104_3578",
  "FILLER_104_3586",
  "FILLER_104_3594",
  "FILLER_104_3602",
  "FILLER_104_3604",
  "FILLER_103_3583",
  "FILLER_101_3571",
  "FILLER_101_3579",
  "FILLER_102_3633",
  "FILLER_102_3641",
  "FILLER_98_3614",
  "FILLER_98_3618",
  "FILLER_102_3567",
  "FILLER_102_3571",
  "FILLER_99_3683",
  "FILLER_99_3687",
  "FILLER_97_3614",
  "FILLER_97_3618",
  "FILLER_102_3617",
  "FILLER_112_3632",
  "FILLER_114_3632",
  "FILLER_114_3636",
  "FILLER_95_3663",
  "FILLER_95_3667",
  "FILLER_95_3669",
  "FILLER_100_3627",
  "FILLER_100_3631",
  "FILLER_96_3612",
  "FILLER_96_3616",
  "FILLER_99_3512",
  "FILLER_99_3516",
  "FILLER_96_3482",
  "FILLER_96_3486",
  "FILLER_96_3491",
  "FILLER_108_3598",
  "FILLER_96_3512",
  "FILLER_96_3516",
  "FILLER_96_3518",
  "FILLER_94_3451",
  "FILLER_94_3459",
  "FILLER_94_3467",
  "FILLER_94_3475",
  "FILLER_94_3483",
  "FILLER_94_3485",
  "FILLER_103_3682",
  "FILLER_103_3686",
  "FILLER_103_3688",
  "FILLER_92_3649",
  "FILLER_92_3653",
  "FILLER_92_3655",
  "FILLER_93_3677",
  "FILLER_93_3681",
  "FILLER_93_3683",
  "FILLER_108_3646",
  "FILLER_108_3650",
  "FILLER_111_3553",
  "FILLER_111_3557",
  "FILLER_111_3559",
  "FILLER_117_3651",
  "FILLER_121_3658",
  "FILLER_121_3660",
]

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
