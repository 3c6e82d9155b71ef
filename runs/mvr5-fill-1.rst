mvr5-fill-1: the derivative filled, and its timing with the fill as VSS
=========================================================================

At commit b75d7bb, ``make mvr5-fill`` ran release 1.2's fill stage, with its
rules and keep-outs, on the derivative's final stage of run mvr5-pass-2
(final DEF d420a391), in ``build/mvr5/fill``. It took 4 min 10 s. Metal1 and
Metal2 fill keep off the spare clusters and the revision cells, as for
release 2.0, and nothing is drawn on TopMetal2. The filled DEF equals the
final DEF but for its FILLS section of 791,384 shapes.

.. code-block:: text

   Metal1: 1620377 um2 open, 103448 fill shapes, 997315 um2, 0 dropped as too close to another
   Metal2: 2161223 um2 open, 150403 fill shapes, 1010318 um2, 64 dropped as too close to another
   Metal3: 1996857 um2 open, 131102 fill shapes, 950674 um2, 44 dropped as too close to another
   Metal4: 2106771 um2 open, 145569 fill shapes, 993884 um2, 26 dropped as too close to another
   Metal5: 3250024 um2 open, 224523 fill shapes, 1686468 um2, 3 dropped as too close to another
   TopMetal1: 2113697 um2 open, 36339 fill shapes, 908475 um2, 328 dropped as too close to another
   Activ: 353221 um2 open, 4959 fill rectangles, 223373 um2, 0 dropped as too close to another
   GatPoly: 4959 fill strips, 30944 um2

.. image:: mvr5-fill-1.png

*The fill at the south-west corner of lane 0's foreground window, x 740 to
830 um and y 190 to 250 um: Activ (green) and GatPoly (red) fill in the
channel, Metal1 fill (blue) between the rows and beside the macro.*

Sign-off of the filled layout
-----------------------------

The first whole run of ``signoff/mvr5_fill.toml`` was stopped after eight
minutes, since ``runs/signoff.csv`` had no rows for the level and its record
item would have failed, as in run mvr5-pass-1. It was started again with
``--record`` and took 2,568 s, with a peak of 19.35 GiB beside the timing
with the fill as VSS and the kit's filler:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2557 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1408.80, 880.74) in mvr [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mvr5_fill (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

TM2.c is the only failing item, on the row ``mvr5_fill:drc:rule/TM2.c`` of
``signoff/pending`` with release 1.2's reason. The frozen item holds ports,
netlist, pins, pin order, outline, placement and clock tree to the final
DEF, and the die-area goal passes. The 16 figures went into commit 89dd932.

Density from sign-off's density deck on the filled GDS, global, in percent:

=========  ===========  ===========  ========================
Layer      Release 2.0  Release 3.0  The kit's rule
=========  ===========  ===========  ========================
Activ      37.13        37.12        35 to 55
GatPoly    24.10        24.15        at least 15
Metal1     44.52        44.79        35 to 60
Metal2     37.95        37.56        35 to 60
Metal3     39.50        39.26        35 to 60
Metal4     40.04        39.08        35 to 60
Metal5     45.04        44.69        35 to 60
TopMetal1  45.75        52.02        25 to 70
TopMetal2  0            0            at least 25 (TM2.c, open)
=========  ===========  ===========  ========================

Globally Activ has the least room, 2.12 points over its 35% minimum, then
Metal2 with 2.56. In 800 um windows Metal2 has the least, about 27.1%
against 25% by the fill script's estimate (not the deck's figure), and the
deck found no window outside the kit's bounds. TopMetal1 reads 6 points
above release 2.0's, from 33.7% drawn before the fill (the fill script's
figure).

Timing with the fill as VSS
---------------------------

``make mvr5-fill-timing`` ran sign-off's parasitics, slack, clocks and
electrical checks on the copy of the filled DEF in which every fill shape is
part of VSS (``signoff/mvr5_fill_grounded.toml``), since sign-off's
extraction does not read fill. All four passed. Against run mvr5-pass-2
without fill, in ns:

=================================  =========================  =========================
Figure                             Without fill               Fill as VSS
=================================  =========================  =========================
Setup, func, slow / typ / fast     0.713 / 2.394 / 3.023      0.680 / 2.290 / 2.962
Setup, shift, slow / typ / fast    15.115 / 17.449 / 18.723   14.983 / 17.376 / 18.679
Hold, slow / typ / fast            0.368 / 0.191 / 0.087      0.434 / 0.245 / 0.135
Hold into an SRAM input, fast      0.087                      0.173
Core clock, slow, min to max       1.601 to 1.929             1.628 to 1.962
Core clock, fast, min to max       0.691 to 0.851             0.700 to 0.860
=================================  =========================  =========================

Hold is the same in both modes to within 0.2 ps. The fill costs 33 ps of
functional setup at the slow corner, where the worst path with the fill
lies in lane 1's compositor, and 132 ps of shift setup on the ring ports,
against 15 ns of margin. Hold improves with
the fill, so the worse of the two is the layout without fill: 0.087 ns into
the foreground odd line buffer's write address from the line writer's
address register, at least release 2.0's 0.083. With the fill as VSS the
same pin reads 0.184 ns and the worst SRAM input is lane 0's background
window data (0.173 ns). No fill keep-out or repair setting was changed.

Kit's filler and own checks
---------------------------

``make mvr5-fill-chip`` ran the kit's filler over a scratch top holding the
filled block: the metal steps over the whole top and the front-end step on
eight tiles, each with ``PASS nothing added inside the block but TopMetal2,
and fill added on every filled layer around it``.

``make mvr5-fill-checks`` passed every own check on the filled layout: the
fill check (``FILL PASS``), scan shift through 8 chains, the four-state
reset with 23 outputs known, insertion and skew from the parasitics with
the fill as VSS, the grid from the ten taps, the SRAM input registers (642
flip-flops, none with a live reset) and the spare check, whose new rule
reads ``PASS sram leaves: 32 SRAM clock pins on 32 leaves, 12 of them their
leaf's only load, 32 tied clock pins left out``.

The hand-off views of the same layout were built (``make
handoff-signoff-mvr5``, then the views), and their port check passed. The
release run repeats them from a clean checkout (run release-3.0).
