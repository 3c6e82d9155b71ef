# nemesia-mvr: the specification's limits for the filled layout of release 4.0

include = "signoff/mvr4.limits.toml"

# the block is handed over filled, so the kit's density rules hold on its GDS
[decks]
density = true
