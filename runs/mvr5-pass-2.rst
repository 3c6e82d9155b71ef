mvr5-pass-2: the derivative on its frozen outline, signed off
=============================================================

.. image:: mvr5-pass-2.png
   :width: 600

The derivative was built again on the frozen outline, 2,817.60 by 1,761.48
um, with the relief of run mvr5-grid-1, the re-spaced taps and the spare
sites every fourth row (``make mvr5``, commit c9fc8fe). It was signed off in
one whole run with ``--record``, which wrote the level's first rows into
``runs/signoff.csv``, and its own checks ran on the same layout. The final
DEF's digest is d420a391. It was the same after the SRAM hold guard's log
line changed in d6b8c24, which ran the route stage again.

::

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  lvs          12 of 12 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mvr5: exit 0, 2232 s, peak 15.77 GiB, least available 26.85 GiB

=============================  ================  ================
Figure                         mvr5-pass-1       mvr5-pass-2
=============================  ================  ================
Die                            2,785.92 x        2,817.60 x
                               1,742.58 um       1,761.48 um
Utilization                    53.0%             51.8%
Cells after layout             50,601            50,670
Setup, func, slow              0.491 ns          0.713 ns
Setup, shift, slow             14.588 ns         15.115 ns
Hold, fast                     0.113 ns          0.087 ns
Worst hold                     lb_bg_odd B_ADDR  lb_fg_odd A_ADDR
Power, workload                96.39 mW          97.25 mW
Insertion, slow                1.468 to 1.850    1.601 to 1.929
Skew, slow and fast            0.382, 0.176 ns   0.328, 0.160 ns
Drop at 1.25 x, VDD, VSS       0.421, 0.540%     0.406, 0.611%
Metal1, VDD, VSS               0.556, 0.636      0.405, 0.491
                               mA/um             mA/um
Worst tap                      25.08 mA          26.33 mA
Spare reach                    243.1 um          240.4 um
Verdict                        FAIL (record)     PASS
=============================  ================  ================

Functional setup at the slow corner rose by 0.22 ns on the larger die, and
its worst path moved from a line buffer's read data into the table's
address to lane 1's compositor. Hold fell to 0.087 ns at the video clock's
write address into the foreground odd line buffer, still above release
2.0's 0.083, which leaves 4 ps to spare. The flow's own extraction read
0.120 ns on the same path after detailed routing.

Own checks, all passing:

- Scan shift through 8 chains (455, 107 and six of 1,052 or 1,053
  flip-flops), with the 88 spare flip-flops on no chain.
- Four-state reset: 23 outputs known after each reset, at five lanes.
- Clock insertion and skew with sign-off's parasitics, the 28 SRAM clock
  pins among the core clock's 6,419 sinks: 1.601 to 1.929 ns at the slow
  corner and 0.691 to 0.851 ns at the fast one.
- Grid at 1.25 times the peak: 101.3 mA a rail, drop 0.406% and 0.611%,
  Metal1 0.4045 and 0.4912 mA/um against 0.63, Metal5 0.4935 mA/um, TopVia1
  0.1401 mA/cut, taps 16.91 to 26.33 mA against 35.
- SRAM inputs: 642 flip-flops in the 16 SRAMs' fan-in, none with a live
  reset.
- Spares: 45 clusters of 32 cells, 1,440 spare cells, every register within
  240.4 um of a cluster, every clock leaf, reset net and scan-enable net at
  7 loads or fewer.

The worst tap, 26.33 mA, needs four TopVia2 cuts at 70% of their rating (28
mA). The chip is asked for five, which the grid's sizing current needs
(J2). Not run on this layout: fill, the filled sign-off and the hand-off
views, which follow with the outline goal in the limits.

``make signoff-3`` then ran as one job on a clean clone of c232125, with an
empty HOME and an empty build folder: it built the derivative to the same
final DEF (d420a391), gave SIGNOFF PASS with its figures within the record's
2% of the committed rows (record, 18 of 18 items), and passed every own
check, in 2,744 s with a peak of 15.5 GiB. The lock check had nothing to
compare there, since the clone has no locked copy beside it.

