signoff-2: whole sign-off after the tap fix
===========================================

The whole sign-off ran on the routed layout with the tap pins on the grid
(flow of commit 7d82882, RTL of commit b56f4ad, the same layout that a clean
checkout rebuilds to the bit) and recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3589 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both modes were timed at the slow, typical and fast corners with extracted
parasitics and 5% derates:

.. csv-table::
   :header: Mode, Corner, Setup slack (ns), Hold slack (ns)

   func, slow, 0.776, 0.229
   func, typical, 2.508, 0.193
   func, fast, 3.090, 0.047
   shift, slow, 13.613, 0.229
   shift, typical, 16.585, 0.193
   shift, fast, 18.213, 0.047

Other figures of the run: power 78.8 mW on the workload's busiest line
(35.5 mW of it in the macros and 11.1 mW in the clock), static drop 0.46%
(5.5 mV), clock skew 0.129 ns, clock latency 1.46 ns, clock slew 64 ps at the
typical corner, port skew 0.076 ns, 0 router violations, 0 DRC markers,
utilization 52.3%, 38,097 placed cells with 660,616 um2 of cell area, and a
die of 2,590.56 by 1,621.62 um.

The project's own checks ran on this layout and its sign-off output. Scan
shift, reset, SRAM input registers and clock insertion pass. The grid check
fails on the Metal1 current density at 1.25 times peak, which run grid-1
records and ``signoff/pending`` lists, so the design is not signed off.
