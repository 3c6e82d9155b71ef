fill-chip-1: the kit's filler over the filled block
===================================================

Release 1.2's GDS carries the block's own fill and the kit's no-fill
markers (datatype 23) on every layer that the block fills: Activ, Metal1 to
Metal5 and TopMetal1 over the whole outline, and GatPoly in tiles of at most
400 x 400 um. The chip's fill step is the kit's filler, which keeps clear of
drawn shapes, TRANS, these markers and NoMetFiller (160/0), and of nothing
else. Without the markers it would put fill into the block's free space
after the block's sign-off. This run shows that with them the filler adds
nothing inside the block's outline but TopMetal2 fill, which is the chip's
layer and which NoMetFiller, not drawn for that reason, would have stopped.

Set-up
------

``make fill-chip-check`` (commit 60b2371) read the fill stage's GDS,
build/fill/11_fill.gds with sha256 5d85b991a74ce98e... (the same file for
every run below), and built a scratch top, mvr_fill_chip, in
build/fill_chip. It holds the block as an instance at the origin and the
kit's seal ring around it. Both kit scripts ran in place from the kit's
libs.tech/klayout/tech/scripts, in KLayout 0.30.8, with PDK=ihp-sg13g2 and
KLAYOUT_PATH pointing to the kit's klayout folder:

.. code-block:: text

   klayout -n sg13g2 -zz -r sealring.py -rd input=chip.gds -rd output=chip_ring.gds \
       -rd width=1754.420 -rd height=2723.360 -rd offset_x=-66.400 -rd offset_y=-66.400
   klayout -n sg13g2 -zz -r filler.py -rd output_file=chip_filled.gds -rd no_activ chip_ring.gds
   klayout -n sg13g2 -zz -r filler.py -rd output_file=chip_filled.gds -rd no_metal -rd no_topmetal \
       chip_ring.gds

The ring's EdgeSeal lies 36.4 um inside its outer edge, so a ring of
2,723.36 x 1,754.42 um leaves 30 um between the block's outline and the
ring's opening on every side. The script measures that gap again in the
filled top. Note that the generator's ``width`` is the ring's height: the
script finds this from a small probe ring and swaps the two.

Every shape in the filled top outside the block's and the ring's cells was
added by the filler. A shape counts as inside when it overlaps the outline,
so one that straddles the outline counts as inside. The check also compares
the shape count of every cell and layer under the block before and after the
run, and it fails when a layer that the filler ran on got no fill in the
gap, because such a run proves nothing.

Runs
----

The front-end step (Activ and GatPoly) took over half an hour and 12.4 GiB
over the whole top, so the make target runs it on eight tiles of the block
instead, 647.64 x 810.81 um each, every tile inside a ring of its own at
the same 30 um. Every tile touches the block's outline on one or two
sides. The whole top was also run once with all three steps.

=====================  ======================  ==================  ==========  ============
Run                    Steps                   Area                Filler      Peak memory
=====================  ======================  ==================  ==========  ============
metal                  metal, top metal        whole top           324 s       2.08 GiB
front end, 8 tiles     front end               one tile each       86-274 s    1.18-3.34 GiB
whole                  all                     whole top           2,241 s     12.42 GiB
case                   all, markers stripped   one corner tile     90 s        1.07 GiB
=====================  ======================  ==================  ==========  ============

``make -j4 fill-chip-check`` took 8 min 53 s on the shared machine (load
about 19 on 15 cores). The filler uses one thread.

Results
-------

Nothing was added inside the outline on any layer that the block marks,
and the block's 268 cells kept all their 1,164,374 shapes. The gap counts
show that every step ran.

==========  ======  ===============  ===============  ==========================
Layer       Inside  Gap, whole top   Tiles, outside   Note
==========  ======  ===============  ===============  ==========================
Activ       0       8,184            23,051           tiles: gap and cut edges
GatPoly     0       8,184            23,051           tiles: gap and cut edges
Metal1      0       11,925
Metal2      0       11,925
Metal3      0       8,672
Metal4      0       8,533
Metal5      0       8,530
TopMetal1   0       1,492
TopMetal2   40,250  1,724                             the chip's layer, expected
==========  ======  ===============  ===============  ==========================

.. code-block:: text

   build/fill_chip/metal.txt:PASS nothing added inside the block but TopMetal2, and fill added on every filled layer around it
   build/fill_chip/front_end_0.txt:PASS nothing added inside the block but TopMetal2, and fill added on every filled layer around it
   ...
   build/fill_chip/front_end_7.txt:PASS nothing added inside the block but TopMetal2, and fill added on every filled layer around it

The whole-top run (commit 03879bd, all three steps in one filler run)
passed with the same counts:

.. code-block:: text

   filler: steps front-end, metal, top-metal, 2241 s, peak 12.42 GiB
   block cells unchanged: 268 cells, 1164374 shapes
   PASS nothing added inside the block but TopMetal2, and fill added on every filled layer around it

An earlier whole-top run of the script before commit 60b2371 gave the same
counts but failed its gap check, because that version rounded the outline
to whole microns (2,591 x 1,622 um) before comparing.

Bad input
---------

``make fill-chip-check-case`` runs the same flow on the block's lower-left
tile of a 6 x 4 grid (431.76 x 405.41 um) with its 11 no-fill marker shapes
stripped. The check fails, as it must, with fill inside on six layers:

.. code-block:: text

   FAIL Activ 1/22: 246 shapes added inside the block
   FAIL GatPoly 5/22: 202 shapes added inside the block
   FAIL Metal1 8/22: 1 shape added inside the block
   FAIL Metal2 10/22: 28 shapes added inside the block
   FAIL Metal3 30/22: 21 shapes added inside the block
   FAIL Metal4 50/22: 1127 shapes added inside the block
   chip fill: the block without its no-fill markers rejected

Metal5 and TopMetal1 got no fill inside even without markers, because the
block's own fill leaves no room for the filler's shapes there. In that
corner the case therefore shows the markers at work on six of the eight
layers.

The guard against a run that proves nothing was seen to work once by hand,
on the same corner tile with its markers and the ring's opening on the
outline (``--margin 0``). The filler added only TopMetal2 (1,504 shapes,
all inside), and the check failed on every layer with "no fill added
between the block and the ring", and on the ring's chamfered corners, which
then cut into the outline.

On the release layout
---------------------

The runs above read the first filled layout (run fill-1). The fill changed
after it, but not its markers. ``make -j2 fill-chip-check`` was run again on
the GDS of run release-1.2 (sha256 84193cb5...) and passed in 1,117 s: no
shape inside the block but TopMetal2 (40,250), and in the gap 11,925 shapes on
Metal1 and Metal2, 8,672 on Metal3, 8,533 on Metal4, 8,530 on Metal5, 1,492
on TopMetal1 and 23,050 Activ pieces with their GatPoly over the eight tiles.
The case with the markers stripped was not run again.

Not covered
-----------

- The bad input is one corner tile, not the whole top, to keep the case at
  two minutes.
- On a tile, the ring crosses the block along the tile's inner edges, and
  the front-end fill placed there counts as outside although it lies over
  the block on the real chip. Only the whole-top run gives the true gap.
- Neither target is in continuous integration or in ``check-cases``: both
  need the fill stage's GDS.
- The filled scratch top was not run through DRC. The fill in the gap and
  the TopMetal2 fill are the chip's, and sign-off judges the block alone.
