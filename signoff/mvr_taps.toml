# Supply taps of releases 1.0 to 2.1, shared by their configurations

# supply feeds: the ten taps of the grid, where the chip's TopMetal2 reaches the TopMetal1 straps
# (written by scripts/power_sources.py from the placed DEF)
[power]
mode = "func"
# one whole line of the workload with every lane busy, as the bench marks it
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [
    ["TopMetal1", 231.480, 1135.135],
    ["TopMetal1", 762.840, 1135.135],
    ["TopMetal1", 1294.200, 1135.135],
    ["TopMetal1", 1825.560, 1135.135],
    ["TopMetal1", 2356.920, 1135.135],
]
sources.VSS = [
    ["TopMetal1", 261.000, 1297.295],
    ["TopMetal1", 792.360, 1297.295],
    ["TopMetal1", 1323.720, 1297.295],
    ["TopMetal1", 1796.040, 1297.295],
    ["TopMetal1", 2327.400, 1297.295],
]
