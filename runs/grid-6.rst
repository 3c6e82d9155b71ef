grid-6: the grid model with the cell rails, against the analysed grids
======================================================================

The sizing model in ``flow/grid.py`` left the Metal1 cell rails out, so it
could not see the current that they carry near the taps (run grid-1). We put
them in as a third conductor and checked the model against the drop analyses
before sizing anything with it.

The model now holds, for each rail:

- the TopMetal1 straps over the whole die;
- the Metal5 straps of the core grid, cut round the macros, and those of the
  macro grids over them;
- a Metal1 rail on every second row edge, cut where the rows are cut round
  the macros, and joined to each TopMetal1 strap of its rail that crosses it
  by a via stack (Via1 to Via4 with 19 cuts each, and TopVia1 with 9);
- the load of a workload map: each cell's power on its own rail, binned by
  row and 40 um of x, and each macro's power on its Metal5 straps, scaled to
  the rail current.

Metal5 and the rails run parallel, so each joins the other only through
TopMetal1. The solver is conjugate gradients with an exact solve along every
strap as preconditioner; a grid solves in about three seconds a rail.

This run is the present grid on the flow of commit acaba28 (the ring node's
new placement), analysed with sign-off's power and ir checks. Its power
figures give the committed map, ``flow/grid_workload.csv``. The same
analysis of the signoff-2 layout, rebuilt from commit 9c24046, read the
signoff-2 figures again to the last digit (0.8841 and 0.7469 mA/um), and
gave the map used for the older grids below.

.. code-block:: text

   VDD: worst drop 6.75 mV, 0.562% (limit 2%)
     Metal1       0.6139 mA/um (limit 0.700) at 1290.0000,1043.2800 to 1290.2600,1043.2800, 0.44 um wide
     Metal5       1.0191 mA/um (limit 1.400) at 1807.1550,1173.4500 to 1822.2000,1173.6900, slanted, 1.2 um wide
     TopVia1      0.3421 mA/cut (limit 0.980)
   VSS: worst drop 6.94 mV, 0.579% (limit 2%)
     Metal1       0.8131 mA/um (limit 0.700) at 1781.2100,1288.9800 to 1781.4700,1288.9800, 0.44 um wide
   FAIL VSS Metal1 carries 0.8131 mA/um, over 0.700

The new placement moved the worst VDD rail away from the E2 row, but the
grid still fails, now beside the VSS tap at x = 1796.04.

What the analysis does with the rails
-------------------------------------

With the rails at their metal's conductance, the model read half the
analysis' rail current on signoff-2 and 40% more drop (0.451 against 0.884
mA/um, 9.5 against 6.7 mV). The analysis' own files explain it. Along a
rail, the segments under a cell carry almost nothing and the short segments
between two cells carry the whole rail current, and the instances along a
cell read the same voltage. The currents balance at the rail's nodes only if
each cell's supply pin joins every rail node under it, so cells and fillers
bridge their rail, and the rail conducts several times what its metal does.
We fitted that factor and two others, by which the analysis reads above the
mean where a Metal5 strap feeds its via array:

==================================  ======
Factor (analysis over model)        Value
==================================  ======
Rail conductance, cells bridging    6
Metal5 density at a via array       1.9
TopVia1 current a cut               2.5
==================================  ======

Comparison
----------

Figures at 1.25 times the workload's power (82.1 mA a rail), worst of each
rail over the die. Analysis figures are those of ``make check-power``;
grid-2 to grid-4 are from run grid-1. The older grids are modelled with the
map of the signoff-2 layout, grid-6 with its own.

.. csv-table::
   :header: Grid, TopMetal1, Metal5, "Metal1 VDD, analysis / model", "Metal1 VSS, analysis / model", "Metal5, analysis / model", "Drop (mV), analysis / model"

   signoff-2, 8 / 59.04, 1.2 / 68.04, 0.884 / 0.804, 0.747 / 0.654, 1.022 / 0.990, 6.84 / 6.45
   grid-2, 6 / 39.36, 1.2 / 60.48, 0.699 / 0.692, 0.773 / 0.697, 1.352 / 1.613, 7.13 / 7.40
   grid-3, 5 / 29.52, 1.2 / 45.36, 0.734 / 0.667, 0.799 / 0.612, 1.468 / 1.539, 7.13 / 6.93
   grid-4, 8 / 59.04, 2.5 / 68.04, 0.707 / 0.699, 0.633 / 0.552, 0.769 / 0.785, 6.13 / 6.04
   grid-6, 8 / 59.04, 1.2 / 68.04, 0.614 / 0.805, 0.813 / 0.657, 1.019 / 0.987, 6.94 / 6.42

Widths and pitches are in um, current densities in mA/um. The model follows
the analysis on drop within 8% and on Metal5 within 20%, and its worst rail
lies within 30% of the analysis' worst. Where the worst rail lies agrees less
well. The model puts the worst rails in the column's channels beside the
background table, which is where the analysis put the worst VDD rail of
signoff-2. At the analysis' other worst places the model reads lower:

.. csv-table::
   :header: Layout, Rail, Analysis' worst place, Analysis, Model there

   signoff-2, VDD, "756.89, 1073.52", 0.884, 0.804
   signoff-2, VSS, "1809.47, 1288.98", 0.747, 0.512
   grid-6, VDD, "1290.00, 1043.28", 0.614, 0.344
   grid-6, VSS, "1781.21, 1288.98", 0.813, 0.547

and on grid-6 the analysis reads only about 0.44 where the model reads 0.805.
A rail's reading in the analysis follows the cells on it, which set how much
of it is bridged, so the local figure moves by up to half with the placement
while the model takes one factor for all. The earlier model, scaled to the
same current, read Metal5 at 0.82 and had no figure for the rails.

What the model shows
--------------------

Near each tap the neighbouring straps' current converges sideways on the
tap's strap over the rows within about 70 um of the tap, and the rails carry
most of it because they outnumber the Metal5 straps. A denser TopMetal1 pitch
moves neither. The column's TopMetal1 straps cross its macros, and the rows
between the background line buffers and their table, where the column's
logic and the E2 registers sit, are the nearest way by which the tap's strap
at x = 762.84 feeds them. The cells there draw little; the current is the
column's own feed. Run grid-7 sizes relief for both with this model, at the
plan's 115 mA a rail, 40% above the measured current, which also covers the
scatter of the local readings.

Unchecked: the fitted factors come from grids that differ only in their
strap sizes; a grid with local Metal5 may draw the analysis' current
differently, which run grid-7 checks.
