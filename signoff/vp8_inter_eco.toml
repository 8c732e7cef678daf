include = ["signoff/vp8_inter.limits.toml", "signoff/vp8_inter.sources.toml", "signoff/vp8_inter.design.toml"]

[files]
synth = "build/vp8_inter/synth.v"
def = "build/vp8_inter/landing.def"
gds = "build/vp8_inter/landing.gds"

# The landing ECO starts from release 1.1's routed layout and routes again
# only nets of its scope (flow/landing_scope.txt), below TopMetal1.
[frozen]
start = "build/vp8_inter/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on release 1.1: clock pin landings routed again below TopMetal1, which carries the supply straps"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the ECO's scope, fixed before its first round by query on release 1.1's
# layout: the 26 nets that carry the 32 counted landings, 17 more whose wire
# blocks a landing's straight via stack, and 22 more trunk-rule nets with
# Metal4 or Metal5 wire within their double spacing of a landing's window or
# pin, 65 nets in all
[[goal]]
figure = "nets_rerouted"
max = 65
