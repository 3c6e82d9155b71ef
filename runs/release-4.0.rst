release-4.0: release 4.0 built and signed off from a clean checkout
==================================================================

A clean clone of 4d0c8c3, beside the lock, with an empty build folder and an
empty HOME, ran ``make signoff-4``. It built release 4.0 from the sources,
release 2.0's final layout for the frozen check and the filled layout, ran
the sign-off of ``mvr4`` and ``mvr4_fill`` side by side, then the timing
with the fill as VSS beside the kit's filler, then every own check on both
layouts. It exited 0 in 2,317 s, with a peak of 29.87 GiB and at least
16.69 GiB of 47 free:

.. code-block:: text

   run                      exit  wall s peak GiB                      heaviest step least free GiB
   fill_chip4                  0     427     5.09         klayout.bin filler.py 2.96          36.05
   mvr4                        0    1459    13.84                       python3 6.47          16.71
   mvr4_fill                   0    1551    16.24                       python3 8.32          16.71
   mvr4_fill_grounded          0     115     5.48          openroad.bin sta.tcl 0.90          37.93
   signoff-4                   0    2317    29.87                       python3 8.50          16.69

   == mvr4
   SIGNOFF PASS mvr4: 31 passed; not applicable: rebuilt, levels, faults
   == mvr4_fill
   OPEN  drc          3 of 4 items passed, 1545 s
   SIGNOFF OPEN mvr4_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults

The final and filled DEFs are bit for bit run mvr4-pass-2's and the
recorded ones, 5b85c92a and 7af4b902. The record check found every figure
within 2% of ``runs/signoff.csv``, and the goals passed:
``power_mw: 67.378 (at most 72.5)``, ``die_area_um2`` 4.2009e+06 within
4.19e+06 to 4.223e+06 and the line time of 1,234 cycles. The only open item
of the filled layout is TM2.c, which ``signoff/pending`` lists with release
1.2's reason. The own checks gave ``SCAN PASS: 8 chains``, ``RESET PASS: 19
outputs and 11151 gate enable samples known after the reset``, clock skew,
grid, SRAM inputs, ``FILL PASS``, ``SPARES PASS`` with the SRAM leaf rule on
both layouts, and the kit's filler added nothing inside the block but
TopMetal2 on the metal run and all 8 tiles.

On the same checkout, ``signoff run signoff/mvr4.toml --release`` gave
SIGNOFF PASS with 31 checks and release true, in 433 s with a peak of
12.38 GiB. ``make handoff-signoff-mvr4`` and ``make handoff-mvr4`` then
built the 12 views with ``handoff ports: PASS`` (277 signal bits, east 116,
north 92, west 69) in about 210 s, and ``make handoff-mvr4-lef`` found the
LEF equal to release 2.1's: ``LEF PASS: ... keeps ... 279 pins, 10 supply
pin shapes and the 2590.56 x 1621.62 um outline``, with 481 obstruction
shapes equal.

.. image:: release-4.0.png
   :alt: Release 4.0 routed

The hand-off's grid report on the filled layout at 1.25 times the peak:

.. code-block:: text

   VDD: worst drop 4.16 mV, 0.347% (limit 2%), at FILLER_32_3944 (1903.6800, 136.0800)
     tap TopMetal1 (1294.2, 1135.135): 16.95 mA (limit 35 mA)
     all taps: 70.19 mA
     Metal1       0.3858 mA/um (limit 0.700) at 757.1500,1073.0200 to 757.2900,1073.5200
   VSS: worst drop 4.53 mV, 0.378% (limit 2%), at clkbuf_leaf_0_clock_lane0_east (1884.4370, 200.0370)
     tap TopMetal1 (1796.04, 1297.295): 16.24 mA (limit 35 mA)
     all taps: 70.19 mA
     Metal1       0.3634 mA/um (limit 0.700) at 247.6100,1258.7400 to 247.8700,1258.7400
   power grid: PASS

.. image:: release-4.0-drop.png
   :alt: Drop map of release 4.0 at 1.25 times the peak, taps marked

===================  ============  ============
Kind (mW)            Release 2.1   Release 4.0
===================  ============  ============
SRAM macros          35.460        35.460
Clock-tree buffers   12.591        8.512
Clock gates          0.032         0.343
Registers            26.695        16.930
Combinational cells  4.927         5.043
Hold delay cells     0.549         0.781
Spare cells          0.317         0.310
Total                80.572        67.378
===================  ============  ============

Timing with the fill as VSS: setup 0.567 / 2.286 / 2.958 ns in the
functional mode and 14.343 / 17.112 / 18.585 ns in shift, hold 0.134 ns at
the fast corner, and 0.224 ns into the SRAM inputs. Without fill the hold is
0.132 ns and 0.194 ns into the SRAM inputs, the worse of the two. Density
from this run's deck on the filled GDS: Activ 37.14%, GatPoly 24.10%,
Metal1 44.51%, Metal2 38.04%, Metal3 39.64%, Metal4 39.51%, Metal5 44.26%,
TopMetal1 45.31% and TopMetal2 0%.

``make handoff-compare-mvr4`` on the same checkout compared the Liberty
models with the block's own timing in 90 checks: the models are more
pessimistic in 61, higher in 25 and equal in 4. Outside the resets, where
the models are optimistic for release 1.0's reason (up to 1.652 ns in shift
mode), the slacks agree within 0.085 ns. One row looks larger: scan_out's
minimum delay at the typical corner reads 1.594 ns in the model against
1.173 ns in the block. The two figures belong to different pins, scan_out[7]
in the model and scan_out[0] in the block, whose chain ends on the ring
clock, and the hold slacks that they give agree (0.415 and 0.423 ns).

Every release 4.0 figure of the README was compared with this run's reports
and agrees. Not run here: ``make signoff`` as one job over all four lines.
