# Timing of the filled release 4.0 with its fill counted, on the copy of its DEF in which every fill shape is a
# piece of VSS, as for release 1.2 (make mvr4-fill-timing)
include = ["signoff/mvr4_fill.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr_taps.toml"]
design = "mvr4/design.json"

[vars]
fill = "build/mvr4/fill"

[files]
synth = "build/mvr4/flow/1_synth.v"
def = "$fill/11_fill_grounded.def"
gds = "$fill/11_fill.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.blank", "u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, blank included, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"
