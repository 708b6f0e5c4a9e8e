include = ["signoff/luma_upscaler.limits.toml", "signoff/luma_upscaler.common.toml"]
design = "design.json"

# goals of the second release
# The slack goals are the ECO stage's margins, at least twice the largest difference seen between
# runs of one flow. The power goal is on the workload, as the power check measures it.
[[goal]]
figure = "power_mw"
max = 52.0

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.002

# The ECO stage has the routed database judged first: -D layout=build/luma_upscaler/routed.odb.
[vars]
layout = "build/luma_upscaler/final/final.odb"

[files]
synth = "build/luma_upscaler/synth.v"
odb = "$layout"
gds = "build/luma_upscaler/final/final.gds"
