# nemesia-mvr: the specification's limits for the filled layout of release 3.0, the five-view derivative

include = "signoff/mvr5.limits.toml"

# the block is handed over filled, so the kit's density rules hold on its GDS
[decks]
density = true
