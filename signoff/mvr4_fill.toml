include = ["signoff/mvr4_fill.limits.toml", "signoff/mvr_shared.toml", "signoff/mvr_taps.toml"]
design = "mvr4/design.json"

[files]
synth = "build/mvr4/flow/1_synth.v"
def = "build/mvr4/fill/11_fill.def"
gds = "build/mvr4/fill/11_fill.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_committed.q"]
to = ["u_control.blank", "u_control.frame_lines", "u_control.global_enable", "u_control.lane_border", "u_control.lane_enable", "u_control.lane_offset", "u_control.lane_shift"]
reason = "committed settings, blank included, frozen while the load handshake runs; the core loads them on its synchronized load acknowledge"

# The fill adds shapes and nothing else, so release 4.0's cells, connections and clock tree stand as they were.
[frozen]
start = "build/mvr4/flow/9_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
