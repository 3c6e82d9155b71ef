place-1: first placement on the planned floorplan
=================================================

The flow at commit 854e77d sized the outline from the synthesized area plus
an exact count of the scan swap and 15% for the clock tree and repair, which
gave a die of 2,591.04 by 1,621.62 um (aspect 1.598) and an estimated
utilization of 51.9%. Placed, it is 51.2%. The macros sit as the plan draws
them: the line buffers and tables in the west column, foreground south, and
each lane's two windows along the north side of its strip.

After detailed placement, with scan flops, clock gates, 5% derates and the
specification's uncertainty, and ideal clocks:

.. csv-table::
   :header: Mode, Slow setup WNS, Slow setup TNS, Fast hold WNS, Fast hold TNS

   func, +1.111, 0, -0.268, -43.58
   shift, +14.836, 0, -0.268, -43.57

The worst setup path is the E1 path, line buffer ``u_lb_bg_odd`` data to the
table ``u_table_bg`` address, with 1.1 ns to spare, as the plan expected. Every
hold miss is a warp register into a window's data pin. Hold is not repaired
before the clock tree, which is the next stage.

Placement added 6,900 cells (scan-enable tree, repair buffers and tie cells).
The reset tree from the core reset synchronizer reaches every lane through a
long chain of repair buffers, and still has 1.65 ns of recovery slack.
