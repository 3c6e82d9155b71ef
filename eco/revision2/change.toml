# Release 2.1's metal-only change, read by flow/metal_eco.py

[core]
count = "u_control.overrun_count"
snapshot = "u_control.snapshot_overrun_count"

[ring]
unit = "u_ring"
seen = "u_ring.overrun_seen"
qualifiers = ["u_ring.counters_captured", "u_ring.counters_reference"]

[revision]
value = ["u_ring.u_revision.u_value_0", "u_ring.u_revision.u_value_1", "u_ring.u_revision.u_value_2",
         "u_ring.u_revision.u_value_3"]
bits = [0, 1]

[spares]
prefix = "spare_"
# Routes on Metal1 to Metal3 go round a macro and its halo.
macro_halo = 10.0

# Spare kinds that serve each gate of the detectors, in order of preference. An A21OI with B1 left on its tie-low
# is a NAND, and a MUX2 with A0 left on its tie-low is an AND of S and A1.
[roles]
nand = ["nand2", "a21oi"]
nor = ["nor2"]
and = ["and2", "mux2"]
or = ["or2"]

[pins]
nand2 = ["A", "B"]
a21oi = ["A1", "A2"]
nor2 = ["A", "B"]
and2 = ["A", "B"]
mux2 = ["S", "A1"]
or2 = ["A", "B"]

[outputs]
nand2 = ["Y"]
a21oi = ["Y"]
nor2 = ["Y"]
and2 = ["X"]
mux2 = ["X"]
or2 = ["X"]

[change]
prefix = "rev2_"
# The kit's fanout limit: a tapped net that already carries this many loads stops the change.
max_loads = 8
# The enable keeps its 1 mm wire on Metal3 to Metal5 from the east of the core but loses its two loads' gate area
# to the gate in front of them, which takes the wire over the kit's antenna ratio on Metal4 (224 against 200).
diodes = ["enable"]
