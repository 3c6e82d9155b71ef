ring-1: the ring node held in the north-west corner
===================================================

The plan keeps the ring node in the north-west corner, above the column and
beside its pins, but after the first placement the flow dropped every
region, and timing-driven placement drew the ring's registers east along
the north strip towards the core control. In the layout of handoff-1 (flow
of commit 9c24046) the ring clock's pins lay between x = 329 and 1,954 um.
Four layouts were built with the ring held to a region, all to the GDS with
the flow's own reports, on the RTL of commit 06e4f27 except the first.

Attempts
--------

1. The corner region (760 by 110 um) kept to the end. The ring's registers
   stayed in the corner, but its buses to the core control had one exit,
   between the background line buffer and the north strip's windows, and
   global routing overflowed there (1,913 gcell edges over their adjusted
   capacity, against 521 without a region). The ring clock's skew read
   4.1 ns at global route, and detailed routing took 17 minutes against the
   usual 30 seconds. It was stopped.
2. The region widened after the first placement to reach 330 um into the
   north strip's channel and down to the strip's bottom. The E1 registers
   beside the background odd line buffer's pins and the north strip's
   window output registers were pushed out of it, because no cell outside a
   region may be placed inside it: setup slack fell to -0.003 ns on the E1
   color register, with ten capacitance and slew faults at that line
   buffer's outputs.
3. The region widened only down the column's east side to the windows' west
   edge, and 310 um down from the core's top, clear of those pins. The
   registers stayed in the north-west (x 18 to 782 um), but the clock tree's
   buffers, which belong to no region, could not be placed in it. The tree
   builder put 150 buffers and 79.7 mm of wire around it, the ring clock's
   skew read 1.0 ns after the tree and 2.3 ns at global route, and hold
   failed by 0.62 ns inside the ring. It was stopped.
4. The same region, dropped after the timing-driven global placement, before
   scan stitching, repair and the clock tree. The ring's cells stay where
   placement put them, and the tree and repair buffers go where they need
   to. This is the flow from commit 28172ce on.

.. code-block:: text

   CTS-0901 ring_clk, before: Latency 1159.3 - 1194.8 ps, skew 35.5 ps, wire 13046 um, 119 buffers, depth 6
   CTS-0901 ring_clk, attempt 3: Latency 1362.6 - 2383.0 ps, skew 1020.4 ps, wire 79656 um, 150 buffers, depth 6 - 7
   CTS-0901 ring_clk, attempt 4: Latency 971.6 - 1012.3 ps, skew 40.7 ps, wire 16463 um, 134 buffers, depth 5 - 6

Result
------

Figures from the routed layout's own report (stage 9_final, nominal
extraction), slow and fast corners, before (handoff-1's layout) and after
(attempt 4, commit 28172ce).

==========================  ======================  ======================
Figure                      Before                  After
==========================  ======================  ======================
ring_clk pins, x            329 to 1,954 um         18 to 783 um
ring_clk pins, y            1,223 to 1,608 um       1,302 to 1,608 um
ring_clk insertion, slow    1.137 to 1.250 ns       1.003 to 1.074 ns
ring_clk skew, slow / fast  0.114 / 0.027 ns        0.071 / 0.023 ns
Shift setup WNS (ring port  13.990 ns               15.070 ns
to ring_out register)
Func setup / hold WNS       0.799 / 0.069 ns        0.773 / 0.081 ns
Global route overflow       521 edges, 1,415 tr.    629 edges, 1,733 tr.
Router violations           0                       0
==========================  ======================  ======================

Sign-off's port timing, from the block's side of the hand-off comparison
(functional mode, setup at the slow corner and hold at the fast one), was
13.611 / 0.165 ns at ring_in and 19.905 / 0.189 ns at ring_out on the layout
of handoff-1, and is 14.925 / 0.156 ns and 19.743 / 0.169 ns on release 1.0
(run release-1), whose grid was changed as well.

The ring clock now serves the north-west only, as the plan draws it: the
corner and the column's east side down to 310 um below the core's top. The
worst shift-mode path is still the one from a ring_in port to a ring_out
register, which now has 1.1 ns more slack because the two sit together.
