mvr5-grid-1: relief for the rails, and the area that froze the outline
======================================================================

Run mvr5-pass-1 read 0.6355 mA/um on a VSS rail 45 um above a tap, just
beyond the tap's 40 um relief, against the derivative's 0.63. The sizing
model found the same row: at 140 mA its worst VSS rail was at y = 1,530.9
um too, at 0.664 mA/um. The model now holds the rails to 90% of their share
(``rail_target = 0.9``), which takes its search one candidate further, to
relief within 60 um of each tap. The keep-outs under the tap straps follow
the relief rows, so they grow with it.

The derivative was built again with that setting on the same die, in a
build folder of its own (commit 404f4c7 with the setting, which landed in
bc9fd37 and c9fc8fe), and sign-off ran parasitics, slack, power and ir on
it (``-D layout=../flow2/9_final``). The grid check read sign-off's drop
analysis at 1.25 times the peak:

=====================  ================  ================
Figure                 mvr5-pass-1       mvr5-grid-1
=====================  ================  ================
Relief                 40 um, 29,047     60 um, 46,475
                       um2               um2 (model)
Drop, VDD and VSS      0.421, 0.540%     0.409, 0.530%
Metal1, VDD            0.5557 mA/um      0.4935 mA/um
Metal1, VSS            0.6355 mA/um      0.4477 mA/um
Metal5, worst          0.7181 mA/um      0.6342 mA/um
Worst tap              25.08 mA          25.42 mA
Current a rail         100.4 mA          101.2 mA
Setup, func, slow      0.491 ns          0.455 ns
Hold into an SRAM      0.113 ns          0.143 ns
=====================  ================  ================

The worst Metal1 segment falls by 30% and moves to VDD, at a tap's own row.
Setup fell by 36 ps, within what a new placement moves it, and no path was
read for a cause.

The layout after the tree and repair held 848,076 um2 of standard cells
beside 1,680,308 um2 of macros, at 53.2% of the core. By the 52% rule that
gives a core of 2,797.44 by 1,738.80 um and a die of 2,817.60 by 1,761.48 um
(4,963,146 um2), which was frozen in ``mvr5/floorplan.toml``.

Three things changed with the frozen outline before run mvr5-pass-2:

* The workload map belonged to the old strips. On the taller strips the
  lanes' cell power fell partly on window rows, where the spine channel's
  rail pieces meet no VDD strap, and the model stopped with 2.78 mA of
  VDD load unfed. The map was derived again onto the frozen floorplan.
* The middle VDD tap then drew 35.27 mA at the sizing current, over 35,
  because the fourth tap's nearest VDD strap moved east. With the fourth
  tap at 0.65 of the width the worst tap is 34.11 mA, and the model chose
  Metal5 every 60.48 um, sparser than the 52.92 um before.
* The spare stage stopped: four sample points in the five rows between the
  background line buffer and its table lay beyond every site, since no site
  starts in those rows when sites are tried every eighth row. The
  derivative's spare settings (``mvr5/spares.toml``, which includes release
  2.0's) try every fourth row.
