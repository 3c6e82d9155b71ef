include = ["signoff/mvr.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr_taps.toml", "signoff/mvr_blank_frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/10_final.def"
gds = "build/eco/flow/10_final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.blank", "u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, blank included, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"


# Size of the change, as derived in the plan (section "Release 1.1")
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 2300

[[goal]]
figure = "nets_rerouted"
max = 6500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
