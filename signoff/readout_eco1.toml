# Readout block release 1.1, sign-off configuration of ECO 1 (strict threshold compare) on release 1.0's layout

include = ["signoff/readout.limits.toml", "signoff/feed_points.toml", "signoff/readout_common.toml",
           "signoff/readout_eco1_removed.toml"]
name = "readout-eco1"
design = "build/eco1/design_$sources.json"

# The patched sources, or with -D sources=rtl_1.0 the patched testbench on release 1.0's RTL, on which the tie
# cases must fail.
[vars]
sources = "patched"

[files]
synth = "build/eco1/synth/readout.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# The ECO starts from release 1.0's final layout. Its list of removed cells is generated from the ECO stage.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the patch takes out the compare cone of release 1.0, whose cells drive nothing else once res_state has its new input"

# ECO size, from the plan's estimate with a ceiling of twice that: 169 cells of the patch and about 50 for sizing and
# buffering the compare stage, 188 cells removed, and 657 nets with new, lost or no pins. No cell of the start moves.
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "cells_removed"
max = 376

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1314

# committed hand-off views of release 1.1. The abstract is the one of release 1.0, since pins and outline are frozen.
[[rebuilt]]
committed = "views/readout.lef"
built = "build/eco1/views/readout.lef"

[[rebuilt]]
committed = "views/readout_1.1_*.lib"
built = "build/eco1/views/readout_1.1_*.lib"

[[rebuilt]]
committed = "signoff/readout_eco1_removed.toml"
built = "build/eco1/flow/readout_eco1_removed.toml"
