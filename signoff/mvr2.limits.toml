# nemesia-mvr: the specification's limits for release 2.0 of the level mvr, the new base with spare cells

# the same block for the chip: every limit of release 1.0, the frozen outline included
include = "signoff/mvr.limits.toml"
