synth-1: first synthesis and the lane count
===========================================

The first synthesis of the full RTL at four lanes, against the slow-corner
Liberty at 8.695 ns, gave 27,977 cells and 5,657 registers, with the
synthesis tool's own estimate meeting the clock by 0.45 ns. Cells by unit:

.. csv-table::
   :header: Unit, Cells, Registers, Area um2, Macros

   each lane (4), "6,135 to 6,209", "1,153", "about 102,400", 2
   ring node, 979, 412, "25,714", 0
   line reader, 935, 295, "19,762", 6
   core control, 784, 230, "16,072", 0
   line writer, 390, 102, "7,466", 0
   reset synchronizers, 6, 6, 294, 0
   top, 132, 0, "1,181", 0
   total, "27,977", "5,657", "480,016", 14

Trial runs at three and five lanes gave 22,218 and about 34,400 cells. Four
lanes (27,977) lie 3,023 cells from the planned 31,000, and five lanes about
3,400 cells from it, so NUM_LANES stays at 4. That keeps 14 macros, about
1.49 mm2 of them.

A lane is about 700 cells over the architecture's estimate of 5,500, mostly
in the two valid maps (about 1,165 cells each) and the compositor. The shared
units come to about 3,100 cells against the estimate's 5,000.
