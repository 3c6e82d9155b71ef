# nemesia-mvr: the specification's limits for release 4.0 of the four-view block, at lower power

# the same block for the chip as release 2.0: every limit of release 1.0, the frozen outline included
include = "signoff/mvr2.limits.toml"

# power is judged on the workload's busiest line, one line with every lane busy as the testbench marks it,
# in the functional mode at the typical corner: the run and window that gave release 2.1's 80.57 mW
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# 10% under release 2.1
[[goal]]
figure = "power_mw"
max = 72.5
