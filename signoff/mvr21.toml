include = ["signoff/mvr2.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr_taps.toml"]
design = "eco/revision2/design.json"

[files]
synth = "build/revision2/flow/1_synth.v"
def = "build/revision2/flow/12_final.def"
gds = "build/revision2/flow/12_final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.blank", "u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, blank included, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"

# Revision 2 is a metal-only change on release 2.0's routed layout: every cell, place and clock tree cell is kept,
# and so is every wire and via from Via3 up.
[frozen]
start = "build/base2/flow/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# Size of the change: no cell added, removed, moved or resized, and no more nets rerouted than the change's report
# lists (78 nets, build/revision2/flow/reports/12_1_metal_edit.rpt)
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
max = 78
