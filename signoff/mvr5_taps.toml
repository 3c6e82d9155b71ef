# Supply taps of release 3.0, shared by its configurations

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
