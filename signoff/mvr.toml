include = ["signoff/mvr.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr_taps.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/9_final.def"
gds = "build/flow/9_final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"
