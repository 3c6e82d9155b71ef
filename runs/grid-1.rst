grid-1: current density at 1.25 times peak, and two denser grids
================================================================

The grid check (``make check-power``) read the drop analysis of run
signoff-2, on the workload's busiest line (78.9 mW), scaled by 1.25. Drop and
tap currents are well inside their limits, but the Metal1 cell rails carry
more than 70% of their DC limit in a few places.

.. code-block:: text

   VDD: worst drop 6.68 mV, 0.557% (limit 2%)
     all taps: 82.11 mA, worst tap 21.45 mA (limit 35 mA)
     Metal1   0.8841 mA/um (limit 0.700) at 756.89,1073.52 to 757.15,1073.52, 0.44 um wide
     Metal5   1.0088 mA/um (limit 1.400), slanted, 1.2 um wide
     TopVia1  0.3436 mA/cut (limit 0.980)
   VSS: worst drop 6.84 mV, 0.570% (limit 2%)
     Metal1   0.7469 mA/um (limit 0.700) at 1809.47,1288.98 to 1809.71,1288.98, 0.44 um wide
   FAIL VDD Metal1 carries 0.8841 mA/um, over 0.700
   FAIL VSS Metal1 carries 0.7469 mA/um, over 0.700

The cell rails reach the grid only where a TopMetal1 strap of their net
crosses them, because the Metal5 straps run parallel to the rails. The first
reading was therefore that a rail next to a via stack carries the load of half
a strap pitch of row, so that a denser TopMetal1 pitch would relieve it. Two
grids were built in scratch copies of the flow and analysed with the same
workload (sign-off's power and ir checks only):

.. csv-table::
   :header: Grid, TopMetal1, Metal5, Metal1 worst VDD, Metal1 worst VSS, Metal5 worst, Drop worst
   :widths: 10 14 14 14 14 14 10

   signoff-2, 8 um / 59.04, 1.2 um / 68.04, 0.884, 0.747, 1.009, 0.570%
   grid-2, 6 um / 39.36, 1.2 um / 60.48, 0.699, 0.773, 1.352, 0.594%
   grid-3, 5 um / 29.52, 1.2 um / 45.36, 0.734, 0.799, 1.468, 0.594%
   grid-4, 8 um / 59.04, 2.5 um / 68.04, 0.707, 0.633, 0.769, 0.511%

Current densities are in mA/um at 1.25 times the workload's power, against
0.70 for Metal1 and 1.40 for Metal5. Halving the TopMetal1 pitch did not
lower the worst rail, so the first reading was wrong. The worst rail segments
lie within about 15 um of a tap's strap or in the row beside the column's
E2 registers: the current of the neighbouring straps reaches a tap sideways,
and the only sideways paths are the Metal5 straps and the cell rails, which
share it. Metal5 grew worse as the TopMetal1 straps narrowed.

A third scratch grid, grid-4, kept the TopMetal1 straps of signoff-2 and
widened the Metal5 straps from 1.2 to 2.5 um, which gives the sideways
current more room. It confirmed the reading: the worst VSS rail fell from
0.747 to 0.633 mA/um and Metal5 to 0.769 mA/um, and the drop to 0.51%. The VDD
rail beside the E2 row still read 0.707 mA/um, 1% over, so that spot needs
relief of its own, and the check also left five VSS via segments unmatched on
that geometry. Grid-4 was not routed through sign-off. A fifth try with
3.0 um Metal5 straps stopped in the grid stage, where the generator could not
repair the channels between the straps and the rows' rails at the north-east
corner, so 2.5 um is the widest strap that the present row
arrangement takes.

The grid of signoff-2 stays in the flow, and the miss stands in
``signoff/pending``. The next grid takes wider Metal5 straps and a closer
TopMetal1 strap beside the E2 row, and is judged by the same check.
