# Readout block release 1.2.1, sign-off configuration of ECO 2 (the invalid-sample flag) on release 1.2's layout

include = ["signoff/readout.limits.toml", "signoff/feed_points.toml", "signoff/readout_common.toml",
           "signoff/readout_eco2_except.toml"]
name = "readout-eco2"
design = "build/eco2/design_$sources.json"

# The patched sources, or with -D sources=rtl_1.2 the patched testbench on release 1.2's RTL, on which the flag's
# test must fail.
[vars]
sources = "patched"

[files]
synth = "build/eco2/synth/readout.v"
def = "build/eco2/flow/6_final.def"
gds = "build/eco2/flow/6_final.gds"

# The ECO starts from release 1.2's final layout and changes metal only. The spare flops that it uses join the clock
# tree's sinks; their names are generated from the ECO stage.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the three spare flops that hold the flag take their clocks from leaves of the clk tree"

# ECO size: no cell added, removed, resized or moved, and at most twice the plan's estimate of 36 rerouted nets.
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

[[goal]]
figure = "nets_rerouted"
max = 72

# committed hand-off views of release 1.2.1. The abstract is the one of every release, since pins and outline are
# frozen.
[[rebuilt]]
committed = "views/readout.lef"
built = "build/eco2/views/readout.lef"

[[rebuilt]]
committed = "views/readout_1.2.1_*.lib"
built = "build/eco2/views/readout_1.2.1_*.lib"

[[rebuilt]]
committed = "signoff/readout_eco2_except.toml"
built = "build/eco2/flow/readout_eco2_except.toml"
