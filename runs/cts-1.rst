cts-1: building the core-clock tree around fourteen macros
==========================================================

Three tree builds on the placed design came before the one that the flow
keeps. All figures are core-clock arrivals at the slow corner with placement
parasitics.

The tree builder alone reached the registers at 1.62 to 1.85 ns but the SRAM
clock pins at 0.72 ns, a spread of 1.23 ns, because it does not balance macro
clock pins against registers. The SRAM clock pins are therefore taken off the
net before the tree is built and hung on leaves of their own branch
afterwards.

A trunk built by hand down the window channel, with a separate tree on each
branch net, balanced each branch only within itself. Arrivals ran from 0.65 to
2.81 ns, and the reader's gated branch was the latest. The flow now keeps the
trunk cells as built and runs the builder from the clock root, which kept the
trunk and added its own balancing buffers: 1.46 to 1.56 ns, 99 ps of skew.

Leaf clusters of eight, the most that the kit's fanout limit allows, left no
leaf with room for an SRAM pin, and some pins ended up 473 to 502 um from a
leaf with room. Clusters of seven leave one slot on every leaf.

.. csv-table::
   :header: Build, Earliest (ns), Latest (ns), Skew (ns)

   builder alone, 0.72, 1.85, 1.23
   trunk with separate branch trees, 0.65, 2.81, 2.16
   trunk kept, builder from the root, 1.46, 1.56, 0.10
