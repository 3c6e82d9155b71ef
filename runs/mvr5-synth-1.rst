mvr5-synth-1: first synthesis of the five-view derivative
=========================================================

The derivative's sources are release 2.1's patched copy with ``NUM_LANES``
set to 5 (``make mvr5-synth``, commit 404f4c7). The first synthesis against
the slow-corner Liberty at 8.695 ns gave 34,380 standard cells and 6,875
registers, with 16 macros, and synthesis's own estimate met the clock by
0.09 ns. The cells by unit, from ``reports/1_synth_units.rpt``:

.. csv-table::
   :header: Unit, Cells, Registers, Area um2, Macros

   each lane (5), "6,154 to 6,217", "1,153", "102,251 to 102,710", 2
   ring node, "1,084", 453, "28,297", 0
   line reader, 941, 295, "19,811", 6
   core control, 857, 251, "17,514", 0
   line writer, 401, 105, "7,584", 0
   reset synchronizers, 6, 6, 294, 0
   top, 169, 0, "1,580", 0
   total, "34,380", "6,875", "587,759", 16

The requirements' estimate for five lanes is 36,500 cells, 5,500 a lane and
9,000 for the rest. The design comes to 34,380, 2,120 cells (5.8%) under
it. The lanes are larger than estimated (30,922 cells, about 6,180 each) and
the shared units much smaller (3,458). This matches release 1.0's first
synthesis (run synth-1: 27,977 cells at four lanes, about 34,400 at five).
The lane count is the product's, so nothing was added or removed to meet the
estimate. The plan's size now reads 6,180 cells a lane and 3,460 for the
rest. Sign-off's size check counts 30,732 cells in the same netlist with
buffers and ties aside, against the specification's ceiling of 73,000 (run
mvr5-pass-1).
