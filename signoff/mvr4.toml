include = ["signoff/mvr4.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr_taps.toml"]
design = "mvr4/design.json"

# The layout judged: the final stage, or an earlier one on a trial (-D layout=4_scan_global_place)
[vars]
layout = "9_final"

[files]
synth = "build/mvr4/flow/1_synth.v"
def = "build/mvr4/flow/$layout.def"
gds = "build/mvr4/flow/$layout.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.blank", "u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, blank included, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"

# Release 4.0 takes release 2.1's place in the chip, so it keeps release 2.0's ports, pins and outline. Its
# placement, netlist and clock tree are new.
[frozen]
start = "build/base2/flow/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
