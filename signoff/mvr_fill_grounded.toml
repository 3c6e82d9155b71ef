# Timing of release 1.2 with its fill counted. Sign-off's extraction leaves fill shapes out, so the fill stage also
# writes a copy of its DEF in which every fill shape is a piece of VSS; grounded fill bounds the delay of every wire
# beside it. Only the timing checks are run on this copy (make fill-timing).
include = ["signoff/mvr_fill.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr_taps.toml"]
design = "eco/design.json"

[vars]
fill = "build/fill"

[files]
synth = "build/eco/flow/1_synth.v"
def = "$fill/11_fill_grounded.def"
gds = "$fill/11_fill.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.blank", "u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, blank included, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"
