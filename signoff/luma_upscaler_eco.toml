include = ["signoff/luma_upscaler.limits.toml", "signoff/luma_upscaler.common.toml"]
design = "build/luma_upscaler_eco/source/design.json"

# goals of release 1.1.1, those of release 1.1
[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.002

# goals of the ECO itself
# The change adds a gate at each of the three flag ports. Only the added cells may move, and few nets
# beyond theirs may be routed again.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# The ECO's repair stage has the routed database judged first: -D layout=build/luma_upscaler_eco/routed.odb.
[vars]
layout = "build/luma_upscaler_eco/final/final.odb"

[files]
synth = "build/luma_upscaler_eco/synth.v"
odb = "$layout"
gds = "build/luma_upscaler_eco/final/final.gds"

# release 1.1's final layout
[frozen]
start = "build/luma_upscaler/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_120830_", "_120831_", "_139101_"]
reason = "the gates that drove the three flag ports' buffers are removed once the buffers take the new gates, and nothing else reads them"
