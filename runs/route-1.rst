route-1: first routed layout and GDS
====================================

The flow ran from the placed design through the clock tree, global and
detailed routing and fill to a merged GDS in about two minutes on eight
threads (flow scripts of commit 3435636 and the tap fix of the commit after
it, RTL of commit 68a4c2c). Two sign-off runs on earlier builds of it stopped
part-way, and their faults were mended in the flow:

- Power, drop and gate simulation could not read the netlist, because a
  scan-enable buffer and its net had the same name in 813 places. The stitch
  script now gives those nets a suffix.
- A window output pin carried 67.68 fF against a 64 fF limit, because
  sign-off reads 1.12 times the nominal capacitance at the slow corner. Repair
  at global route now keeps 20% of the capacitance limit and 10% of the slew
  limit in hand. Port buffers are inserted at the clock-tree stage and held
  as placed, after timing repair had removed the one on vid_rst_n.
- Five register clock pins had 170 ps of slew at the typical corner against
  150 ps, because a column leaf also drove a line-buffer clock pin 439 um
  away. An SRAM clock pin more than 100 um from every leaf now gets its own
  buffer beside the nearest leaf, which brought the worst clock pin to 133 ps.
  Driving those buffers from the level above the leaves instead put them on
  nets up to 1,148 um long, raised the skew to 0.63 ns and cost 0.47 ns of
  setup, so it was dropped.
- Routing took up to 0.07 ns of hold at the fast corner. Raising the hold
  margin at global route from 0.10 to 0.17 ns moved routed hold from +0.031
  to +0.069 ns for about 520 cells.

Figures after each stage, with the flow's own nominal extraction:

.. csv-table::
   :header: Stage, Setup WNS func (ns), Setup WNS shift (ns), Hold WNS (ns), Core-clock insertion slow (ns), Skew slow (ns), Cells, Utilization

   clock tree, 0.510, 13.38, 0.100, 1.53 to 1.99, 0.461, "37,016", 0.520
   global route, 0.772, 14.54, 0.169, 1.49 to 1.79, 0.297, "38,106", 0.523
   detailed route, 0.799, 13.99, 0.069, 1.38 to 1.70, 0.315, "38,111", 0.523

Global routing ends with no overflow against the real tracks. About 520
gcell edges exceed the adjusted capacity, all with free tracks left. Detailed
routing ends with no violation and no antenna fault. The worst setup path is
the E1 path from a background line buffer's output to its table's address,
and the worst hold path a warp register into a window's data pin.

Open: the ring_clk registers spread from x 329 to 1,954 um along the north
edge instead of staying in the north-west corner, because placement drops the
unit regions before its timing-driven pass. Hold into the SRAM inputs is
+0.047 ns at sign-off, thinner than the 0.1 ns margin aimed for.
