include = ["signoff/mvr2_fill.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr_taps.toml"]
design = "eco/revision2/design.json"

[files]
synth = "build/revision2/flow/1_synth.v"
def = "build/revision2/fill/11_fill.def"
gds = "build/revision2/fill/11_fill.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.blank", "u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, blank included, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"

# The hand-off of revision 2 against release 2.0's hand-off: every cell and place, the clock tree and every wire,
# via and fill shape from Via3 up are release 2.0's. Metal1 to Metal3 carry the change and their new fill.
[frozen]
start = "build/base2/fill/11_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# Size of the change as in signoff/mvr21.toml, with one more rerouted net if the fill of Metal1 to Metal3, which
# sign-off reads as one net a layer, is counted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 79
