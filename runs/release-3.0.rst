release-3.0: the five-view derivative from a clean checkout
===========================================================

A clean clone of commit 89dd932, beside the locked limits so that sign-off's
lock item compares, with ``build/`` a link to an empty folder and an empty
HOME, ran ``make signoff-3`` on the 15-core, 47 GiB machine. The target
synthesized and built the derivative and its filled layout, ran the sign-off
of ``mvr5.toml`` beside ``mvr5_fill.toml``, then the timing with the fill as
VSS beside the kit's filler, then every own check on both layouts. No run
was stopped or repeated by hand, and the target exited 0 after 4,059 s with
a peak of 33.96 GiB and at least 13.91 GiB of 47 free:

.. code-block:: text

   == mvr5
   SIGNOFF PASS mvr5: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == mvr5_fill
   OPEN  drc          3 of 4 items passed, 2760 s
   SIGNOFF OPEN mvr5_fill (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
   == mvr5_fill_grounded
   SIGNOFF PARTIAL mvr5_fill_grounded (not signed off): 4 passed; not run: ...
   signoff-3: exit 0, 4059 s, peak 33.96 GiB, least available 13.91 GiB
   run                      exit  wall s peak GiB                      heaviest step least free GiB
   fill_chip5                  0     747     5.94         klayout.bin filler.py 3.54          28.56
   mvr5                        0    2576    15.75                       python3 6.35          13.93
   mvr5_fill                   0    2768    19.19                       python3 9.80          13.93
   mvr5_fill_grounded          0     288     6.41          openroad.bin sta.tcl 1.10          29.02

The build took about 7 minutes, the two whole runs 46, the fill timing and
the kit's filler 12.5 and the own checks about 2. The build gave run
mvr5-pass-2's final DEF (d420a391) and run mvr5-fill-1's filled DEF
(39ba9774), so every figure below equals those runs' to the last digit.

Verdicts
--------

- ``mvr5``: SIGNOFF PASS, 30 checks. The outline goal is judged:
  ``die_area_um2`` 4.9631e+06, at least 4.95e+06 and at most 4.98e+06. The
  record item found all 18 figures within 2% of ``runs/signoff.csv``.
- ``mvr5_fill``: SIGNOFF OPEN on its pending row ``mvr5_fill:drc:rule/TM2.c``
  alone. Every other item passed, the frozen item (ports, netlist, pins, pin
  order, outline, placement and clock tree as the final DEF) and the outline
  goal among them, and its record item found its 18 figures within 2%.
- ``mvr5_fill_grounded``: parasitics, slack, clocks and electrical passed.
- The kit's filler added nothing inside the block on any layer but
  TopMetal2, over the metal steps and the eight front-end tiles.
- Own checks, on both layouts: ``SCAN PASS: 8 chains``, ``RESET PASS: 23
  outputs known after the reset``, ``clock skew: PASS``, ``power grid:
  PASS``, the SRAM inputs (16 SRAMs, 642 flip-flops, none with a live reset),
  ``SPARES PASS`` and, on the filled layout, ``FILL PASS``.

The spare check on both layouts reads, with the new rule of J1:

.. code-block:: text

   PASS mix: 45 clusters of 32 cells, 1440 spare cells, 8 revision cells
   PASS ties: 2700 spare inputs tied, 1350 spare outputs open, 4 revision pairs abutted
   PASS free loads: clock leaf clknet_leaf_10_clock_lane2_west 7 loads (0 of 1272 over), reset _0631_ 7 loads (0 of 1861 over), scan enable net13764 7 loads (0 of 1657 over), at most 7
   PASS reach: 6875 registers, the farthest u_reader.stream_backward[65]$_DFF_PP0_ at 240.4 um from cluster c34 (at most 250)
   PASS placement: 1448 of 1448 cells FIXED, 1448 clear of halos, spine and taps
   PASS sram leaves: 32 SRAM clock pins on 32 leaves, 12 of them their leaf's only load, 32 tied clock pins left out
   SPARES PASS

On the first pass's tree (``make check-sram-leaves-case``, run in the
working build) the same rule reads:

.. code-block:: text

   FAIL sram leaves: g_lane[0].u_lane.u_foreground_window.u_macro/A_CLK shares the leaf of clkbuf_leaf_10_clock_lane0_west with g_lane[0].u_lane.u_foreground_window.u_macro/B_CLK and 1 more; 32 SRAM clock pins on 30 leaves, 8 of them their leaf's only load, 32 tied clock pins left out
       u_reader.u_table_bg.u_macro/A_CLK shares the leaf of clkbuf_leaf_60_clock_column with u_reader.u_table_bg.u_macro/B_CLK

Release run
-----------

On the same checkout, ``signoff run signoff/mvr5.toml --release`` gave
SIGNOFF PASS, 30 checks, with release true. Its first run, beside the fill
timing, the kit's filler, the own checks and the hand-off, took about 875 s,
but its memory was not recorded, since the folder for the usage file had not
been made. It was run again alone: SIGNOFF PASS, 30 checks, release true, in 885 s with a peak of 14.3 GiB and at least 32.55 GiB free.

Hand-off
--------

On the same checkout ``make handoff-signoff-mvr5 handoff-mvr5
handoff-compare-mvr5`` took 510 s. Sign-off's slack, electrical, power and ir
checks passed on the filled layout, the twelve views were written into
``build/handoff_mvr5``, and the port check reads ``306 signal bits on the
edges east 145, north 92, west 69, supplies VDD VSS; LEF, 3 Liberty models
and 2 netlists against the DEF``, ``handoff ports: PASS``. The LEF has 308
pins, the 306 signal pins and one for each supply with its five tap
pads.

The models in a top of their own against the block's own timing, both with
the hand-off constraints, are more pessimistic in 69 of 90 comparisons.
Outside the resets the two agree within 0.084 ns (``ring_out_*`` setup at
the slow corner), and the model is at most 0.011 ns optimistic
(``layer_*`` setup). At the resets the model is up to 0.862 ns optimistic
in shift mode, for release 1.0's reason (integration notes, section
"Views handed over").

Grid at the peak workload on the filled layout, from the hand-off's grid
report at 1.25 times the peak (the figures at the peak are the same times
0.8):

.. code-block:: text

   figures at 1.25 times the workload's power, supply 1.2 V
   VDD: worst drop 4.87 mV, 0.406% (limit 2%), at FILLER_22_4095 (1977.6000, 98.2800), over 212980 supply pins and 616336 segments, 27171 of them cell links
     tap TopMetal1 (349.56, 1154.79): 17.76 mA (limit 35 mA)
     tap TopMetal1 (880.92, 1154.79): 19.02 mA (limit 35 mA)
     tap TopMetal1 (1412.28, 1154.79): 21.50 mA (limit 35 mA)
     tap TopMetal1 (1825.56, 1154.79): 25.01 mA (limit 35 mA)
     tap TopMetal1 (2356.92, 1154.79): 18.01 mA (limit 35 mA)
     all taps: 101.30 mA
     Metal1       0.4045 mA/um (limit 0.630) at 2221.6450,1202.0400 to 2221.9050,1202.0400, 0.44 um wide
     Via1         0.0138 mA/cut (limit 0.280) at via1_2_10000_440_1_24_410_410 at 1825.56,1156.68, 24 cuts
     Metal2       0.1318 mA/um (limit 1.400) at 1882.3450,1209.6000 to 1884.8050,1209.6000, 0.44 um wide
     Via2         0.0138 mA/cut (limit 0.280) at via2_3_10000_440_1_24_410_410 at 1825.56,1156.68, 24 cuts
     Metal3       0.0362 mA/um (limit 1.400) at 1882.3450,1209.6000 to 1884.6000,1209.6000, 0.29 um wide
     Via3         0.0138 mA/cut (limit 0.280) at via3_4_10000_440_1_24_410_410 at 1825.56,1156.68, 24 cuts
     Metal4       0.1114 mA/um (limit 1.400) at 346.9950,1259.5820 to 346.9950,1275.5100, 4.42 um wide
     Via4         0.0273 mA/cut (limit 0.280) at via4_5_4420_1200_2_9_480_480 at 346.995,1275.75, 18 cuts
     Metal5       0.4597 mA/um (limit 1.400) at 352.0800,1135.8900 to 355.1800,1135.8900, 1.2 um wide
     TopVia1      0.1186 mA/cut (limit 0.980) at via5_6_10000_1200_1_11_840_840 at 349.56,1135.89, 11 cuts
     TopMetal1    1.2268 mA/um (limit 10.500) at 1825.5600,1145.0000 to 1825.5600,1151.0100, 10 um wide
   VSS: worst drop 7.33 mV, 0.611% (limit 2%), at clkbuf_0_clock_lane0_east (1980.7200, 101.6700), over 212964 supply pins and 624176 segments, 25220 of them cell links
     tap TopMetal1 (320.04, 1502.55): 19.69 mA (limit 35 mA)
     tap TopMetal1 (910.44, 1502.55): 18.03 mA (limit 35 mA)
     tap TopMetal1 (1382.76, 1502.55): 20.35 mA (limit 35 mA)
     tap TopMetal1 (1855.08, 1502.55): 26.33 mA (limit 35 mA)
     tap TopMetal1 (2386.44, 1502.55): 16.91 mA (limit 35 mA)
     all taps: 101.31 mA
     Metal1       0.4912 mA/um (limit 0.630) at 1467.7700,1493.1000 to 1468.0300,1493.1000, 0.44 um wide
     Via1         0.0136 mA/cut (limit 0.280) at via1_2_10000_440_1_24_410_410 at 1855.08,1500.66, 24 cuts
     Metal2       0.1351 mA/um (limit 1.400) at 1793.7850,1493.1000 to 1796.2450,1493.1000, 0.44 um wide
     Via2         0.0136 mA/cut (limit 0.280) at via2_3_10000_440_1_24_410_410 at 1855.08,1500.66, 24 cuts
     Metal3       0.0386 mA/um (limit 1.400) at 1911.8650,1500.6600 to 1914.1200,1500.6600, 0.29 um wide
     Via3         0.0136 mA/cut (limit 0.280) at via3_4_10000_440_1_24_410_410 at 1855.08,1500.66, 24 cuts
     Metal4       0.2129 mA/um (limit 1.400) at 324.2800,1523.6050 to 324.2800,1544.1300, 2.81 um wide
     Via4         0.0383 mA/cut (limit 0.280) at via4_5_2810_1200_2_6_480_480 at 1856.21,1672.65, 12 cuts
     Metal5       0.4935 mA/um (limit 1.400) at 320.8800,1544.1300 to 323.4000,1544.1300, 1.26 um wide
     TopVia1      0.1401 mA/cut (limit 0.980) at via5_6_10000_1200_1_11_840_840 at 320.04,1544.13, 11 cuts
     TopMetal1    1.3225 mA/um (limit 10.500) at 1855.0800,1500.6600 to 1855.0800,1508.2200, 10 um wide
   power grid: PASS

.. image:: release-3.0-drop.png

*Supply lost at 1.25 times the peak, VDD drop plus VSS rise, 4 um a pixel
(worst 12.19 mV, 1.016%, in the south strips): the VDD taps are the hollow
squares and the VSS taps the filled ones, all in the north half.*

Figures against the README
--------------------------

Every release 3.0 figure in the README's table was compared with this run's
reports: setup 0.680 and 14.983 ns with the fill as VSS, hold 0.087 ns,
1,234 cycles, insertion 1.962 and 0.860 ns and skew 0.335 and 0.161 ns with
the fill as VSS, drop 0.406% and 0.611%, Metal1 0.491 mA/um, worst tap 26.33
mA, 50,670 cells (50,654 standard cells and 16 SRAMs), die 4,963,146 um2,
240.4 um of reach, density from this run's deck on the filled GDS (equal to
run mvr5-fill-1's to the hundredth), DRC 1 marker (TM2.c) filled and 0
unfilled, LVS clean (212,964 instances, 51,828 nets, 308 ports). Coverage is 100% of lines and 99.6% of branches, and
mutants 27 of 30 (18 of 20 in control logic), as in run mvr5-pass-2.

.. image:: release-3.0.png

*The routed derivative, fill not drawn, as in the README.*
