# nemesia-mvr: the specification's limits for the filled layout of the level mvr

include = "signoff/mvr.limits.toml"

# the block is handed over filled, so the kit's density rules hold on its GDS
[decks]
density = true
