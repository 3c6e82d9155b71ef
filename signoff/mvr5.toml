include = ["signoff/mvr5.limits.toml", "signoff/mvr_shared.toml"]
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

# supply feeds: the derivative's ten taps, where the chip's TopMetal2 reaches the TopMetal1 straps
# (written by scripts/power_sources.py from the placed DEF)
[power]
mode = "func"
# one whole line of the workload with every lane busy, as the bench marks it
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [
    ["TopMetal1", 349.560, 1154.790],
    ["TopMetal1", 880.920, 1154.790],
    ["TopMetal1", 1412.280, 1154.790],
    ["TopMetal1", 1825.560, 1154.790],
    ["TopMetal1", 2356.920, 1154.790],
]
sources.VSS = [
    ["TopMetal1", 320.040, 1502.550],
    ["TopMetal1", 910.440, 1502.550],
    ["TopMetal1", 1382.760, 1502.550],
    ["TopMetal1", 1855.080, 1502.550],
    ["TopMetal1", 2386.440, 1502.550],
]
