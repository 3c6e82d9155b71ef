grid-7 to grid-9: Metal5 relief round the taps and beside the tables
=====================================================================

Run grid-6 showed where the rails carry the grid's sideways current: near
each tap, where the neighbouring straps' current converges on the tap's
strap, and in the column, whose straps cross its macros and are fed from the
VDD tap's strap at x = 762.84 through the few rows between them. These runs
add Metal5 of the rails there, so that the current takes Metal5 instead.

The grid stage builds the relief after the grid generator, with odb: Metal5
straps 1.2 um wide midway between two rails, every second row, kept 0.6 um
from the other rail's Metal5, and joined to each TopMetal1 strap of their
rail by the via that the generator used for its own Metal5 crossings. The
taps' straps are found by position and the tables by name. Round each tap
the relief spans the tap's strap and two straps of its rail on each side; in
the model one strap on each side cut the worst rail by a quarter, two by 40%
and three no further. ``flow/grid.py`` takes the least relief of its
candidates that meets every limit at 115 mA a rail; each run below chose 40 um
above and below the tap. The tap pins stay where they were, and
``make power-sources`` gives the same sources (the y of each moves by 1 nm to
the pin's centre on the manufacturing grid).

Sign-off's power check extracts the routed wires (a placed DEF stops it with
"extraction found no routed net"), so each grid went through the final
stage before sign-off's power and ir checks and ``make check-power``.

The three grids
---------------

grid-7
   Relief round the taps, and Metal5 of both rails in the rows between each
   table and the line buffers above and below it, where the worst VDD rail of
   signoff-2 lay. Flow of commit 9c24046, as it stood before the ring node's
   new placement (scratch).

grid-8
   The same relief on the flow of commit acaba28, whose placement grid-6
   analysed (scratch).

grid-9
   Relief round the taps as before; the rows between table and line buffers
   are left to the signals, and both rails get the relief instead in the rows
   beside each table across the column's east side, where the E2 registers
   sit, from the last strap of each rail over the table to the first one east
   of its keep-out (commit a275e89).

Figures of ``make check-power`` at 1.25 times the workload's power (82.1 mA
a rail), current densities in mA/um and mA/cut. "Lower vias" is the worst of
Via1 to Via4, which is Via4 under the macros' pins. The limits are 0.70 mA/um
on Metal1, 1.40 on Metal5, 0.28 mA/cut on Via1 to Via4, 0.98 on TopVia1, 2%
of drop and 35 mA a tap.

.. csv-table::
   :header: Run, Rail, Metal1, Metal5, Lower vias, TopVia1, Drop, Worst tap (mA)

   grid-6 (present grid), VDD, 0.614, 1.019, 0.068, 0.342, 0.562%, 21.1
   , VSS, **0.813**, 1.009, 0.040, 0.246, 0.579%, 21.7
   grid-7, VDD, 0.444, 0.699, 0.046, 0.227, 0.454%, 21.7
   , VSS, 0.516, 0.604, 0.029, 0.145, 0.488%, 21.5
   grid-8, VDD, 0.394, 0.709, 0.045, 0.225, 0.459%, 21.8
   , VSS, 0.575, 0.590, 0.030, 0.144, 0.494%, 21.7
   grid-9, VDD, 0.328, 0.710, 0.045, 0.227, 0.464%, 21.9
   , VSS, 0.509, 0.596, 0.030, 0.145, 0.494%, 21.8

The setup and hold slack below are the final stage's. Global routing counts
the gcell edges and tracks over the adjusted capacity (no run overflows the
real tracks), and "channels" the tracks over capacity in the rows between the
tables and their line buffers.

.. csv-table::
   :header: Run, Setup / hold (ns), Global route, Channels, Relief (um2 of Metal5)

   grid-6 (present grid), 0.773 / 0.081, "686 edges, 1,715 tracks", 39, 0
   grid-7, 0.778 / 0.054, "540 edges, 1,447 tracks", 117, "42,200"
   grid-8, 0.425 / 0.067, "709 edges, 1,826 tracks", 95, "42,200"
   grid-9, 0.800 / 0.120, "598 edges, 1,274 tracks", 39, "32,500"

The present grid on the flow of 9c24046 read 0.799 / 0.069 ns, 521 edges and
1,415 tracks over capacity, and 107 tracks in the channels.

All three pass. grid-7 and grid-8 put Metal5 in the rows that the E1 wires
cross from the line buffers to the tables. On 9c24046 that cost 0.02 ns of
slack and 10 tracks in the channels, but on acaba28 the E1 path from the
background odd line buffer to its table lost 0.35 ns of setup slack, and the
channels' congestion more than doubled. grid-9 moves that relief off those
rows; it leaves the channels as they were and the E1 path at 0.800 ns. Its
worst rail is beside the VSS tap at x = 1323.72:

.. code-block:: text

   VDD: worst drop 5.57 mV, 0.464% (limit 2%)
     Metal1       0.3276 mA/um (limit 0.700) at 1296.0700,1043.2800 to 1298.8800,1043.2800, 0.44 um wide
     Metal5       0.7095 mA/um (limit 1.400) at 1807.1550,1173.4500 to 1822.2000,1173.6900, slanted, 1.2 um wide
     TopVia1      0.2265 mA/cut (limit 0.980) at via5_6_8000_1200_1_9_840_840 at 1294.2,1105.65, 9 cuts
   VSS: worst drop 5.92 mV, 0.494% (limit 2%)
     Metal1       0.5094 mA/um (limit 0.700) at 1327.2400,1296.5400 to 1327.5000,1296.5400, 0.44 um wide
     Metal5       0.5958 mA/um (limit 1.400) at 262.6800,1283.3100 to 265.2750,1283.0700, slanted, 1.2 um wide
   power grid: PASS

grid-9's relief is 0.8% of the core's area. The picture ``grid-9.png`` shows Metal5 (red) and
TopMetal1 (blue) round the taps at x = 762.84 (VDD, lower) and 792.36 (VSS,
upper), with the relief beside the background table between them.

Model against analysis
----------------------

At 82.1 mA the model read grid-9 at 0.487 and 0.417 mA/um on the rails, 0.680
on Metal5, 0.231 mA/cut on TopVia1 and 5.58 mV of drop. It found the worst
VSS rail at the same tap's strap as the analysis, 18% low, and the worst VDD
rail in the column, where the analysis reads less. At the grid stage, at
115 mA, it read 0.682 and 0.584 on the rails and 0.95 on Metal5.

Routed result
-------------

grid-9 went on to the GDS: the router leaves no violation and no antenna
fault, and global routing no overflow against the real tracks. A clean clone
of commit 026907b rebuilds its final DEF to the bit. Sign-off's
layout checks and the kit's DRC deck on it:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 31 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  macros       15 of 15 items passed, 108 s
   PASS  routing      6 of 6 items passed, 426 s
   PASS  drc          3 of 3 items passed, 3578 s
           note: density was not checked
   figures: die_area_um2=4.2009e+06 core_area_um2=4.1099e+06 cell_area_um2=6.5567e+05

The same checks passed on grid-7. The analysis of grid-9 was run again on
main's later commits, which changed only the bench and the records, and read
the same figures to the last digit (78.846 mW).

Unchecked: the whole sign-off has not run on grid-9, so slack with sign-off's
extraction, LVS and the other checks are still those of earlier layouts, and
the DRC deck left density and the SRAMs' insides unchecked. The
worst VSS rail reads 0.509 against the model's 0.417 at 82.1 mA; the margin of
the 115 mA sizing current covers that, but a placement that bridges the
rails near a tap more strongly could read higher.
