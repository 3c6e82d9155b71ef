include = ["signoff/mvr5.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr5_taps.toml"]
design = "mvr5/design.json"

# The layout judged: the final stage, or an earlier one on a trial (-D layout=4_scan_global_place)
[vars]
layout = "9_final"

[files]
synth = "build/mvr5/flow/1_synth.v"
def = "build/mvr5/flow/$layout.def"
gds = "build/mvr5/flow/$layout.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.blank", "u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, blank included, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"
